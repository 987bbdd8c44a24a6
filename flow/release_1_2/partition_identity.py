#!/usr/bin/env python3
"""Compare the partition that a release 1.2 build reads with release 1.1's signed-off partition, file by file.

partition_identity.py --write TABLE PARTITION_DIR VIEW_DIR   writes the table of hashes from a release 1.1 build
partition_identity.py TABLE PARTITION_DIR VIEW_DIR           fails unless every file's hash equals the table's
"""
import argparse
import hashlib
import os
import struct
import sys

# files of the hard block that the top reads, by folder
PARTITION_FILES = ['final.v', 'final.def', 'final.odb', 'final.spef', 'final.gds', 'scan_chains.tsv']
VIEW_FILES = ['demapper_partition.lef', 'demapper_partition_SS.lib', 'demapper_partition_TT.lib',
              'demapper_partition_FF.lib', 'demapper_partition_SS.spef', 'demapper_partition_TT.spef',
              'demapper_partition_FF.spef']

# GDS records whose payload is the time of writing: BGNLIB and BGNSTR
GDS_DATE_RECORDS = (0x0102, 0x0502)
GDS_ENDLIB = 0x0400


def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f'{path}: GDS ends without ENDLIB')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: bad GDS record at byte {position}')
        record = data[position:position + length]
        if kind in GDS_DATE_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == GDS_ENDLIB:
            return digest.hexdigest()


def file_hash(path):
    if path.endswith('.gds'):
        return gds_hash(path)
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def hashes(partition_dir, view_dir):
    result = {}
    for folder, names in ((partition_dir, PARTITION_FILES), (view_dir, VIEW_FILES)):
        for name in names:
            result[name] = file_hash(os.path.join(folder, name))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--write', action='store_true')
    parser.add_argument('table')
    parser.add_argument('partition_dir')
    parser.add_argument('view_dir')
    args = parser.parse_args()

    try:
        found = hashes(args.partition_dir, args.view_dir)
    except (OSError, ValueError) as error:
        print(f'FAIL partition identity: {error}')
        return 1

    if args.write:
        with open(args.table, 'w') as table:
            table.write('# SHA-256 of release 1.1\'s partition files (GDS with its dates cleared), written by\n')
            table.write('# flow/release_1_2/partition_identity.py --write from a build of release 1.1\n')
            for name, value in found.items():
                table.write(f'{name}\t{value}\n')
        return 0

    expected = {}
    with open(args.table) as table:
        for line in table:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f'FAIL partition identity: unparsed line in {args.table}: {line.strip()}')
                return 1
            expected[fields[0]] = fields[1]

    failed = 0
    for name in PARTITION_FILES + VIEW_FILES:
        if name not in expected:
            print(f'FAIL {name}: not in {args.table}')
            failed += 1
        elif found[name] != expected[name]:
            print(f'FAIL {name}: {found[name][:16]} where release 1.1 has {expected[name][:16]}')
            failed += 1
        else:
            print(f'PASS {name} {found[name][:16]}')
    print(f'{len(found) - failed} of {len(found)} files equal release 1.1\'s')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

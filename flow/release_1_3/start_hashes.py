#!/usr/bin/env python3
"""Hold a level's start to release 1.2's recorded hashes before the revision stage changes it.

start_hashes.py TABLE LEVEL FOLDER   fails unless FOLDER's final.v and final.def equal the table's hashes for LEVEL
"""

import hashlib
import os
import sys

CHECKED = ("final.v", "final.def")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    table, level, folder = sys.argv[1:]
    recorded = {}
    with open(table) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL {table}: unparsed line: {line.rstrip()}")
            recorded[(fields[0], fields[1])] = fields[2]
    failures = 0
    for name in CHECKED:
        expected = recorded.get((level, name))
        path = os.path.join(folder, name)
        if expected is None:
            print(f"FAIL start of {level}: {table} records no hash of {name}")
            failures += 1
        elif not os.path.isfile(path):
            print(f"FAIL start of {level}: {path} is missing")
            failures += 1
        elif file_hash(path) != expected:
            print(f"FAIL start of {level}: {path} differs from release 1.2's {name}")
            failures += 1
        else:
            print(f"start of {level}: {name} equals release 1.2's ({expected[:16]})")
    if failures:
        print(f"FAIL start of {level}: {failures} of {len(CHECKED)} files differ, and the revision stage stops; "
              "a rerun of the top's ECO stage after a revision must start from the start's views of the partition")
        sys.exit(1)


if __name__ == "__main__":
    main()

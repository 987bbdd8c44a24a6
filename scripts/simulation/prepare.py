#!/usr/bin/env python3
import argparse
import csv
import pathlib

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--out", required=True, help="the file list to write")
parser.add_argument("--sources", nargs="+", required=True, help="benches, netlists and models, in order")
parser.add_argument("--cells", required=True, help="the file list of the cell models")
parser.add_argument("--chains", nargs="*", default=[], metavar="PREFIX=TSV",
                    help="chain lengths of a scan description as +PREFIXi=length")
arguments = parser.parse_args()

# the chain lengths of each scan description as plusargs, then the sources
lines = []
for item in arguments.chains:
    prefix, path = item.split("=", 1)
    if not pathlib.Path(path).is_file():
        raise SystemExit(f"FAIL {arguments.check}: {path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    lengths = {int(row["chain"]): int(row["length"]) for row in rows}
    if sorted(lengths) != list(range(CHAINS)):
        raise SystemExit(f"FAIL {arguments.check}: {path} describes chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    lines += [f"+{prefix}{chain}={lengths[chain]}" for chain in range(CHAINS)]

for source in arguments.sources:
    if not pathlib.Path(source).is_file():
        raise SystemExit(f"FAIL {arguments.check}: {source} is missing")
    lines.append(str(pathlib.Path(source).resolve()))
lines += ["-f", str(pathlib.Path(arguments.cells).resolve())]

pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

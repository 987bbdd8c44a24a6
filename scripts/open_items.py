#!/usr/bin/env python3
# a failed item of a project check passes only where signoff/pending lists it
# as PREFIX_item; a log without its closing count of checks fails
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--prefix", required=True)
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

listed = set()
with open(arguments.pending) as handle:
    for line in handle:
        fields = line.split(None, 1)
        if fields and ":" not in fields[0]:
            listed.add(fields[0])

failed = []
verdicts = 0
closed = False
with open(arguments.log) as handle:
    for line in handle:
        if re.match(r"^[0-9]+ of [0-9]+ .*checks failed", line):
            closed = True
        match = re.match(r"^(PASS|FAIL) ([a-z_-]+)", line)
        if not match:
            continue
        verdicts += 1
        if match.group(1) == "FAIL":
            failed.append((match.group(2).replace("-", "_"), line.strip()))

if verdicts == 0 or not closed:
    print(f"the check did not finish: {arguments.log}")
    sys.exit(1)

status = 0
for item, line in failed:
    key = f"{arguments.prefix}_{item}"
    if key in listed:
        print(f"OPEN {key}: {line}")
    else:
        print(line)
        status = 1
sys.exit(status)

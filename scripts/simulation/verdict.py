#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--check", required=True)
parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
parser.add_argument("--seconds", type=int, required=True)
parser.add_argument("--on", required=True, help="what the run simulated, for the summary")
parser.add_argument("--expect-failure", metavar="REGEX",
                    help="the run must fail, and every item that fails must match REGEX")
arguments = parser.parse_args()

with open(arguments.log, errors="replace") as handle:
    lines = [line.rstrip("\n") for line in handle]
results = [line for line in lines if line.startswith("RESULT ")]
failures = [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]
tail = f"on {arguments.on}, {arguments.seconds} s"

if not results or arguments.status != 0:
    for line in lines[-15:]:
        print(line)
    ending = "timed out" if arguments.status == 124 else f"ended without a result (exit {arguments.status})"
    print(f"FAIL {arguments.check}: the simulation {ending}, {tail}")
    sys.exit(1)

verdict, _, figures = results[-1][len("RESULT "):].partition(" ")

if arguments.expect_failure is None:
    for failure in failures:
        print(f"  {failure}")
    print(f"{verdict} {arguments.check}: {figures}, {tail}")
    sys.exit(verdict != "PASS")

# on a damaged input the check passes only when the bench failed on the damage and on nothing else
expected = re.compile(arguments.expect_failure)
stray = [failure for failure in failures if not expected.search(failure)]
if verdict == "FAIL" and failures and not stray:
    print(f"PASS {arguments.check}: the check failed on the damaged input ({'; '.join(failures)}), {tail}")
    sys.exit(0)
for failure in stray:
    print(f"  {failure}")
print(f"FAIL {arguments.check}: the check gave {verdict} with {len(stray)} unexpected failures "
      f"on the damaged input, {tail}")
sys.exit(1)

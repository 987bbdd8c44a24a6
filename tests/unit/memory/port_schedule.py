#!/usr/bin/env python3
"""Enumerate the start patterns of the coefficient memory's port and check its bounds.

Usage: port_schedule.py [--first F] [--last L] [--mates M ...]

Vector A starts in cycle 0 and the next vector of its pair (the mate) in one of the given
cycles, or never. Every other start between F and L that keeps four cycles from its neighbours is
tried. The full run (the defaults) takes about 20 minutes.
"""

import argparse
import sys

LATE_READ = 24
LATE_CHOICES = 3
RUN_LIMIT = 3


def reads_of(starts):
    """Cycles of the first reads and of each start's second read, or None when one finds no cycle."""
    first = set()
    for start in starts:
        first.update((start - 2, start - 1))
    late = {}
    for start in starts:
        for offset in range(LATE_READ, LATE_READ + LATE_CHOICES):
            if start + offset not in first:
                late[start] = start + offset
                break
        else:
            return None, None
    return first, late


def check(starts, mate, totals):
    first, late = reads_of(starts)
    if first is None:
        totals["no second read"] += 1
        return
    reads = first | set(late.values())
    if len(reads) != 3 * len(starts):
        totals["port conflict"] += 1
        return
    totals["patterns"] += 1
    run = 0
    for cycle in range(min(starts) - 4, max(starts) + LATE_READ + LATE_CHOICES + 4):
        run = run + 1 if cycle in reads else 0
        totals["longest run of reads"] = max(totals["longest run of reads"], run)
    totals["latest second read"] = max(totals["latest second read"], late[0])

    # a held ring write takes the second free cycle after the late read, the first may go to a
    # coefficient write
    free = [cycle for cycle in range(late[0] + 1, late[0] + 16) if cycle not in reads]
    landing = free[1]
    totals["latest held write"] = max(totals["latest held write"], landing)
    if mate is not None and landing >= mate - 1:
        totals["held write after the mate's W read"] += 1


def walk(position, starts, mate, last, totals):
    if position > last:
        check(starts, mate, totals)
        return
    previous = starts[-1] if starts else position - 4
    if position in (0, mate):
        if position - previous >= 4:
            walk(position + 4, starts + [position], mate, last, totals)
        return
    walk(position + 1, starts, mate, last, totals)
    near_a = -4 < position < 4
    near_mate = mate is not None and 0 < mate - position < 4
    if position - previous >= 4 and not near_a and not near_mate:
        walk(position + 4, starts + [position], mate, last, totals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", type=int, default=-8)
    parser.add_argument("--last", type=int, default=48)
    parser.add_argument("--mates", type=int, nargs="*", default=list(range(32, 45)))
    arguments = parser.parse_args()

    totals = {"patterns": 0, "no second read": 0, "port conflict": 0, "longest run of reads": 0,
              "latest second read": 0, "latest held write": 0, "held write after the mate's W read": 0}
    for mate in arguments.mates + [None]:
        walk(arguments.first, [], mate, arguments.last, totals)
    for name, value in totals.items():
        print(f"{name}: {value}")
    failed = (totals["no second read"] or totals["port conflict"] or totals["longest run of reads"] > RUN_LIMIT
              or totals["latest second read"] > LATE_READ + LATE_CHOICES - 1
              or totals["held write after the mate's W read"])
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Lists the signals whose values differ between two VCD files of one run.

Values are compared at the end of each time step, so the order in which a
simulator writes changes within a step does not count. Signals are paired by
their scope path below the top, and only signals found in both files are
compared.
"""

import argparse
import re
import sys


def read_header(path):
    names = {}
    scope = []
    with open(path, "rb") as handle:
        offset = 0
        for raw in handle:
            offset += len(raw)
            parts = raw.decode(errors="replace").split()
            if not parts:
                continue
            if parts[0] == "$scope":
                scope.append(parts[2])
            elif parts[0] == "$upscope":
                scope.pop()
            elif parts[0] == "$var" and parts[1] != "parameter":
                names.setdefault(parts[3], []).append(".".join(scope + [parts[4]]))
            elif parts[0] == "$enddefinitions":
                return names, offset
    sys.exit(f"{path}: no end of definitions")


def normal(value):
    # a vector written shorter than its width is extended with 0, so drop leading zeros
    stripped = value.lstrip("0")
    return stripped or "0"


def time_steps(path, offset, wanted):
    with open(path, "rb") as handle:
        handle.seek(offset)
        time = 0
        step = {}
        for raw in handle:
            first = raw[:1]
            if first == b"#":
                if step:
                    yield time, step
                step = {}
                time = int(raw[1:])
                continue
            if first in (b"b", b"B", b"r", b"R"):
                value, code = raw[1:].decode().split()
                if first in (b"b", b"B"):
                    value = normal(value)
            elif first in (b"0", b"1", b"x", b"X", b"z", b"Z"):
                value, code = first.decode().lower(), raw[1:].decode().strip()
            else:
                continue
            for name in wanted.get(code, ()):
                step[name] = value
        if step:
            yield time, step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--from-ps", type=int, default=0, help="compare from this time on")
    parser.add_argument("--ignore", help="regular expression of signal names left out")
    parser.add_argument("--limit", type=int, default=50, help="stop after this many differences")
    args = parser.parse_args()

    first_codes, first_offset = read_header(args.first)
    second_codes, second_offset = read_header(args.second)
    strip_top = re.compile(r"^(TOP\.)?[^.]+\.")
    first_by_name = {strip_top.sub("", name): code for code, names in first_codes.items() for name in names}
    second_by_name = {strip_top.sub("", name): code for code, names in second_codes.items() for name in names}
    common = set(first_by_name) & set(second_by_name)
    if args.ignore:
        common = {name for name in common if not re.search(args.ignore, name)}
    if not common:
        sys.exit("no signal is in both files")
    print(f"{len(common)} signals in both files, compared from {args.from_ps} ps, values as {args.first} | {args.second}")

    first_wanted, second_wanted = {}, {}
    for name in common:
        first_wanted.setdefault(first_by_name[name], []).append(name)
        second_wanted.setdefault(second_by_name[name], []).append(name)

    first_state, second_state = {}, {}
    first_steps = time_steps(args.first, first_offset, first_wanted)
    second_steps = time_steps(args.second, second_offset, second_wanted)
    first_next = next(first_steps, None)
    second_next = next(second_steps, None)
    found = 0
    while (first_next or second_next) and found < args.limit:
        time = min(step[0] for step in (first_next, second_next) if step)
        touched = set()
        if first_next and first_next[0] == time:
            first_state.update(first_next[1])
            touched.update(first_next[1])
            first_next = next(first_steps, None)
        if second_next and second_next[0] == time:
            second_state.update(second_next[1])
            touched.update(second_next[1])
            second_next = next(second_steps, None)
        if time < args.from_ps:
            continue
        for name in sorted(touched):
            if first_state.get(name) != second_state.get(name):
                print(f"{time} ps  {name}  {first_state.get(name)} | {second_state.get(name)}")
                found += 1
    print(f"{found} differences listed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys


def pin_moved(text, arguments):
    # every RECT of the pin moves right by the distance given
    block = re.search(rf"^  PIN {re.escape(arguments.name)}\n.*?^  END {re.escape(arguments.name)}\n", text, re.M | re.S)
    if not block:
        return text, 0

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
        return f"RECT  {x1 + arguments.amount:.3f} {y1:.3f} {x2 + arguments.amount:.3f} {y2:.3f} ;"

    moved, count = re.subn(r"RECT\s+([-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+)\s*;", shift, block.group(0))
    return text[:block.start()] + moved + text[block.end():], count


def obstruction_removed(text, arguments):
    block = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not block:
        return text, 0
    kept, count = re.subn(rf"^    LAYER {re.escape(arguments.name)} ;\n(?:\s+RECT[^\n]*\n)+", "", block.group(0), flags=re.M)
    return text[:block.start()] + kept + text[block.end():], count


def clock_period(text, arguments):
    return re.subn(rf"^(create_clock -name {re.escape(arguments.name)} -period )[0-9.]+",
                   lambda match: f"{match.group(1)}{arguments.amount:.4f}", text, flags=re.M)


def input_delay(text, arguments):
    return re.subn(rf"^(set_input_delay )[0-9.]+( .* -max .*\[get_ports \{{{re.escape(arguments.name)}\}}\])$",
                   lambda match: f"{match.group(1)}{arguments.amount:.4f}{match.group(2)}", text, flags=re.M)


EDITS = {"pin-moved": pin_moved, "obstruction-removed": obstruction_removed, "clock-period": clock_period,
         "input-delay": input_delay}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=sorted(EDITS))
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("name")
    parser.add_argument("amount", type=float, nargs="?", default=0.0)
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    text, count = EDITS[arguments.edit](text, arguments)
    if not count:
        sys.exit(f"{arguments.edit} found no {arguments.name} in {arguments.source}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"damaged: {arguments.edit} {arguments.name} {arguments.amount:g}, {count} lines changed in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

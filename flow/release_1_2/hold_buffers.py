#!/usr/bin/env python3
"""Hold buffers of a routed netlist, by cell and by the unit and pin of what they feed.

Usage: hold_buffers.py NETLIST

A hold buffer is an instance named hold<n>. A chain of them is followed to its first other load, and every buffer
of the chain counts for that load's unit (the first part of its instance name) and pin.
"""

import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    with open(sys.argv[1]) as source:
        text = source.read()

    loads = defaultdict(list)
    holds = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        box = not cell.endswith(("_L", "_R", "_SL", "_SRAM"))
        if re.fullmatch(r"hold\d+", name):
            holds[name] = (cell, pins.get("Y"))
        for pin, net in pins.items():
            if box or pin not in OUTPUTS:
                loads[net].append((name, cell, pin, box))
    if not holds:
        sys.exit(f"FAIL {sys.argv[1]}: no hold buffers")

    by_cell = Counter(cell for cell, _ in holds.values())
    by_load = Counter()
    for name, (_, output) in holds.items():
        nets, seen, end = [output], {name}, None
        while nets and end is None:
            for load, cell, pin, box in loads.get(nets.pop(), []):
                if load in holds:
                    if load not in seen:
                        seen.add(load)
                        nets.append(holds[load][1])
                else:
                    load = load.lstrip("\\")
                    if box:
                        end = ("partition pin", pin)
                    elif "." in load:
                        end = (load.split(".")[0], "SI" if pin == "SI" else "D" if pin == "D" else "other pin")
                    else:
                        end = ("logic and buffers", "-")
                    break
        by_load[end or ("top port", "-")] += 1

    print(f"{sys.argv[1]}: {len(holds)} hold buffers")
    for cell, count in by_cell.most_common():
        print(f"  {count:>6}  {cell}")
    print("by the load they feed")
    for (unit, pin), count in by_load.most_common():
        print(f"  {count:>6}  {unit} {pin}")


if __name__ == "__main__":
    main()

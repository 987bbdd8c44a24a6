#!/usr/bin/env python3
"""Spare cells of one level, used and left, per group, for the hand-off set.

spare_table.py SPARES_TSV NETLIST CONNECTIONS OUTPUT

SPARES_TSV is the flow's record of the groups' places, NETLIST the level's final netlist, and CONNECTIONS the
revision's connection list. A spare counts as used when a line of the list names it.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    spares, netlist, connections, output = sys.argv[1:]

    places = {}
    with open(spares) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0].isdigit():
                places[int(fields[0])] = (fields[1], fields[2])
    if not places:
        sys.exit(f"FAIL spare table: no group in {spares}")

    cells = collections.defaultdict(dict)
    with open(netlist) as stream:
        for match in re.finditer(r"^\s*(\S+)\s+(spare_(\d+)_\S+)\s*\(", stream.read(), re.M):
            master, name, group = match.groups()
            if "_tie_" not in name:
                cells[int(group)][name] = master
    if set(cells) != set(places):
        sys.exit(f"FAIL spare table: {netlist} and {spares} disagree on the groups")

    used = collections.defaultdict(set)
    with open(connections) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 5 and fields[0].isdigit():
                group, instance = int(fields[0]), fields[1]
                if instance not in cells.get(group, {}):
                    sys.exit(f"FAIL spare table: {instance} of the list is not a spare of group {group}")
                used[group].add(instance)

    total_used = 0
    with open(output, "w") as stream:
        stream.write("group\tx_um\ty_um\tcells\tused\tleft\tused_cells\n")
        for group in sorted(places):
            count = len(cells[group])
            names = sorted(used[group])
            total_used += len(names)
            masters = ",".join(f"{name}:{cells[group][name]}" for name in names) or "-"
            stream.write(f"{group}\t{places[group][0]}\t{places[group][1]}\t{count}\t{len(names)}\t"
                         f"{count - len(names)}\t{masters}\n")
    total = sum(len(group) for group in cells.values())
    print(f"spare table: {len(places)} groups, {total} spare cells besides the ties, {total_used} used, "
          f"{total - total_used} left, in {output}")


if __name__ == "__main__":
    main()

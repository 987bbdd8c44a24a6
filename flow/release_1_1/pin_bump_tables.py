#!/usr/bin/env python3
"""Pin positions and bump sites of the cluster, for the chip's stripe plan.

Usage: pin_bump_tables.py LEF RELEASE_SETTINGS OUTPUT_FOLDER

Writes pin_positions.tsv (every signal pin of the abstract: name, direction, edge, layer and the centre of its
shape) and bump_sites.tsv (every bump pad of the grid: rail, centre and the feed points under it) into the folder.
A pad's four feed points are where two straps of its own rail cross under it in each direction, and the straps
stand half a step (2.5 um) off the pad's centre, toward the lower side for VDD and the upper side for VSS.
"""

import re
import sys
import tomllib

STRAP_SHIFT = {"VDD": -2.5, "VSS": 2.5}
PAD_SIZE = 16.0
BUMP_PITCH = 50.0


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = re.findall(r"LAYER (\w+) ;\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", body)
        if not direction or len(shapes) != 1:
            sys.exit(f"{path}: pin {name} has no direction or not exactly one shape")
        layer, *box = shapes[0]
        x0, y0, x1, y1 = map(float, box)
        x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        edges = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(edges, key=edges.get)
        if edges[edge] > 0.5:
            sys.exit(f"{path}: pin {name} at ({x:.3f}, {y:.3f}) is on no edge")
        pins.append((name, direction.group(1).lower(), edge, layer, x, y))
    if not pins:
        sys.exit(f"{path}: no signal pin")
    return width, height, pins


def read_pads(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    pads = []
    for rail in ("VDD", "VSS"):
        points = sources.get(rail)
        if not points:
            sys.exit(f"{path} lists no feed point of {rail}")
        groups = []
        for layer, x, y in points:
            for group in groups:
                if abs(group[0][0] - x) < PAD_SIZE and abs(group[0][1] - y) < PAD_SIZE:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        for group in groups:
            if len(group) != 4:
                sys.exit(f"{path}: a {rail} pad near ({group[0][0]:.3f}, {group[0][1]:.3f}) has {len(group)} feed points")
            xs, ys = [x for x, _ in group], [y for _, y in group]
            pads.append((rail, (min(xs) + max(xs)) / 2.0 + STRAP_SHIFT[rail], (min(ys) + max(ys)) / 2.0 + STRAP_SHIFT[rail],
                         len(group)))
    # every pad on one 50 um grid, the rails alternating in both directions
    first_x = min(x for _, x, _, _ in pads)
    first_y = min(y for _, _, y, _ in pads)
    parity = {}
    for rail, x, y, _ in pads:
        column, row = (x - first_x) / BUMP_PITCH, (y - first_y) / BUMP_PITCH
        if abs(column - round(column)) > 1e-3 or abs(row - round(row)) > 1e-3:
            sys.exit(f"{path}: the {rail} pad at ({x:.3f}, {y:.3f}) is off the 50 um grid")
        parity.setdefault((round(column) + round(row)) % 2, set()).add(rail)
    if any(len(rails) != 1 for rails in parity.values()) or len(parity) != 2:
        sys.exit(f"{path}: the rails do not alternate on the bump grid")
    return sorted(pads, key=lambda pad: (pad[2], pad[1]))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef, settings, folder = sys.argv[1:]
    width, height, pins = read_pins(lef)
    pads = read_pads(settings)
    with open(f"{folder}/pin_positions.tsv", "w") as table:
        table.write(f"# die {width:.3f} x {height:.3f} um, origin at the lower left corner\n")
        table.write("pin\tdirection\tedge\tlayer\tx_um\ty_um\n")
        for name, direction, edge, layer, x, y in pins:
            table.write(f"{name}\t{direction}\t{edge}\t{layer}\t{x:.3f}\t{y:.3f}\n")
    with open(f"{folder}/bump_sites.tsv", "w") as table:
        table.write(f"# die {width:.3f} x {height:.3f} um, {PAD_SIZE:.0f} um pads on a {BUMP_PITCH:.0f} um grid\n")
        table.write("rail\tx_um\ty_um\tfeed_points\n")
        for rail, x, y, feeds in pads:
            table.write(f"{rail}\t{x:.3f}\t{y:.3f}\t{feeds}\n")
    edges = {}
    for _, _, edge, _, _, _ in pins:
        edges[edge] = edges.get(edge, 0) + 1
    rails = {rail: sum(1 for pad in pads if pad[0] == rail) for rail in ("VDD", "VSS")}
    print(f"pin and bump tables: {len(pins)} pins ({', '.join(f'{count} {edge}' for edge, count in sorted(edges.items()))}), "
          f"{rails['VDD']} VDD and {rails['VSS']} VSS pads")


if __name__ == "__main__":
    main()

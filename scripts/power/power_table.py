#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib


def read_table(path):
    with open(path) as handle:
        return [(row["instance"], row["cell"], float(row["total_w"])) for row in csv.DictReader(handle, delimiter="\t")]


def read_log(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(parasitics|activity|clocks): (.*)$", line.rstrip())
            if match:
                found[match.group(1)] = match.group(2)
    for key in ("parasitics", "activity", "clocks"):
        if key not in found:
            sys.exit(f"{path} has no '{key}:' line")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--func", required=True, metavar="TABLE,LOG", help="instance table and log of the workload")
parser.add_argument("--shift", required=True, metavar="TABLE,LOG", help="instance table and log of scan shift")
parser.add_argument("--estimates", help="limits file whose power.macro_mw is added to each memory")
parser.add_argument("--block", action="append", default=[], metavar="MASTER=SUMMARY",
                    help="hardened block whose instances draw the power of its own level in the same mode")
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--func-out", required=True, help="instance and watts of the workload, scaled")
parser.add_argument("--shift-out", required=True, help="instance and watts of scan shift, scaled")
parser.add_argument("--summary", required=True)
arguments = parser.parse_args()

# each memory's estimate is added to its Liberty power, as the sign-off and the specification count it, and it is
# added in shift too, where the memories run at the shift clock
estimates = {}
if arguments.estimates:
    with open(arguments.estimates, "rb") as handle:
        estimates = {master: mw * 1e-3 for master, mw in tomllib.load(handle)["power"]["macro_mw"].items()}

blocks = {}
for entry in arguments.block:
    master, path = entry.split("=", 1)
    with open(path) as handle:
        blocks[master] = json.load(handle)

modes = {}
for mode in ("func", "shift"):
    table, log = getattr(arguments, mode).split(",")
    watts = {}
    liberty = 0.0
    memories = {}
    memory_w = 0.0
    blocks_w = 0.0
    block_instances = []
    block_cells = set()
    for instance, cell, total in read_table(table):
        if cell in blocks:
            watts[instance] = blocks[cell]["modes"][mode]["total_w"]
            blocks_w += watts[instance]
            block_instances.append(instance)
            block_cells.add(cell)
            continue
        liberty += total
        watts[instance] = total
        if cell in estimates:
            memories[cell] = memories.get(cell, 0) + 1
            memory_w += estimates[cell]
            watts[instance] += estimates[cell]
    modes[mode] = {
        "total_w": sum(watts.values()),
        "liberty_w": liberty,
        "memory_estimates_w": memory_w,
        "memories": memories,
        "blocks_w": blocks_w,
        "block_masters": sorted(block_cells),
        **read_log(log),
        "block_instances": block_instances,
        "watts": watts,
    }

if set(modes["func"]["watts"]) != set(modes["shift"]["watts"]):
    sys.exit("the workload and shift tables hold different instances")
for cell in estimates:
    if cell not in modes["func"]["memories"]:
        sys.exit(f"{arguments.layout} has no instance of {cell}, whose estimate the limits give")
for master in blocks:
    if master not in modes["func"]["block_masters"]:
        sys.exit(f"{arguments.layout} has no instance of {master}")

for mode, path in (("func", arguments.func_out), ("shift", arguments.shift_out)):
    with open(path, "w") as handle:
        for instance, watts in modes[mode]["watts"].items():
            if watts > 0:
                handle.write(f"{instance}\t{watts * arguments.scale:.6e}\n")
    modes[mode]["analysed_w"] = modes[mode]["total_w"] * arguments.scale

summary = {
    "layout": arguments.layout,
    "scale": arguments.scale,
    "block_instances": modes["func"]["block_instances"],
    "blocks": {master: block["layout"] for master, block in blocks.items()},
    "modes": {mode: {key: value for key, value in entry.items() if key not in ("watts", "block_instances")}
              for mode, entry in modes.items()},
}
with open(arguments.summary, "w") as handle:
    json.dump(summary, handle, indent=1)

for mode, entry in modes.items():
    parts = [f"{entry['liberty_w'] * 1e3:.2f} mW by Liberty"]
    if entry["memories"]:
        counts = ", ".join(f"{count} {cell}" for cell, count in sorted(entry["memories"].items()))
        parts.append(f"{entry['memory_estimates_w'] * 1e3:.2f} mW of memory estimates ({counts})")
    if blocks:
        parts.append(f"{entry['blocks_w'] * 1e3:.2f} mW in {len(entry['block_instances'])} hardened blocks")
    print(f"power {mode}: {entry['total_w'] * 1e3:.2f} mW, {' + '.join(parts)}")
print(f"power analysed: {arguments.scale} times each mode, func {modes['func']['analysed_w'] * 1e3:.2f} mW, "
      f"shift {modes['shift']['analysed_w'] * 1e3:.2f} mW")

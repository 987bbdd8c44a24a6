#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

RAILS = ("VDD", "VSS")
MODES = ("func", "shift")
ACTIVITY = {"func": "workload", "shift": "scan shift"}
TITLE = {"func": "workload power", "shift": "scan shift power"}


def worst_drop(path, supply, blocks):
    worst = {"all": None, "blocks": None}
    nodes = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = abs(float(row["Voltage"]) - supply)
            instance = row["Instance"].replace("\\", "")
            place = f"{instance} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"
            nodes += 1
            for part in ("all", "blocks") if instance in blocks else ("all",):
                if worst[part] is None or drop > worst[part][0]:
                    worst[part] = (drop, place)
    if nodes == 0:
        sys.exit(f"{path} holds no node")
    if blocks and worst["blocks"] is None:
        sys.exit(f"{path} holds no node of the hardened blocks")
    return worst


def level(arguments):
    with open(arguments.summary) as handle:
        summary = json.load(handle)
    solutions = dict(entry.split("=", 1) for entry in arguments.solution)
    if set(solutions) != set(MODES):
        sys.exit(f"{arguments.name} needs a solution for each of {', '.join(MODES)}, not {', '.join(solutions)}")
    blocks = set(summary["block_instances"])
    result = {"name": arguments.name, "summary": summary, "modes": {}}
    for mode in MODES:
        rails = {}
        for rail in RAILS:
            supply = arguments.supply if rail == "VDD" else 0.0
            worst = worst_drop(os.path.join(solutions[mode], f"{rail}.voltage.csv"), supply, blocks)
            drop, place = worst["all"]
            figures = {"drop_pct": 100.0 * drop / arguments.supply, "drop_mv": drop * 1e3, "at": place}
            text = f"{arguments.name} {mode} {rail}: worst {figures['drop_pct']:.3f} % ({drop * 1e3:.2f} mV) at {place}"
            if blocks:
                block_drop, block_place = worst["blocks"]
                figures |= {"blocks_drop_pct": 100.0 * block_drop / arguments.supply, "blocks_at": block_place}
                text += (f", at the blocks' pins {figures['blocks_drop_pct']:.3f} % ({block_drop * 1e3:.2f} mV) "
                         f"at {block_place}")
            rails[rail] = figures
            print(text)
        result["modes"][mode] = {"solution": solutions[mode], "rails": rails}
        print(f"{arguments.name} {mode}: {summary['modes'][mode]['analysed_w'] * 1e3:.2f} mW, {summary['scale']} times "
              f"its {mode} power, on {summary['layout']}")
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    return 0


def total(arguments):
    with open(arguments.block) as handle:
        inner = json.load(handle)
    with open(arguments.top) as handle:
        outer = json.load(handle)

    # the verdict stands only on routed layouts with the workload's activity in func and the shift activity in
    # shift, and on the same partition at both levels
    missing = []
    for entry in (inner, outer):
        modes = entry["summary"]["modes"]
        for mode in MODES:
            if mode not in modes or mode not in entry.get("modes", {}):
                sys.exit(f"FAIL {entry['name']} has no {mode} result")
            if modes[mode]["parasitics"] != "extracted from the routing":
                missing.append(f"{entry['name']} {mode} parasitics {modes[mode]['parasitics']}")
            if not modes[mode]["activity"].startswith(ACTIVITY[mode]):
                missing.append(f"{entry['name']} {mode} activity {modes[mode]['activity']}")
    used = set(outer["summary"]["blocks"].values())
    if used != {inner["summary"]["layout"]}:
        missing.append(f"{outer['name']} took its blocks' power from {', '.join(sorted(used)) or 'nothing'}, "
                       f"not from {inner['summary']['layout']}")

    # the assumptions of each mode, then its figures
    for mode in MODES:
        print(f"{mode}: {inner['summary']['scale']} times {TITLE[mode]}")
        for entry in (inner, outer):
            figures = entry["summary"]["modes"][mode]
            parts = [f"{figures['liberty_w'] * 1e3:.2f} mW by Liberty"]
            if figures["memories"]:
                parts.append(f"{figures['memory_estimates_w'] * 1e3:.2f} mW of memory estimates, equal in both modes")
            if figures["block_masters"]:
                parts.append(f"{figures['blocks_w'] * 1e3:.2f} mW in the hardened blocks at their own {mode} power")
            print(f"  {entry['name']} {figures['analysed_w'] * 1e3:.2f} mW ({figures['total_w'] * 1e3:.2f} mW, "
                  f"{' + '.join(parts)}) on {entry['summary']['layout']}")
            print(f"    activity: {figures['activity']}")
            print(f"    clocks: {figures['clocks']}")

    failed = False
    for mode in MODES:
        for rail in RAILS:
            own = inner["modes"][mode]["rails"][rail]["drop_pct"]
            under = outer["modes"][mode]["rails"][rail]["blocks_drop_pct"]
            cells = outer["modes"][mode]["rails"][rail]["drop_pct"]
            percent = max(own + under, cells)
            verdict = "PASS" if percent <= arguments.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {mode} {rail}: {percent:.3f} % against {arguments.limit:.2f} % ({inner['name']} "
                  f"{own:.3f} % + {outer['name']} at its pins {under:.3f} %; {outer['name']} worst {cells:.3f} %)")
    for reason in missing:
        print(f"FAIL estimate only: {reason}")
    return 1 if failed or missing else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

one = commands.add_parser("level")
one.add_argument("--name", required=True)
one.add_argument("--summary", required=True, help="power summary of the level")
one.add_argument("--solution", action="append", default=[], metavar="MODE=FOLDER",
                 help="folder with each rail's voltage file at the power of one mode")
one.add_argument("--supply", type=float, required=True)
one.add_argument("--out", required=True)

both = commands.add_parser("total")
both.add_argument("--limit", type=float, required=True, help="percent of the supply")
both.add_argument("--block", required=True, help="result of the hardened block's own level")
both.add_argument("--top", required=True, help="result of the level that holds the blocks")

arguments = parser.parse_args()
sys.exit(level(arguments) if arguments.command == "level" else total(arguments))

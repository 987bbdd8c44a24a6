#!/usr/bin/env python3
"""Cells, registers and area per unit of the partition from a synthesis that kept every module apart.

Usage: unit_table.py CELLS_BY_MODULE [--before CELLS_BY_MODULE] [--delay-lines REGISTERS_TSV]

Prints reStructuredText tables for a run record. With --before, each unit gets release 1.0's figures beside the
new ones. With --delay-lines, the register bits of each per-vector delay line are listed from a flat synthesis's
register record.
"""

import argparse
import re
import sys
from collections import OrderedDict

# units in the order of the data path, each with the module names that it holds
UNITS = OrderedDict([
    ("Spine stage", ["spine_stage"]),
    ("Frame schedule", ["frame_schedule"]),
    ("Residual former", ["residual_former"]),
    ("Covariance accumulator", ["covariance_accumulator", "sram_covariance"]),
    ("Window buffer", ["window_buffer", "sram_window"]),
    ("Coefficient memory and fetch", ["coefficient_memory", "coefficient_fetch", "sram_coefficient"]),
    ("Detector inputs and schedule", ["soft_detector"]),
    ("Whitener", ["whitener"]),
    ("K-best root (layer 0)", ["kbest_root"]),
    ("K-best shared layer (layer 1)", ["kbest_shared"]),
    ("K-best layers 2 to 7", ["kbest_layer"]),
    ("Survivor lists, layers 0 to 7", ["survivor_list"]),
    ("Target units, layers 1 to 6", ["target_unit"]),
    ("Search wiring", ["kbest_search"]),
    ("Per-vector delay lines", ["vector_delay"]),
    ("LLR former", ["llr_former"]),
    ("Equalizing delay", ["equalizing_delay"]),
    ("BIST engine", ["bist_engine"]),
    ("Ring node and registers", ["ring_node", "partition_registers", "sync_cell", "reset_sync"]),
    ("Partition wiring", ["demapper_partition"]),
])
DETECTOR = ["Detector inputs and schedule", "Whitener", "K-best root (layer 0)", "K-best shared layer (layer 1)",
            "K-best layers 2 to 7", "Survivor lists, layers 0 to 7", "Target units, layers 1 to 6", "Search wiring",
            "Per-vector delay lines", "LLR former"]
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
MACRO = re.compile(r"^fake")


def read_modules(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            if line.startswith("=== design hierarchy"):
                break
            header = re.match(r"^=== (\S+) ===", line)
            if header:
                name = header.group(1)
                modules[name] = {"cells": 0, "area": 0.0, "registers": 0, "macros": 0, "macro_area": 0.0, "children": {}}
                continue
            if name is None:
                continue
            fields = line.split()
            if len(fields) == 3 and fields[1] == "-" and fields[2] not in ("submodules", "ports"):
                modules[name]["children"][fields[2]] = modules[name]["children"].get(fields[2], 0) + int(fields[0])
            elif len(fields) == 3 and fields[2] == "cells":
                modules[name]["cells"] = int(fields[0])
                modules[name]["area"] = float(fields[1])
            elif len(fields) == 3 and fields[1] != "-":
                count, area, cell = int(fields[0]), float(fields[1]), fields[2]
                if REGISTER.match(cell):
                    modules[name]["registers"] += count
                if MACRO.match(cell):
                    modules[name]["macros"] += count
                    modules[name]["macro_area"] += area
    if not modules:
        sys.exit(f"{path}: no module sections")

    # instances of each module, counted down the hierarchy from the one module that nothing instantiates
    children = {child for values in modules.values() for child in values["children"]}
    tops = [module for module in modules if module not in children]
    if len(tops) != 1:
        sys.exit(f"{path}: expected one top module, found {tops}")
    for values in modules.values():
        values["instances"] = 0
    pending = [(tops[0], 1)]
    while pending:
        module, count = pending.pop()
        if module not in modules:
            sys.exit(f"{path}: submodule {module} has no section")
        modules[module]["instances"] += count
        for child, child_count in modules[module]["children"].items():
            pending.append((child, count * child_count))
    return modules


def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def unit_figures(modules):
    figures = OrderedDict((unit, {"cells": 0, "registers": 0, "area": 0.0, "instances": 0}) for unit in UNITS)
    owner = {module: unit for unit, names in UNITS.items() for module in names}
    for module, values in modules.items():
        unit = owner.get(base_name(module))
        if unit is None:
            sys.exit(f"module {module} belongs to no unit of the table")
        copies = values["instances"]
        figures[unit]["cells"] += copies * (values["cells"] - values["macros"])
        figures[unit]["registers"] += copies * values["registers"]
        figures[unit]["area"] += copies * (values["area"] - values["macro_area"])
        figures[unit]["instances"] += copies
    return figures


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def total(figures, units):
    return {key: sum(figures[unit][key] for unit in units) for key in ("cells", "registers", "area")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells_by_module")
    parser.add_argument("--before")
    parser.add_argument("--delay-lines")
    arguments = parser.parse_args()

    after = unit_figures(read_modules(arguments.cells_by_module))
    before = unit_figures(read_modules(arguments.before)) if arguments.before else None
    others = [unit for unit in UNITS if unit not in DETECTOR]
    rows = []
    for unit in list(UNITS) + ["Detector", "Other units", "Partition"]:
        if unit == "Detector":
            values, old = total(after, DETECTOR), before and total(before, DETECTOR)
        elif unit == "Other units":
            values, old = total(after, others), before and total(before, others)
        elif unit == "Partition":
            values, old = total(after, UNITS), before and total(before, UNITS)
        else:
            values, old = after[unit], before and before[unit]
        row = [unit]
        if before:
            row += [f"{old['cells']:,}", f"{values['cells']:,}", f"{values['cells'] - old['cells']:+,}",
                    f"{old['registers']:,}", f"{values['registers']:,}", f"{old['area']:,.1f}", f"{values['area']:,.1f}"]
        else:
            row += [f"{values['cells']:,}", f"{values['registers']:,}", f"{values['area']:,.1f}"]
        rows.append(row)
    if before:
        header = ["Unit", "Cells 1.0", "Cells 1.1", "Change", "Registers 1.0", "Registers 1.1", "Area 1.0 (um2)",
                  "Area 1.1 (um2)"]
    else:
        header = ["Unit", "Cells", "Registers", "Area (um2)"]
    print(table(rows, header))

    if arguments.delay_lines:
        bits = OrderedDict()
        with open(arguments.delay_lines) as record:
            for line in record:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or len(fields) < 2 or fields[1] != "kept":
                    continue
                match = re.match(r"^(u_detector\.(?:u_search\.)?u_\w+)\.stored", fields[0])
                if match:
                    bits[match.group(1)] = bits.get(match.group(1), 0) + 1
        if not bits:
            sys.exit(f"{arguments.delay_lines}: no delay line registers")
        rows = [[name.split(".")[-1][2:], f"{count:,}"] for name, count in sorted(bits.items(), key=lambda item: -item[1])]
        rows.append(["all", f"{sum(bits.values()):,}"])
        print()
        print(table(rows, ["Delay line", "Register bits"]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cells, registers and area of each unit of the top, and of the parts of its matrix pipeline, from a synthesis
that kept every module apart and left the partition a black box.

Usage: top_unit_table.py UNITS_FOLDER [--before UNITS_FOLDER]

Each folder holds that synthesis's cells_by_module.txt and registers.tsv. With --before, every row gets the
figures of the earlier folder beside those of the later one.
"""

import argparse
import os
import re
import sys
from collections import OrderedDict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "area"))
from unit_table import base_name, read_modules, table  # noqa: E402

BOX = "demapper_partition"
MATRIX_OTHER = "Matrix pipeline, other modules"

UNITS = OrderedDict([
    ("Spine head", ["spine_head"]),
    ("Ring node and registers", ["top_registers", "ring_node"]),
    ("TAP and its registers", ["tap_controller", "tap_idcode_register", "tap_bist_status_register"]),
    ("BIST control", ["tap_bist_control_register"]),
    ("Synchronizers", ["sync_cell", "reset_sync"]),
    ("Matrix pipeline", ["matrix_pipeline", "matrix_root", "matrix_column0", "matrix_column1", "matrix_column2",
                         "matrix_multiplier"]),
    ("Top wiring", ["demapper_cluster"]),
])

# registers of the pipeline's own module, by source name below u_matrix
PIPELINE_REGISTERS = [
    ("Sum beats", r"beat"),
    ("Tags", r"tag"),
    ("Loading", r"loading_held"),
    ("Diagonal inputs", r"pivot0|diagonal1|diagonal2_in|diagonal3_in"),
    ("Held coefficients", r"held\w*"),
    ("Step delay and overrun", r"step_delay|overrun"),
    ("Root selects and shifts", r"shift|second_of_\w+"),
    ("Output register", r"out_\w+"),
]
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")


def box_cells(path):
    # instances of the black box, which the report lists as cells of no area
    counts = {}
    name = None
    with open(path) as report:
        for line in report:
            if line.startswith("=== design hierarchy"):
                break
            header = re.match(r"^=== (\S+) ===", line)
            if header:
                name = header.group(1)
                continue
            fields = line.split()
            if name and len(fields) == 3 and fields[2] == BOX and fields[1] != "-":
                counts[name] = counts.get(name, 0) + int(fields[0])
    return counts


def register_area(path, module):
    # flip-flops of one module and their area, from its cell lines
    count, area, inside = 0, 0.0, False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===", line)
            if header:
                inside = header.group(1) == module
                continue
            fields = line.split()
            if inside and len(fields) == 3 and fields[1] != "-" and REGISTER.match(fields[2]):
                count += int(fields[0])
                area += float(fields[1])
    return count, area


def read_registers(path):
    kept = []
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"{path}: unparsed line {line.rstrip()}")
            if fields[1] == "kept":
                kept.append(fields[0])
    if not kept:
        sys.exit(f"{path}: no kept registers")
    return kept


def figures(cells, registers, area):
    return {"cells": cells, "registers": registers, "area": area}


def add(total, values):
    for key in total:
        total[key] += values[key]


def measure(folder):
    report = os.path.join(folder, "cells_by_module.txt")
    modules = read_modules(report)
    boxes = box_cells(report)
    if sum(boxes.values()) != 8:
        sys.exit(f"{report}: {sum(boxes.values())} instances of {BOX}, expected 8")

    owner = {module: unit for unit, names in UNITS.items() for module in names}
    units = OrderedDict((unit, figures(0, 0, 0.0)) for unit in list(UNITS) + [MATRIX_OTHER])
    matrix = OrderedDict()
    pipeline = None
    for module, values in modules.items():
        base = base_name(module)
        unit = owner.get(base)
        if unit is None and base.startswith("matrix_"):
            unit = MATRIX_OTHER
        if unit is None:
            sys.exit(f"{report}: module {module} belongs to no unit of the top")
        copies = values["instances"]
        cells = values["cells"] - values["macros"] - boxes.get(module, 0)
        own = figures(copies * cells, copies * values["registers"], copies * (values["area"] - values["macro_area"]))
        add(units[unit], own)

        # parts of the pipeline: each column less its multiplier pair, the pair, and the root units
        if base == "matrix_pipeline":
            pipeline = (module, own)
        elif base == "matrix_root":
            matrix.setdefault("Root units", figures(0, 0, 0.0))
            add(matrix["Root units"], own)
        elif base.startswith("matrix_column"):
            column = base[len("matrix_column"):]
            matrix[f"Column {column}, logic"] = own
            pair = figures(0, 0, 0.0)
            for child, count in values["children"].items():
                if base_name(child) == "matrix_multiplier":
                    child_values = modules[child]
                    add(pair, figures(count * child_values["cells"], count * child_values["registers"],
                                      count * child_values["area"]))
            matrix[f"Column {column}, multiplier pair"] = pair
        elif unit == MATRIX_OTHER:
            matrix.setdefault(MATRIX_OTHER, figures(0, 0, 0.0))
            add(matrix[MATRIX_OTHER], own)
    if pipeline is None:
        sys.exit(f"{report}: no matrix_pipeline module")
    if not units[MATRIX_OTHER]["cells"]:
        del units[MATRIX_OTHER]

    # the pipeline module's own registers, grouped by name, at its mean flip-flop area
    module, own = pipeline
    flops, flop_area = register_area(report, module)
    if flops != own["registers"]:
        sys.exit(f"{report}: {module} has {own['registers']} registers but {flops} flip-flops")
    names = [re.sub(r"\[\d+\]", "", name)[len("u_matrix/"):] for name in read_registers(os.path.join(folder, "registers.tsv"))
             if re.match(r"^u_matrix/[^/]+$", name)]
    if len(names) != flops:
        sys.exit(f"{folder}: {len(names)} kept registers directly under u_matrix, {flops} flip-flops in {module}")
    bit_area = flop_area / flops
    grouped = OrderedDict((label, 0) for label, _ in PIPELINE_REGISTERS)
    grouped["Other registers"] = 0
    for name in names:
        label = next((label for label, pattern in PIPELINE_REGISTERS if re.fullmatch(pattern, name)), "Other registers")
        grouped[label] += 1
    for label, bits in grouped.items():
        if bits or label != "Other registers":
            matrix[label] = figures(bits, bits, bits * bit_area)
    matrix["Pipeline logic and clock gates"] = figures(own["cells"] - flops, 0, own["area"] - flop_area)
    matrix["Matrix pipeline"] = figures(0, 0, 0.0)
    for label, values in matrix.items():
        if label != "Matrix pipeline":
            add(matrix["Matrix pipeline"], values)

    units["Top"] = figures(0, 0, 0.0)
    for unit, values in units.items():
        if unit != "Top":
            add(units["Top"], values)
    return units, matrix, bit_area


def label(folder):
    match = re.search(r"_(\d+)_(\d+)$", os.path.basename(os.path.normpath(folder)))
    return f"{match.group(1)}.{match.group(2)}" if match else os.path.basename(os.path.normpath(folder))


def rows_of(after, before):
    rows = []
    names = list(after) + [unit for unit in (before or {}) if unit not in after]
    zero = figures(0, 0, 0.0)
    for unit in names:
        values = after.get(unit, zero)
        row = [unit]
        if before is not None:
            old = before.get(unit, zero)
            row += [f"{old['cells']:,}", f"{values['cells']:,}", f"{values['cells'] - old['cells']:+,}",
                    f"{old['registers']:,}", f"{values['registers']:,}", f"{old['area']:,.1f}", f"{values['area']:,.1f}"]
        else:
            row += [f"{values['cells']:,}", f"{values['registers']:,}", f"{values['area']:,.1f}"]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--before")
    arguments = parser.parse_args()

    units, matrix, bit_area = measure(arguments.folder)
    old_units, old_matrix = (None, None)
    if arguments.before:
        old_units, old_matrix, _ = measure(arguments.before)
        new, old = label(arguments.folder), label(arguments.before)
        header = [None, f"Cells {old}", f"Cells {new}", "Change", f"Registers {old}", f"Registers {new}",
                  f"Area {old} (um2)", f"Area {new} (um2)"]
    else:
        header = [None, "Cells", "Registers", "Area (um2)"]

    print(table(rows_of(units, old_units), ["Unit"] + header[1:]))
    print()
    print(table(rows_of(matrix, old_matrix), ["Matrix pipeline part"] + header[1:]))
    print()
    print(f"Registers of the pipeline's own module are counted at its mean flip-flop area of {bit_area:.4f} um2 a bit; "
          "their enables and clock gates stay with the pipeline logic.")


if __name__ == "__main__":
    main()

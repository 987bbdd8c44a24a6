#!/usr/bin/env python3
"""File list of the matrix pipeline testbench: the pipeline and the top's register node from a design description."""

import argparse
import json
import os
import sys

REGISTER_FILES = ["sync_cell.sv", "ring_node.sv", "top_registers.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description, for example designs/demapper_cluster_1_2.json")
    parser.add_argument("bench")
    args = parser.parse_args()
    with open(args.design) as handle:
        files = json.load(handle)["files"]

    # packages first, in the description's order, then the pipeline's own files and the register node
    names = [os.path.basename(path) for path in files]
    chosen = [path for path in files if path.endswith("_pkg.sv")]
    chosen += [path for path, name in zip(files, names) if name.startswith("matrix_") and not name.endswith("_pkg.sv")]
    chosen += [path for path, name in zip(files, names) if name in REGISTER_FILES]
    missing = [name for name in ["matrix_pipeline.sv"] + REGISTER_FILES if name not in names]
    if missing:
        sys.exit("%s lists no %s" % (args.design, ", ".join(missing)))
    for path in chosen + [args.bench]:
        if not os.path.isfile(path):
            sys.exit("%s is missing" % path)
        print(path)


if __name__ == "__main__":
    main()

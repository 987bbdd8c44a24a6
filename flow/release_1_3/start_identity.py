#!/usr/bin/env python3
"""Compare the revision's start of the partition with release 1.1's signed-off block, file by file.

start_identity.py TABLE PARTITION_DIR START_VIEW_DIR

The start's netlist, DEF, database and extraction are the start.* files that the revision stage keeps, and the
views are the start's views of the partition that the top's start was laid out with. The start's GDS is not
streamed, because the stage streams the revised layout alone, so it is left out and its DEF is compared.
"""

import importlib.util
import os
import pathlib
import sys
import tempfile

spec = importlib.util.spec_from_file_location(
    "partition_identity", pathlib.Path(__file__).resolve().parents[1] / "release_1_2" / "partition_identity.py")
identity = importlib.util.module_from_spec(spec)
spec.loader.exec_module(identity)

START_FILES = {"final.v": "start.v", "final.def": "start.def", "final.odb": "start.odb", "final.spef": "start.spef",
               "scan_chains.tsv": "scan_chains.tsv"}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    table, partition_dir, view_dir = sys.argv[1:]
    identity.PARTITION_FILES = list(START_FILES)
    with tempfile.TemporaryDirectory() as folder:
        for name, start in START_FILES.items():
            os.symlink(os.path.abspath(os.path.join(partition_dir, start)), os.path.join(folder, name))
        sys.argv = [sys.argv[0], table, folder, view_dir]
        return identity.main()


if __name__ == "__main__":
    sys.exit(main())

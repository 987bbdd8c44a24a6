#!/usr/bin/env python3
"""The hand-off manifest of release 1.1: release 1.0's set and the pin and bump tables of the new outline."""

import importlib.util
import pathlib

spec = importlib.util.spec_from_file_location(
    "manifest", pathlib.Path(__file__).resolve().parents[1] / "demapper_cluster" / "manifest.py")
manifest = importlib.util.module_from_spec(spec)
spec.loader.exec_module(manifest)

TABLES = "flow/release_1_1/pin_bump_tables.py"
manifest.SET += [
    ("pin_positions.tsv", manifest.HANDOFF, f"{TABLES} from the hand-off abstract"),
    ("bump_sites.tsv", manifest.HANDOFF, f"{TABLES} from the bump feed points of the top's grid"),
]

if __name__ == "__main__":
    manifest.main()

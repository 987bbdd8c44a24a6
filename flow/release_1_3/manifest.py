#!/usr/bin/env python3
"""The hand-off manifest of release 1.3: release 1.1's set, written from the revised layouts and the patched RTL,
with the spare cells and connections of the revision at both levels."""

import importlib.util
import pathlib

spec = importlib.util.spec_from_file_location(
    "manifest_1_1", pathlib.Path(__file__).resolve().parents[1] / "release_1_1" / "manifest.py")
release_1_1 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(release_1_1)
manifest = release_1_1.manifest

PATCHED = "build/release_1_3/eco_sources/rtl/top (rtl/top with eco/rtl.patch)"
REVISION = "flow/release_1_3/revision.tcl"
SOURCES = {
    "demapper_cluster.v": f"copy of the top's final.v (make RELEASE=1.3 cluster-eco, {REVISION})",
    "demapper_cluster.spef": f"copy of the top's final.spef (make RELEASE=1.3 cluster-eco, {REVISION})",
    "demapper_partition.v": f"copy of the partition's final.v (make RELEASE=1.3 partition-eco, {REVISION})",
    "tap_instructions.txt": f"flow/demapper_cluster/tap_instructions.py from {PATCHED}",
    "demapper_cluster.bsd": f"flow/demapper_cluster/tap_instructions.py --bsdl from {PATCHED}",
}
manifest.SET = [(name, target, SOURCES.get(name, source)) for name, target, source in manifest.SET]
for level in ("partition", "cluster"):
    manifest.SET += [
        (f"spares_demapper_{level}.tsv", manifest.HANDOFF,
         f"flow/release_1_3/spare_table.py from the {level}'s spares.tsv, final.v and connection list"),
        (f"connections_demapper_{level}.tsv", manifest.HANDOFF,
         f"copy of the {level}'s revision_connections.tsv ({REVISION}), with each connection's cell and routed length"),
    ]

if __name__ == "__main__":
    manifest.main()

include = ["signoff/demapper_cluster.limits.toml", "$coverage_settings", "$release_settings"]
name = "demapper_cluster$release"
design = "$design"

# the release's name suffix, design description, coverage exclusions, settings of its own (the bump feed points
# among them), build folders of the two levels and the partition's own whole run, which -D sets for a derivative;
# the defaults are release 1.0's
[vars]
release = ""
design = "design.json"
coverage_settings = "signoff/demapper_cluster_coverage.toml"
release_settings = "signoff/demapper_cluster_1_0.toml"
cluster = "build/demapper_cluster"
partition = "build/demapper_partition"
partition_report = "build/signoff/demapper_partition/report.json"

[files]
synth = "$cluster/synth/netlist.v"
def = "$cluster/final.def"
gds = "$cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demapper_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demapper_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/demapper_cluster/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/demapper_cluster/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/demapper_cluster/tap.sdc"]

# the hardened partition, with the views that the top was laid out with and its own whole run, which holds the
# verdicts of drc and lvs on this GDS
[[macro]]
name = "demapper_partition"
lef = "$cluster/views/demapper_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$cluster/views/demapper_partition_SS.lib", typical = "$cluster/views/demapper_partition_TT.lib", fast = "$cluster/views/demapper_partition_FF.lib" }
report = "$partition_report"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, "gen_partition*.u_partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops at the floorplan and stitched between P3 and P7 after global placement, so P7's scan inputs come from the top's last lockup latches; a partition's scan inputs are read only while its scan_en is high, so they are held in the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches close the top's share of each chain before it enters P7 on another clock tree"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes both resets from their ports past the synchronizers, so that scan controls them"

[[crossing]]
scheme = "other"
from = ["u_ring_reset_sync.stage*"]
to = ["gen_partition*.u_partition.ring_reset_n"]
reason = "the ring reset, released through the top's synchronizer, enters each partition, which takes it into its core clock through a synchronizer of its own, checked at the partition's level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist", "tap"]
reason = "asserted asynchronously and released through the two-stage synchronizers u_core_reset_sync and u_ring_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "resets the TAP directly; IEEE 1149.1 holds TMS high while it rises, so the release cannot race a state change"

[[crossing]]
scheme = "static"
from = ["idcode_manufacturer"]
reason = "strap tied by the chip, read only into IDCODE"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.loading_toggle*", "u_registers.overrun_toggle*", "u_head.aligned*", "u_ring_reset_sync.*"]
reason = "toggles and levels between the ring node and the core side of the top node"

[[crossing]]
scheme = "qualified"
from = ["u_registers.loading_ring*"]
gated_by = ["u_registers.u_loading_sync.*"]
reason = "LOADING is held on the ring side and loaded on the core side only behind its synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["gen_partition*.u_partition.bist_done"]
reason = "done of each partition's BIST engine, read on tck"

[[crossing]]
scheme = "qualified"
from = ["gen_partition*.u_partition.bist_fail"]
gated_by = ["u_tap.u_bist_status.u_done_sync.*"]
reason = "the fail flags are held by the engines and taken only behind the synchronized done"

[[crossing]]
scheme = "other"
from = ["u_tap.u_bist_control.bist_run"]
to = ["gen_partition*.u_partition.bist_run"]
reason = "BIST_CTRL's run bit, which each partition takes through a two-stage synchronizer of its own, checked at the partition's level"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["gen_partition*.u_partition.scan_in"]
reason = "scan data, which moves only while the chains shift, when the tester drives it on the core clock's timing set"

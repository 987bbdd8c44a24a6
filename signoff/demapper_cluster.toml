include = ["signoff/demapper_cluster.limits.toml", "signoff/demapper_cluster_coverage.toml"]
design = "design.json"

# build folders of the two levels and the partition's own whole run, which -D can point elsewhere
[vars]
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

# each bump pad feeds its rail where that rail's M8 and M9 straps cross under it; the specification, section
# Floorplan and budgets, gives the bump grid
# the lists are written by make cluster-power-sources from the points of the floorplan's grid script
[power]
sources.VDD = [
  ["M9", 22.055, 34.780], ["M9", 22.055, 42.780], ["M9", 30.055, 34.780], ["M9", 30.055, 42.780],
  ["M9", 22.055, 134.780], ["M9", 22.055, 142.780], ["M9", 30.055, 134.780], ["M9", 30.055, 142.780],
  ["M9", 72.055, 84.780], ["M9", 72.055, 92.780], ["M9", 80.055, 84.780], ["M9", 80.055, 92.780],
  ["M9", 72.055, 184.780], ["M9", 72.055, 192.780], ["M9", 80.055, 184.780], ["M9", 80.055, 192.780],
  ["M9", 122.055, 34.780], ["M9", 122.055, 42.780], ["M9", 130.055, 34.780], ["M9", 130.055, 42.780],
  ["M9", 122.055, 134.780], ["M9", 122.055, 142.780], ["M9", 130.055, 134.780], ["M9", 130.055, 142.780],
  ["M9", 172.055, 84.780], ["M9", 172.055, 92.780], ["M9", 180.055, 84.780], ["M9", 180.055, 92.780],
  ["M9", 172.055, 184.780], ["M9", 172.055, 192.780], ["M9", 180.055, 184.780], ["M9", 180.055, 192.780],
  ["M9", 222.055, 34.780], ["M9", 222.055, 42.780], ["M9", 230.055, 34.780], ["M9", 230.055, 42.780],
  ["M9", 222.055, 134.780], ["M9", 222.055, 142.780], ["M9", 230.055, 134.780], ["M9", 230.055, 142.780],
  ["M9", 272.055, 84.780], ["M9", 272.055, 92.780], ["M9", 280.055, 84.780], ["M9", 280.055, 92.780],
  ["M9", 272.055, 184.780], ["M9", 272.055, 192.780], ["M9", 280.055, 184.780], ["M9", 280.055, 192.780],
  ["M9", 322.055, 34.780], ["M9", 322.055, 42.780], ["M9", 330.055, 34.780], ["M9", 330.055, 42.780],
  ["M9", 322.055, 134.780], ["M9", 322.055, 142.780], ["M9", 330.055, 134.780], ["M9", 330.055, 142.780],
  ["M9", 372.055, 84.780], ["M9", 372.055, 92.780], ["M9", 380.055, 84.780], ["M9", 380.055, 92.780],
  ["M9", 372.055, 184.780], ["M9", 372.055, 192.780], ["M9", 380.055, 184.780], ["M9", 380.055, 192.780],
  ["M9", 422.055, 34.780], ["M9", 422.055, 42.780], ["M9", 430.055, 34.780], ["M9", 430.055, 42.780],
  ["M9", 422.055, 134.780], ["M9", 422.055, 142.780], ["M9", 430.055, 134.780], ["M9", 430.055, 142.780],
  ["M9", 472.055, 84.780], ["M9", 472.055, 92.780], ["M9", 480.055, 84.780], ["M9", 480.055, 92.780],
  ["M9", 472.055, 184.780], ["M9", 472.055, 192.780], ["M9", 480.055, 184.780], ["M9", 480.055, 192.780],
  ["M9", 522.055, 34.780], ["M9", 522.055, 42.780], ["M9", 530.055, 34.780], ["M9", 530.055, 42.780],
  ["M9", 522.055, 134.780], ["M9", 522.055, 142.780], ["M9", 530.055, 134.780], ["M9", 530.055, 142.780],
  ["M9", 572.055, 84.780], ["M9", 572.055, 92.780], ["M9", 580.055, 84.780], ["M9", 580.055, 92.780],
  ["M9", 572.055, 184.780], ["M9", 572.055, 192.780], ["M9", 580.055, 184.780], ["M9", 580.055, 192.780],
  ["M9", 622.055, 34.780], ["M9", 622.055, 42.780], ["M9", 630.055, 34.780], ["M9", 630.055, 42.780],
  ["M9", 622.055, 134.780], ["M9", 622.055, 142.780], ["M9", 630.055, 134.780], ["M9", 630.055, 142.780],
  ["M9", 672.055, 84.780], ["M9", 672.055, 92.780], ["M9", 680.055, 84.780], ["M9", 680.055, 92.780],
  ["M9", 672.055, 184.780], ["M9", 672.055, 192.780], ["M9", 680.055, 184.780], ["M9", 680.055, 192.780],
  ["M9", 722.055, 34.780], ["M9", 722.055, 42.780], ["M9", 730.055, 34.780], ["M9", 730.055, 42.780],
  ["M9", 722.055, 134.780], ["M9", 722.055, 142.780], ["M9", 730.055, 134.780], ["M9", 730.055, 142.780],
  ["M9", 772.055, 84.780], ["M9", 772.055, 92.780], ["M9", 780.055, 84.780], ["M9", 780.055, 92.780],
  ["M9", 772.055, 184.780], ["M9", 772.055, 192.780], ["M9", 780.055, 184.780], ["M9", 780.055, 192.780],
  ["M9", 822.055, 34.780], ["M9", 822.055, 42.780], ["M9", 830.055, 34.780], ["M9", 830.055, 42.780],
  ["M9", 822.055, 134.780], ["M9", 822.055, 142.780], ["M9", 830.055, 134.780], ["M9", 830.055, 142.780],
  ["M9", 872.055, 84.780], ["M9", 872.055, 92.780], ["M9", 880.055, 84.780], ["M9", 880.055, 92.780],
  ["M9", 872.055, 184.780], ["M9", 872.055, 192.780], ["M9", 880.055, 184.780], ["M9", 880.055, 192.780],
  ["M9", 922.055, 34.780], ["M9", 922.055, 42.780], ["M9", 930.055, 34.780], ["M9", 930.055, 42.780],
  ["M9", 922.055, 134.780], ["M9", 922.055, 142.780], ["M9", 930.055, 134.780], ["M9", 930.055, 142.780],
  ["M9", 972.055, 84.780], ["M9", 972.055, 92.780], ["M9", 980.055, 84.780], ["M9", 980.055, 92.780],
  ["M9", 972.055, 184.780], ["M9", 972.055, 192.780], ["M9", 980.055, 184.780], ["M9", 980.055, 192.780],
  ["M9", 1022.055, 34.780], ["M9", 1022.055, 42.780], ["M9", 1030.055, 34.780], ["M9", 1030.055, 42.780],
  ["M9", 1022.055, 134.780], ["M9", 1022.055, 142.780], ["M9", 1030.055, 134.780], ["M9", 1030.055, 142.780],
  ["M9", 1072.055, 84.780], ["M9", 1072.055, 92.780], ["M9", 1080.055, 84.780], ["M9", 1080.055, 92.780],
  ["M9", 1072.055, 184.780], ["M9", 1072.055, 192.780], ["M9", 1080.055, 184.780], ["M9", 1080.055, 192.780],
  ["M9", 1122.055, 34.780], ["M9", 1122.055, 42.780], ["M9", 1130.055, 34.780], ["M9", 1130.055, 42.780],
  ["M9", 1122.055, 134.780], ["M9", 1122.055, 142.780], ["M9", 1130.055, 134.780], ["M9", 1130.055, 142.780],
  ["M9", 1172.055, 84.780], ["M9", 1172.055, 92.780], ["M9", 1180.055, 84.780], ["M9", 1180.055, 92.780],
  ["M9", 1172.055, 184.780], ["M9", 1172.055, 192.780], ["M9", 1180.055, 184.780], ["M9", 1180.055, 192.780],
  ["M9", 1222.055, 34.780], ["M9", 1222.055, 42.780], ["M9", 1230.055, 34.780], ["M9", 1230.055, 42.780],
  ["M9", 1222.055, 134.780], ["M9", 1222.055, 142.780], ["M9", 1230.055, 134.780], ["M9", 1230.055, 142.780],
  ["M9", 1272.055, 84.780], ["M9", 1272.055, 92.780], ["M9", 1280.055, 84.780], ["M9", 1280.055, 92.780],
  ["M9", 1272.055, 184.780], ["M9", 1272.055, 192.780], ["M9", 1280.055, 184.780], ["M9", 1280.055, 192.780],
  ["M9", 1322.055, 34.780], ["M9", 1322.055, 42.780], ["M9", 1330.055, 34.780], ["M9", 1330.055, 42.780],
  ["M9", 1322.055, 134.780], ["M9", 1322.055, 142.780], ["M9", 1330.055, 134.780], ["M9", 1330.055, 142.780],
]
sources.VSS = [
  ["M9", 18.055, 80.780], ["M9", 18.055, 88.780], ["M9", 26.055, 80.780], ["M9", 26.055, 88.780],
  ["M9", 18.055, 180.780], ["M9", 18.055, 188.780], ["M9", 26.055, 180.780], ["M9", 26.055, 188.780],
  ["M9", 68.055, 30.780], ["M9", 68.055, 38.780], ["M9", 76.055, 30.780], ["M9", 76.055, 38.780],
  ["M9", 68.055, 130.780], ["M9", 68.055, 138.780], ["M9", 76.055, 130.780], ["M9", 76.055, 138.780],
  ["M9", 118.055, 80.780], ["M9", 118.055, 88.780], ["M9", 126.055, 80.780], ["M9", 126.055, 88.780],
  ["M9", 118.055, 180.780], ["M9", 118.055, 188.780], ["M9", 126.055, 180.780], ["M9", 126.055, 188.780],
  ["M9", 168.055, 30.780], ["M9", 168.055, 38.780], ["M9", 176.055, 30.780], ["M9", 176.055, 38.780],
  ["M9", 168.055, 130.780], ["M9", 168.055, 138.780], ["M9", 176.055, 130.780], ["M9", 176.055, 138.780],
  ["M9", 218.055, 80.780], ["M9", 218.055, 88.780], ["M9", 226.055, 80.780], ["M9", 226.055, 88.780],
  ["M9", 218.055, 180.780], ["M9", 218.055, 188.780], ["M9", 226.055, 180.780], ["M9", 226.055, 188.780],
  ["M9", 268.055, 30.780], ["M9", 268.055, 38.780], ["M9", 276.055, 30.780], ["M9", 276.055, 38.780],
  ["M9", 268.055, 130.780], ["M9", 268.055, 138.780], ["M9", 276.055, 130.780], ["M9", 276.055, 138.780],
  ["M9", 318.055, 80.780], ["M9", 318.055, 88.780], ["M9", 326.055, 80.780], ["M9", 326.055, 88.780],
  ["M9", 318.055, 180.780], ["M9", 318.055, 188.780], ["M9", 326.055, 180.780], ["M9", 326.055, 188.780],
  ["M9", 368.055, 30.780], ["M9", 368.055, 38.780], ["M9", 376.055, 30.780], ["M9", 376.055, 38.780],
  ["M9", 368.055, 130.780], ["M9", 368.055, 138.780], ["M9", 376.055, 130.780], ["M9", 376.055, 138.780],
  ["M9", 418.055, 80.780], ["M9", 418.055, 88.780], ["M9", 426.055, 80.780], ["M9", 426.055, 88.780],
  ["M9", 418.055, 180.780], ["M9", 418.055, 188.780], ["M9", 426.055, 180.780], ["M9", 426.055, 188.780],
  ["M9", 468.055, 30.780], ["M9", 468.055, 38.780], ["M9", 476.055, 30.780], ["M9", 476.055, 38.780],
  ["M9", 468.055, 130.780], ["M9", 468.055, 138.780], ["M9", 476.055, 130.780], ["M9", 476.055, 138.780],
  ["M9", 518.055, 80.780], ["M9", 518.055, 88.780], ["M9", 526.055, 80.780], ["M9", 526.055, 88.780],
  ["M9", 518.055, 180.780], ["M9", 518.055, 188.780], ["M9", 526.055, 180.780], ["M9", 526.055, 188.780],
  ["M9", 568.055, 30.780], ["M9", 568.055, 38.780], ["M9", 576.055, 30.780], ["M9", 576.055, 38.780],
  ["M9", 568.055, 130.780], ["M9", 568.055, 138.780], ["M9", 576.055, 130.780], ["M9", 576.055, 138.780],
  ["M9", 618.055, 80.780], ["M9", 618.055, 88.780], ["M9", 626.055, 80.780], ["M9", 626.055, 88.780],
  ["M9", 618.055, 180.780], ["M9", 618.055, 188.780], ["M9", 626.055, 180.780], ["M9", 626.055, 188.780],
  ["M9", 668.055, 30.780], ["M9", 668.055, 38.780], ["M9", 676.055, 30.780], ["M9", 676.055, 38.780],
  ["M9", 668.055, 130.780], ["M9", 668.055, 138.780], ["M9", 676.055, 130.780], ["M9", 676.055, 138.780],
  ["M9", 718.055, 80.780], ["M9", 718.055, 88.780], ["M9", 726.055, 80.780], ["M9", 726.055, 88.780],
  ["M9", 718.055, 180.780], ["M9", 718.055, 188.780], ["M9", 726.055, 180.780], ["M9", 726.055, 188.780],
  ["M9", 768.055, 30.780], ["M9", 768.055, 38.780], ["M9", 776.055, 30.780], ["M9", 776.055, 38.780],
  ["M9", 768.055, 130.780], ["M9", 768.055, 138.780], ["M9", 776.055, 130.780], ["M9", 776.055, 138.780],
  ["M9", 818.055, 80.780], ["M9", 818.055, 88.780], ["M9", 826.055, 80.780], ["M9", 826.055, 88.780],
  ["M9", 818.055, 180.780], ["M9", 818.055, 188.780], ["M9", 826.055, 180.780], ["M9", 826.055, 188.780],
  ["M9", 868.055, 30.780], ["M9", 868.055, 38.780], ["M9", 876.055, 30.780], ["M9", 876.055, 38.780],
  ["M9", 868.055, 130.780], ["M9", 868.055, 138.780], ["M9", 876.055, 130.780], ["M9", 876.055, 138.780],
  ["M9", 918.055, 80.780], ["M9", 918.055, 88.780], ["M9", 926.055, 80.780], ["M9", 926.055, 88.780],
  ["M9", 918.055, 180.780], ["M9", 918.055, 188.780], ["M9", 926.055, 180.780], ["M9", 926.055, 188.780],
  ["M9", 968.055, 30.780], ["M9", 968.055, 38.780], ["M9", 976.055, 30.780], ["M9", 976.055, 38.780],
  ["M9", 968.055, 130.780], ["M9", 968.055, 138.780], ["M9", 976.055, 130.780], ["M9", 976.055, 138.780],
  ["M9", 1018.055, 80.780], ["M9", 1018.055, 88.780], ["M9", 1026.055, 80.780], ["M9", 1026.055, 88.780],
  ["M9", 1018.055, 180.780], ["M9", 1018.055, 188.780], ["M9", 1026.055, 180.780], ["M9", 1026.055, 188.780],
  ["M9", 1068.055, 30.780], ["M9", 1068.055, 38.780], ["M9", 1076.055, 30.780], ["M9", 1076.055, 38.780],
  ["M9", 1068.055, 130.780], ["M9", 1068.055, 138.780], ["M9", 1076.055, 130.780], ["M9", 1076.055, 138.780],
  ["M9", 1118.055, 80.780], ["M9", 1118.055, 88.780], ["M9", 1126.055, 80.780], ["M9", 1126.055, 88.780],
  ["M9", 1118.055, 180.780], ["M9", 1118.055, 188.780], ["M9", 1126.055, 180.780], ["M9", 1126.055, 188.780],
  ["M9", 1168.055, 30.780], ["M9", 1168.055, 38.780], ["M9", 1176.055, 30.780], ["M9", 1176.055, 38.780],
  ["M9", 1168.055, 130.780], ["M9", 1168.055, 138.780], ["M9", 1176.055, 130.780], ["M9", 1176.055, 138.780],
  ["M9", 1218.055, 80.780], ["M9", 1218.055, 88.780], ["M9", 1226.055, 80.780], ["M9", 1226.055, 88.780],
  ["M9", 1218.055, 180.780], ["M9", 1218.055, 188.780], ["M9", 1226.055, 180.780], ["M9", 1226.055, 188.780],
  ["M9", 1268.055, 30.780], ["M9", 1268.055, 38.780], ["M9", 1276.055, 30.780], ["M9", 1276.055, 38.780],
  ["M9", 1268.055, 130.780], ["M9", 1268.055, 138.780], ["M9", 1276.055, 130.780], ["M9", 1276.055, 138.780],
  ["M9", 1318.055, 80.780], ["M9", 1318.055, 88.780], ["M9", 1326.055, 80.780], ["M9", 1326.055, 88.780],
  ["M9", 1318.055, 180.780], ["M9", 1318.055, 188.780], ["M9", 1326.055, 180.780], ["M9", 1326.055, 188.780],
]

[[inserted]]
hold = { scan_en = 0, "gen_partition*.u_partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops at the floorplan and stitched between P3 and P4 after global placement, so P4's scan inputs come from the top's last lockup latches; a partition's scan inputs are read only while its scan_en is high, so they are held in the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches close the top's share of each chain before it enters P4 on another clock tree"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes both resets from their ports past the synchronizers, so that scan controls them"

[[crossing]]
scheme = "other"
from = ["ring_rst_n", "u_ring_reset_sync.stage*"]
to = ["gen_partition*.u_partition.ring_reset_n"]
reason = "the ring reset, asserted from the port and released through the top's synchronizer, enters each partition, which takes it into its core clock through a synchronizer of its own, checked at the partition's level"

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

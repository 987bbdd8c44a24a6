include = "signoff/demapper_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/demapper_cluster/synth/netlist.v"
def = "build/demapper_cluster/final.def"
gds = "build/demapper_cluster/final.gds"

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

# the hardened partition, from its own routed database
[[macro]]
name = "demapper_partition"
lef = "build/demapper_cluster/views/demapper_partition.lef"
gds = "build/demapper_partition/final.gds"
lib = { slow = "build/demapper_cluster/views/demapper_partition_SS.lib", typical = "build/demapper_cluster/views/demapper_partition_TT.lib", fast = "build/demapper_cluster/views/demapper_partition_FF.lib" }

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
  ["M9", 25.823, 9.940], ["M9", 25.823, 17.940], ["M9", 33.823, 9.940], ["M9", 33.823, 17.940],
  ["M9", 25.823, 109.940], ["M9", 25.823, 117.940], ["M9", 33.823, 109.940], ["M9", 33.823, 117.940],
  ["M9", 75.823, 59.940], ["M9", 75.823, 67.940], ["M9", 83.823, 59.940], ["M9", 83.823, 67.940],
  ["M9", 75.823, 159.940], ["M9", 75.823, 167.940], ["M9", 83.823, 159.940], ["M9", 83.823, 167.940],
  ["M9", 125.823, 9.940], ["M9", 125.823, 17.940], ["M9", 133.823, 9.940], ["M9", 133.823, 17.940],
  ["M9", 125.823, 109.940], ["M9", 125.823, 117.940], ["M9", 133.823, 109.940], ["M9", 133.823, 117.940],
  ["M9", 175.823, 59.940], ["M9", 175.823, 67.940], ["M9", 183.823, 59.940], ["M9", 183.823, 67.940],
  ["M9", 175.823, 159.940], ["M9", 175.823, 167.940], ["M9", 183.823, 159.940], ["M9", 183.823, 167.940],
  ["M9", 225.823, 9.940], ["M9", 225.823, 17.940], ["M9", 233.823, 9.940], ["M9", 233.823, 17.940],
  ["M9", 225.823, 109.940], ["M9", 225.823, 117.940], ["M9", 233.823, 109.940], ["M9", 233.823, 117.940],
  ["M9", 275.823, 59.940], ["M9", 275.823, 67.940], ["M9", 283.823, 59.940], ["M9", 283.823, 67.940],
  ["M9", 275.823, 159.940], ["M9", 275.823, 167.940], ["M9", 283.823, 159.940], ["M9", 283.823, 167.940],
  ["M9", 325.823, 9.940], ["M9", 325.823, 17.940], ["M9", 333.823, 9.940], ["M9", 333.823, 17.940],
  ["M9", 325.823, 109.940], ["M9", 325.823, 117.940], ["M9", 333.823, 109.940], ["M9", 333.823, 117.940],
  ["M9", 375.823, 59.940], ["M9", 375.823, 67.940], ["M9", 383.823, 59.940], ["M9", 383.823, 67.940],
  ["M9", 375.823, 159.940], ["M9", 375.823, 167.940], ["M9", 383.823, 159.940], ["M9", 383.823, 167.940],
  ["M9", 425.823, 9.940], ["M9", 425.823, 17.940], ["M9", 433.823, 9.940], ["M9", 433.823, 17.940],
  ["M9", 425.823, 109.940], ["M9", 425.823, 117.940], ["M9", 433.823, 109.940], ["M9", 433.823, 117.940],
  ["M9", 475.823, 59.940], ["M9", 475.823, 67.940], ["M9", 483.823, 59.940], ["M9", 483.823, 67.940],
  ["M9", 475.823, 159.940], ["M9", 475.823, 167.940], ["M9", 483.823, 159.940], ["M9", 483.823, 167.940],
  ["M9", 525.823, 9.940], ["M9", 525.823, 17.940], ["M9", 533.823, 9.940], ["M9", 533.823, 17.940],
  ["M9", 525.823, 109.940], ["M9", 525.823, 117.940], ["M9", 533.823, 109.940], ["M9", 533.823, 117.940],
  ["M9", 575.823, 59.940], ["M9", 575.823, 67.940], ["M9", 583.823, 59.940], ["M9", 583.823, 67.940],
  ["M9", 575.823, 159.940], ["M9", 575.823, 167.940], ["M9", 583.823, 159.940], ["M9", 583.823, 167.940],
  ["M9", 625.823, 9.940], ["M9", 625.823, 17.940], ["M9", 633.823, 9.940], ["M9", 633.823, 17.940],
  ["M9", 625.823, 109.940], ["M9", 625.823, 117.940], ["M9", 633.823, 109.940], ["M9", 633.823, 117.940],
  ["M9", 675.823, 59.940], ["M9", 675.823, 67.940], ["M9", 683.823, 59.940], ["M9", 683.823, 67.940],
  ["M9", 675.823, 159.940], ["M9", 675.823, 167.940], ["M9", 683.823, 159.940], ["M9", 683.823, 167.940],
  ["M9", 725.823, 9.940], ["M9", 725.823, 17.940], ["M9", 733.823, 9.940], ["M9", 733.823, 17.940],
  ["M9", 725.823, 109.940], ["M9", 725.823, 117.940], ["M9", 733.823, 109.940], ["M9", 733.823, 117.940],
  ["M9", 775.823, 59.940], ["M9", 775.823, 67.940], ["M9", 783.823, 59.940], ["M9", 783.823, 67.940],
  ["M9", 775.823, 159.940], ["M9", 775.823, 167.940], ["M9", 783.823, 159.940], ["M9", 783.823, 167.940],
  ["M9", 825.823, 9.940], ["M9", 825.823, 17.940], ["M9", 833.823, 9.940], ["M9", 833.823, 17.940],
  ["M9", 825.823, 109.940], ["M9", 825.823, 117.940], ["M9", 833.823, 109.940], ["M9", 833.823, 117.940],
  ["M9", 875.823, 59.940], ["M9", 875.823, 67.940], ["M9", 883.823, 59.940], ["M9", 883.823, 67.940],
  ["M9", 875.823, 159.940], ["M9", 875.823, 167.940], ["M9", 883.823, 159.940], ["M9", 883.823, 167.940],
  ["M9", 925.823, 9.940], ["M9", 925.823, 17.940], ["M9", 933.823, 9.940], ["M9", 933.823, 17.940],
  ["M9", 925.823, 109.940], ["M9", 925.823, 117.940], ["M9", 933.823, 109.940], ["M9", 933.823, 117.940],
  ["M9", 975.823, 59.940], ["M9", 975.823, 67.940], ["M9", 983.823, 59.940], ["M9", 983.823, 67.940],
  ["M9", 975.823, 159.940], ["M9", 975.823, 167.940], ["M9", 983.823, 159.940], ["M9", 983.823, 167.940],
  ["M9", 1025.823, 9.940], ["M9", 1025.823, 17.940], ["M9", 1033.823, 9.940], ["M9", 1033.823, 17.940],
  ["M9", 1025.823, 109.940], ["M9", 1025.823, 117.940], ["M9", 1033.823, 109.940], ["M9", 1033.823, 117.940],
]
sources.VSS = [
  ["M9", 21.823, 55.940], ["M9", 21.823, 63.940], ["M9", 29.823, 55.940], ["M9", 29.823, 63.940],
  ["M9", 21.823, 155.940], ["M9", 21.823, 163.940], ["M9", 29.823, 155.940], ["M9", 29.823, 163.940],
  ["M9", 71.823, 5.940], ["M9", 71.823, 13.940], ["M9", 79.823, 5.940], ["M9", 79.823, 13.940],
  ["M9", 71.823, 105.940], ["M9", 71.823, 113.940], ["M9", 79.823, 105.940], ["M9", 79.823, 113.940],
  ["M9", 121.823, 55.940], ["M9", 121.823, 63.940], ["M9", 129.823, 55.940], ["M9", 129.823, 63.940],
  ["M9", 121.823, 155.940], ["M9", 121.823, 163.940], ["M9", 129.823, 155.940], ["M9", 129.823, 163.940],
  ["M9", 171.823, 5.940], ["M9", 171.823, 13.940], ["M9", 179.823, 5.940], ["M9", 179.823, 13.940],
  ["M9", 171.823, 105.940], ["M9", 171.823, 113.940], ["M9", 179.823, 105.940], ["M9", 179.823, 113.940],
  ["M9", 221.823, 55.940], ["M9", 221.823, 63.940], ["M9", 229.823, 55.940], ["M9", 229.823, 63.940],
  ["M9", 221.823, 155.940], ["M9", 221.823, 163.940], ["M9", 229.823, 155.940], ["M9", 229.823, 163.940],
  ["M9", 271.823, 5.940], ["M9", 271.823, 13.940], ["M9", 279.823, 5.940], ["M9", 279.823, 13.940],
  ["M9", 271.823, 105.940], ["M9", 271.823, 113.940], ["M9", 279.823, 105.940], ["M9", 279.823, 113.940],
  ["M9", 321.823, 55.940], ["M9", 321.823, 63.940], ["M9", 329.823, 55.940], ["M9", 329.823, 63.940],
  ["M9", 321.823, 155.940], ["M9", 321.823, 163.940], ["M9", 329.823, 155.940], ["M9", 329.823, 163.940],
  ["M9", 371.823, 5.940], ["M9", 371.823, 13.940], ["M9", 379.823, 5.940], ["M9", 379.823, 13.940],
  ["M9", 371.823, 105.940], ["M9", 371.823, 113.940], ["M9", 379.823, 105.940], ["M9", 379.823, 113.940],
  ["M9", 421.823, 55.940], ["M9", 421.823, 63.940], ["M9", 429.823, 55.940], ["M9", 429.823, 63.940],
  ["M9", 421.823, 155.940], ["M9", 421.823, 163.940], ["M9", 429.823, 155.940], ["M9", 429.823, 163.940],
  ["M9", 471.823, 5.940], ["M9", 471.823, 13.940], ["M9", 479.823, 5.940], ["M9", 479.823, 13.940],
  ["M9", 471.823, 105.940], ["M9", 471.823, 113.940], ["M9", 479.823, 105.940], ["M9", 479.823, 113.940],
  ["M9", 521.823, 55.940], ["M9", 521.823, 63.940], ["M9", 529.823, 55.940], ["M9", 529.823, 63.940],
  ["M9", 521.823, 155.940], ["M9", 521.823, 163.940], ["M9", 529.823, 155.940], ["M9", 529.823, 163.940],
  ["M9", 571.823, 5.940], ["M9", 571.823, 13.940], ["M9", 579.823, 5.940], ["M9", 579.823, 13.940],
  ["M9", 571.823, 105.940], ["M9", 571.823, 113.940], ["M9", 579.823, 105.940], ["M9", 579.823, 113.940],
  ["M9", 621.823, 55.940], ["M9", 621.823, 63.940], ["M9", 629.823, 55.940], ["M9", 629.823, 63.940],
  ["M9", 621.823, 155.940], ["M9", 621.823, 163.940], ["M9", 629.823, 155.940], ["M9", 629.823, 163.940],
  ["M9", 671.823, 5.940], ["M9", 671.823, 13.940], ["M9", 679.823, 5.940], ["M9", 679.823, 13.940],
  ["M9", 671.823, 105.940], ["M9", 671.823, 113.940], ["M9", 679.823, 105.940], ["M9", 679.823, 113.940],
  ["M9", 721.823, 55.940], ["M9", 721.823, 63.940], ["M9", 729.823, 55.940], ["M9", 729.823, 63.940],
  ["M9", 721.823, 155.940], ["M9", 721.823, 163.940], ["M9", 729.823, 155.940], ["M9", 729.823, 163.940],
  ["M9", 771.823, 5.940], ["M9", 771.823, 13.940], ["M9", 779.823, 5.940], ["M9", 779.823, 13.940],
  ["M9", 771.823, 105.940], ["M9", 771.823, 113.940], ["M9", 779.823, 105.940], ["M9", 779.823, 113.940],
  ["M9", 821.823, 55.940], ["M9", 821.823, 63.940], ["M9", 829.823, 55.940], ["M9", 829.823, 63.940],
  ["M9", 821.823, 155.940], ["M9", 821.823, 163.940], ["M9", 829.823, 155.940], ["M9", 829.823, 163.940],
  ["M9", 871.823, 5.940], ["M9", 871.823, 13.940], ["M9", 879.823, 5.940], ["M9", 879.823, 13.940],
  ["M9", 871.823, 105.940], ["M9", 871.823, 113.940], ["M9", 879.823, 105.940], ["M9", 879.823, 113.940],
  ["M9", 921.823, 55.940], ["M9", 921.823, 63.940], ["M9", 929.823, 55.940], ["M9", 929.823, 63.940],
  ["M9", 921.823, 155.940], ["M9", 921.823, 163.940], ["M9", 929.823, 155.940], ["M9", 929.823, 163.940],
  ["M9", 971.823, 5.940], ["M9", 971.823, 13.940], ["M9", 979.823, 5.940], ["M9", 979.823, 13.940],
  ["M9", 971.823, 105.940], ["M9", 971.823, 113.940], ["M9", 979.823, 105.940], ["M9", 979.823, 113.940],
  ["M9", 1021.823, 55.940], ["M9", 1021.823, 63.940], ["M9", 1029.823, 55.940], ["M9", 1029.823, 63.940],
  ["M9", 1021.823, 155.940], ["M9", 1021.823, 163.940], ["M9", 1029.823, 155.940], ["M9", 1029.823, 163.940],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops at the floorplan and stitched between P3 and P4 after global placement"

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
from = ["bist_done*"]
reason = "done of each partition's BIST engine, read on tck"

[[crossing]]
scheme = "qualified"
from = ["bist_fail*"]
gated_by = ["u_tap.u_bist_status.u_done_sync.*"]
reason = "the fail flags are held by the engines and taken only behind the synchronized done"

include = ["signoff/demapper_partition.limits.toml", "$release_settings"]
name = "demapper_partition$release"
design = "$design"

# the release's name suffix, design description, settings of its own and build folder, which -D sets for a
# derivative; the defaults are release 1.0's
[vars]
release = ""
release_settings = "signoff/demapper_partition_1_0.toml"
design = "designs/demapper_partition.json"
partition = "build/demapper_partition"

[files]
synth = "$partition/synth/netlist.v"
def = "$partition/final.def"
gds = "$partition/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/demapper_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demapper_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/demapper_partition/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/demapper_partition/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/demapper_partition/tap.sdc"]

# port budgets, derived in the specification, section Floorplan and budgets
[[timing.port]]
name = ["*"]
input_pct = [0.0, 0.0]
output_pct = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lane_in_*", "reset_in_n", "llr_in_*", "sum_in_*", "coef_in_*"]
input_pct = [0.0, 49.0]

[[timing.port]]
name = ["lane_out_*", "reset_out_n", "llr_out_*", "sum_out_*", "coef_out_*"]
output_pct = [0.0, 49.0]

[[timing.port]]
name = ["ring_reset_n", "ring_in_*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["ring_out_*"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["test_mode", "scan_en"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 73.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched with their lockup latches after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain changes clock tree and at the end of every chain"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; test_mode stays for the common test port set"

[[crossing]]
scheme = "synchroniser"
from = ["bist_run"]
reason = "run bit of BIST_CTRL in the TAP, on tck"

[[crossing]]
scheme = "static"
from = ["partition_id"]
reason = "strap tied at the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_toggle", "u_registers.acknowledge_toggle", "u_registers.clear_toggle", "u_registers.sticky"]
reason = "toggles of the memory access handshake, clears of the sticky bits and the sticky bits themselves, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["ring_reset_n"]
to = ["u_registers.u_ring_reset_sync.stage"]
reason = "the ring reset, which the core side sees through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_spine.reset_out_n"]
reason = "the core reset, which the ring side sees through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.mem_wdata", "u_registers.mem_row", "u_registers.command_read"]
reason = "ring-side words of a memory access, held from the request toggle until the acknowledge returns; a ring reset clears them only in the first ring_clk cycle after it ends, by which time the core side has dropped the request, three clk cycles after the reset began on its synchronized copy, and the core side uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_coefficient.mem_rdata"]
reason = "read data of a memory access, held on the core side, which changes it only on a read; the ring side clears its valid bit when it starts a read and takes the word only after that read's synchronized acknowledge"

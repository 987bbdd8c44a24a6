include = ["signoff/demapper_partition.limits.toml", "signoff/demapper_partition_1_3_benches.toml"]
name = "demapper_partition$release"
design = "$design"

# release 1.3, the metal revision of release 1.2's partition (release 1.1's block), with its build folder
[vars]
release = "-1.3"
design = "designs/demapper_partition_1_3.json"
partition = "build/release_1_3/demapper_partition"
synth = "build/release_1_3/revision_synth/demapper_partition"

[files]
synth = "$synth/netlist.v"
def = "$partition/final.def"
gds = "$partition/final.gds"

# a change by metal alone: the revision's start is release 1.2's final database, and every layer up to M6 may
# carry a signal, so the router may move neighbouring wires on any metal layer and none is frozen
[frozen]
start = "$partition/start.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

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
reason = "ring-side words of a memory access, held from the request toggle until the acknowledge returns; the core side uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_coefficient.mem_rdata"]
reason = "read data of a memory access, held on the core side; the ring side takes it only after the synchronized acknowledge"

# Release 1.6: release 1.5's function with one 256x256 memory per context
# bank, a new layout in flow_1.6 on the patched RTL of pair_word
include = ["signoff/qpx_engine_r16.limits.toml"]
design = "$build/release_1.6/source/design.json"
patience = 3

# A build folder of one's own: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/release_1.6/synth/qpx_engine.v"
def = "$build/release_1.6/final/qpx_engine.def"
gds = "$build/release_1.6/final/qpx_engine.gds"

# The chip top takes this derivative in the site of release 1.5: the same
# ports, pin shapes and order, and outline.
[frozen]
start = "$build/release_1.5/final/qpx_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.5's goal on the standard cells at full load
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 43.0

# The rest as release 1.5's
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# Release 1.5's memory, which the frozen check's start DEF holds. It is not
# placed in release 1.6.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/qpx_engine_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpx_engine_1ghz.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings between clk_core and clk_reg, and the reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin enters its own two-flop synchronizer on clk_core, which scan_mode bypasses"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.first_stage"]
modes = ["func"]
reason = "the register-port reset pin enters its own two-flop synchronizer on clk_reg, which scan_mode bypasses"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cmd_req", "u_cmd_crossing.ack", "u_cmd_crossing.busy"]
reason = "the three handshake levels of the register command, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cmd_slice", "u_reg_port.cmd_op", "u_reg_port.cmd_index", "u_reg_port.stage"]
to = ["u_cmd_crossing.cmd_slice", "u_cmd_crossing.cmd_op", "u_cmd_crossing.cmd_index", "u_cmd_crossing.cmd_data"]
reason = "command and staged pair are held from cmd_req to ack, and the core captures them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.readback"]
to = ["u_reg_port.readback"]
reason = "the core holds the read-back pair while ack is high, and the register side copies it only on its synchronized ack"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

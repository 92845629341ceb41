# Release 1.8: release 1.7 with ports that take no transfer while the logic
# behind them is in reset, a new layout of release 1.7's flow and limits
include = ["signoff/qpx_engine_r17.limits.toml"]
design = "$build/release_1.8/source/design.json"
patience = 3

# A build folder of one's own: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/release_1.8/synth/qpx_engine.v"
def = "$build/release_1.8/final/qpx_engine.def"
gds = "$build/release_1.8/final/qpx_engine.gds"

# A drop-in for release 1.7: the same ports, pins, pin order and outline
[frozen]
start = "$build/release_1.7/final/qpx_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.6's goal on the standard cells at full load
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 43.0

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# The rest as release 1.7's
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

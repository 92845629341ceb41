# Release 1.4: STATUS bit 1, built from release 1.3's spares by metal only
include = ["signoff/qpx_engine.limits.toml", "signoff/qpx_engine.common.toml"]
design = "$build/eco/reserved_op_flag/source/design.json"
patience = 3

# A build folder of one's own: signoff run ... -D build=FOLDER
[vars]
build = "build"

# The function is the patched RTL's, synthesized as release 1.2 was
[files]
synth = "$build/release_1.4/synth/qpx_engine.v"
def = "$build/release_1.4/final/qpx_engine.def"
gds = "$build/release_1.4/final/qpx_engine.gds"

# The same cells in the same places, fill too, and no shape changed on a
# mask above the plan's M1 to M4 and V1 to V3. The clock tree gains the spare
# flop as a sink.
[frozen]
start = "$build/release_1.3/final/qpx_engine.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_034_flop"]
reason = "the spare flop that the fix clocks from clknet_leaf_15_clk_reg"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 13 new nets, the 18 nets that gain, lose or change a pin and the five
# tie nets whose branches change
[[goal]]
figure = "nets_rerouted"
max = 36

[[goal]]
figure = "cell_area_um2"
max = 11466.04

# At most 0.1% above release 1.3's 89.947 mW
[[goal]]
figure = "power_mw"
max = 90.036

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.96

# Release 1.3's timing less 2 ps at each corner and mode, and hold at FF
# no lower than +7.6 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0413

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0413

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.2034

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.2799

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.8816

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.9849

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 1.0408

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0324

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0171

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0076

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0324

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0171

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0079

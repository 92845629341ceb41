# Release 1.3: the release 1.2 layout with spare cells in its base layers
include = ["signoff/qpx_engine.limits.toml", "signoff/qpx_engine.common.toml"]
design = "$build/eco/op15_slow_path/source/design.json"
patience = 3

# A build folder of one's own: signoff run ... -D build=FOLDER
[vars]
build = "build"

# The function and the synthesized netlist are release 1.2's
[files]
synth = "$build/release_1.2/synth/qpx_engine.v"
def = "$build/release_1.3/final/qpx_engine.def"
gds = "$build/release_1.3/final/qpx_engine.gds"

# Every start cell, the tree and the abstract stay as release 1.2 has them.
# The spare flops and clock gates are registers and gates that the tree
# check counts as added, though their clock pins sit on a tie-low net.
[frozen]
start = "$build/release_1.2/final/qpx_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop", "spare_*_gate"]
reason = "spare flops and clock gates, clock pin tied low, on no clock net"

# Spares: 138 groups of 16 cells, none of the start's moved, removed or resized
[[goal]]
figure = "cells_added"
min = 2208
max = 2208

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 276 tie nets, and at most one neighbour's pin-access via beside each
# of the 138 groups
[[goal]]
figure = "nets_rerouted"
max = 414

# Release 1.2's 11,198.43 um2 plus the spares' 249.49 and the ties' 18.11 um2
[[goal]]
figure = "cell_area_um2"
max = 11466.04

# At most 1% above release 1.2's 89.944 mW
[[goal]]
figure = "power_mw"
max = 90.843

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.96

# Release 1.2's timing less 5 ps at each corner and mode, and hold at FF
# no lower than +7.6 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0384

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0384

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.2020

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.2764

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.8787

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.9820

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 1.0378

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0294

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0141

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0076

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0294

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.0141

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0076

# Release 1.1: release 1.0 with the ECO that sends the reserved RC opcode
# 0x15 to the slow path (eco/op15_slow_path)
include = ["signoff/qpx_engine.limits.toml", "signoff/qpx_engine.common.toml"]
design = "$build/eco/op15_slow_path/source/design.json"
patience = 3

# A build folder of one's own: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco/op15_slow_path/synth/qpx_engine.v"
def = "$build/eco/op15_slow_path/final/qpx_engine.def"
gds = "$build/eco/op15_slow_path/final/qpx_engine.gds"

# The routed release 1.0 layout stays as it is but for the new gates and
# their nets. Sign-off leaves filler cells out of the placement comparison.
[frozen]
start = "$build/final/qpx_engine.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]

# Frozen figures from the patch: three gates a slice, and per slice the old
# D net of sel_request, the five opcode nets that gain a load and the three
# new nets routed
[[goal]]
figure = "cells_added"
min = 6
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18

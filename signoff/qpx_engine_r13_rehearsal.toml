# Rehearsal of a metal-only fix on release 1.3, not a release: in each slice
# one gate of the slow-path decision is replaced by a spare of the same
# function, on a copy of the routed layout
include = ["signoff/qpx_engine.limits.toml", "signoff/qpx_engine.common.toml"]
design = "$build/eco/op15_slow_path/source/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/release_1.2/synth/qpx_engine.v"
def = "$build/release_1.3/rehearsal/final/qpx_engine.def"

# A metal-only change: the same cells in the same places, fill too
[frozen]
start = "$build/release_1.3/final/qpx_engine.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# In each slice the input and output nets of the old gate, which move to the
# spare, and the tie net that takes the old gate's input
[[goal]]
figure = "nets_rerouted"
max = 6

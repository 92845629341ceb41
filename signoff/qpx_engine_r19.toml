# Release 1.9: release 1.4 with ports that take no transfer while the logic
# behind them is in reset, a new layout of release 1.2's flow in release
# 1.4's outline, with the 850 MHz limits
include = ["signoff/qpx_engine.limits.toml", "signoff/qpx_engine.common.toml"]
design = "$build/release_1.9/source/design.json"
patience = 3

# A build folder of one's own: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/release_1.9/synth/qpx_engine.v"
def = "$build/release_1.9/final/qpx_engine.def"
gds = "$build/release_1.9/final/qpx_engine.gds"

# A drop-in for release 1.4: the same ports, pins, pin order and outline
[frozen]
start = "$build/release_1.4/final/qpx_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.2: a new layout of the release 1.1 function (the release 1.0 RTL
# with eco/op15_slow_path), with power and area recovery in flow_1.2
include = ["signoff/qpx_engine.limits.toml", "signoff/qpx_engine.common.toml"]
design = "$build/eco/op15_slow_path/source/design.json"
patience = 3

# A build folder of one's own: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/release_1.2/synth/qpx_engine.v"
def = "$build/release_1.2/final/qpx_engine.def"
gds = "$build/release_1.2/final/qpx_engine.gds"

# The chip top takes the block as a drop-in for release 1.1: the same ports,
# pin shapes and order, and outline. The cells, the clock tree and the wires
# are new.
[frozen]
start = "$build/eco/op15_slow_path/final/qpx_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Recovery targets against release 1.1's release run, where sign-off
# measures them: power below 93.9997 mW, cell area 3% below 11,601.9 um2,
# setup met at SS and hold at FF no worse than release 1.1's +7.6 ps
[[goal]]
figure = "power_mw"
max = 93.99

[[goal]]
figure = "cell_area_um2"
max = 11253.8

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0076

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0076

# The standard cells' share of the sign-off power, 90% of release 1.1's
# 93.9997 less its 59.5947 mW of memories
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.96

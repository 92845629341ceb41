include = ["signoff/qpx_engine.limits.toml", "signoff/qpx_engine.common.toml"]
design = "design.json"
patience = 3

# A build folder of one's own: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/qpx_engine.v"
def = "$build/final/qpx_engine.def"
gds = "$build/final/qpx_engine.gds"

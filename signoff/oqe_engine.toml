include = ["signoff/oqe_engine.limits.toml", "signoff/oqe_engine.power.toml", "signoff/oqe_engine.common.toml"]

# The flow's results; -D build=FOLDER reads another build.
[vars]
build = "build"

[files]
synth = "$build/oqe_engine/final/1_2_yosys.v"
odb = "$build/oqe_engine/final/6_final.odb"
gds = "$build/oqe_engine/final/6_final.gds"

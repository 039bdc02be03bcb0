include = ["signoff/oqe_engine.limits.toml", "signoff/oqe_engine.power.toml", "signoff/oqe_engine.common.toml"]

# The flow's results; -D build=FOLDER reads another build.
[vars]
build = "build"

[files]
synth = "$build/oqe_engine/final/1_2_yosys.v"
odb = "$build/oqe_engine/final/6_final.odb"
gds = "$build/oqe_engine/final/6_final.gds"

# The final slice before the leakage ECO
[[macro]]
name = "oqe_slice"
lef = "$build/oqe_slice/views/oqe_slice.lef"
gds = "$build/oqe_slice/final/6_final.gds"
lib = { slow = "$build/oqe_slice/views/oqe_slice_SS.lib", typical = "$build/oqe_slice/views/oqe_slice_TT.lib", fast = "$build/oqe_slice/views/oqe_slice_FF.lib" }

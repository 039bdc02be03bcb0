include = ["signoff/oqe_engine_1150.limits.toml", "signoff/oqe_engine_1150.power.toml", "signoff/oqe_engine_1150.common.toml"]

# The engine of the 1.15 GHz grade, built with GRADE=1150. -D build=FOLDER
# reads another build.
[vars]
build = "build/g1150"

[files]
synth = "$build/oqe_engine/final/1_2_yosys.v"
odb = "$build/oqe_engine/final/6_final.odb"
gds = "$build/oqe_engine/final/6_final.gds"

# The grade's slice
[[macro]]
name = "oqe_slice"
lef = "$build/oqe_slice/views/oqe_slice.lef"
gds = "$build/oqe_slice/final/6_final.gds"
lib = { slow = "$build/oqe_slice/views/oqe_slice_SS.lib", typical = "$build/oqe_slice/views/oqe_slice_TT.lib", fast = "$build/oqe_slice/views/oqe_slice_FF.lib" }

include = ["signoff/oqe_slice_1150.limits.toml", "signoff/oqe_slice_1150.power.toml", "signoff/oqe_slice_1150.common.toml"]

# The slice of the 1.15 GHz grade, built with GRADE=1150. -D build=FOLDER
# reads another build.
[vars]
build = "build/g1150"

[files]
synth = "$build/oqe_slice/final/1_2_yosys.v"
odb = "$build/oqe_slice/final/6_final.odb"
gds = "$build/oqe_slice/final/6_final.gds"

include = ["signoff/oqe_slice.limits.toml", "signoff/oqe_slice.power.toml", "signoff/oqe_slice.common.toml"]

# The final slice before the leakage ECO. -D build=FOLDER reads another build.
[vars]
build = "build"

[files]
synth = "$build/oqe_slice/final/1_2_yosys.v"
odb = "$build/oqe_slice/final/6_final.odb"
gds = "$build/oqe_slice/final/6_final.gds"

include = ["signoff/oqe_slice.limits.toml", "signoff/oqe_slice.power.toml", "signoff/oqe_slice.common.toml"]

# The final slice with the leakage ECO (scripts/vt_swap.tcl), which swaps data-path cells to a higher threshold
# voltage of the same footprint. -D build=FOLDER reads another build.
[vars]
build = "build"

[files]
synth = "$build/oqe_slice_lkg/final/1_2_yosys.v"
odb = "$build/oqe_slice_lkg/final/6_final.odb"
gds = "$build/oqe_slice_lkg/final/6_final.gds"

# Only masters change: every cell keeps its place, every net its wires,
# vias and fill on every routing and cut layer.
[frozen]
start = "$build/oqe_slice/final/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "logic", "placement"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# GOALS
# Set at release 1.2: leakage 20% under release 1.1's 1.083 mW
# (signoff-slice-16), and power no higher than its 10.738 mW, both at SS.
[[goal]]
figure = "leakage_power_mw"
max = 0.86

[[goal]]
figure = "power_mw"
max = 10.7382

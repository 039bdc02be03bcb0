include = ["signoff/oqe_engine.limits.toml", "signoff/oqe_engine.power.toml", "signoff/oqe_engine.common.toml"]

# The scan port ECO's engine with the leakage ECO (scripts/vt_swap.tcl),
# against the leakage ECO's slice.
# -D build=FOLDER reads another build.
[vars]
build = "build"

[files]
synth = "$build/oqe_engine_lkg/final/1_2_yosys.v"
odb = "$build/oqe_engine_lkg/final/6_final.odb"
gds = "$build/oqe_engine_lkg/final/6_final.gds"

# The leakage ECO's slice, and its sign-off for the check 'levels'
[[macro]]
name = "oqe_slice"
lef = "$build/oqe_slice_lkg/views/oqe_slice.lef"
gds = "$build/oqe_slice_lkg/final/6_final.gds"
lib = { slow = "$build/oqe_slice_lkg/views/oqe_slice_SS.lib", typical = "$build/oqe_slice_lkg/views/oqe_slice_TT.lib", fast = "$build/oqe_slice_lkg/views/oqe_slice_FF.lib" }
report = "$build/signoff/oqe_slice_lkg/report.json"

# Only masters change: every cell keeps its place, every net its wires,
# vias and fill on every routing and cut layer.
[frozen]
start = "$build/oqe_engine_eco/final/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "logic", "placement"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# GOALS
# Set at release 1.2: leakage at most 80% of release 1.1's 0.3438 mW
# (signoff-engine-19), and power no higher than its 48.079 mW, both at SS.
[[goal]]
figure = "leakage_power_mw"
max = 0.2750

[[goal]]
figure = "power_mw"
max = 48.0792

include = ["signoff/oqe_engine.limits.toml", "signoff/oqe_engine.power.toml", "signoff/oqe_engine.common.toml"]

# The engine's final database with the scan port ECO (scripts/scan_eco.tcl),
# as release 1.1 signed it off. The cells that [frozen] excepts are those of
# release 1.1's database (commit 0c2d870); another layout moves others. Its
# own target is 'make flat-budgets' passing on it. -D build=FOLDER reads
# another build.
[vars]
build = "build"

[files]
synth = "$build/oqe_engine_eco/final/1_2_yosys.v"
odb = "$build/oqe_engine_eco/final/6_final.odb"
gds = "$build/oqe_engine_eco/final/6_final.gds"

[frozen]
start = "$build/oqe_engine/final/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "logic", "placement"]
except = ["place5412", "place5415", "place5416", "place5417", "place5480"]
reason = "buffers on the scan runs to the north slices that the ECO resized to BUFx12f and the legalizer moved to make room, as scripts/scan_eco.tcl lists them in scan_eco_moved.txt; its new cells and the resized cells left in place move no start cell"

# The final slice before the leakage ECO
[[macro]]
name = "oqe_slice"
lef = "$build/oqe_slice/views/oqe_slice.lef"
gds = "$build/oqe_slice/final/6_final.gds"
lib = { slow = "$build/oqe_slice/views/oqe_slice_SS.lib", typical = "$build/oqe_slice/views/oqe_slice_TT.lib", fast = "$build/oqe_slice/views/oqe_slice_FF.lib" }

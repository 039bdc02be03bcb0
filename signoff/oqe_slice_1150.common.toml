design = "designs/oqe_slice_1150.json"

# The slice's entries of the 1.15 GHz grade: the released slice's modes,
# crossings and scan entries with the grade's constraints and port budgets.
# MODES
[[mode]]
name = "func"
sdc = ["constraints/g1150/oqe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1150/oqe_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# PORT BUDGETS
# The grade's set, derived in the constraints note.
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "depth_written"
modes = ["func"]
output_ns = [-0.060, 0.400]

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [-0.025, 0.505]

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [-0.020, 0.400]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [-0.020, 0.420]

[[timing.port]]
name = "count_*"
modes = ["func"]
output_ns = [-0.060, 0.360]

[[timing.port]]
name = "xbar_in_ready"
modes = ["func"]
output_ns = [-0.030, 0.640]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.010, 0.280]
output_ns = [-0.030, 0.240]

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.010, 0.290]
output_ns = [-0.030, 0.250]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [-0.010, 1.6]
output_ns = [-0.050, 1.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.675]
output_ns = [-0.050, 0.660]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.050, 3.4]

[[timing.port]]
name = "depth_written"
modes = ["shift"]
output_ns = [-0.060, 3.0]

[[timing.port]]
name = ["depth_*", "query_*", "core_rst_n"]
modes = ["shift"]
input_ns = [-0.020, 3.0]

[[timing.port]]
name = "count_*"
modes = ["shift"]
output_ns = [-0.060, 3.0]

[[timing.port]]
name = ["xbar_*", "pass_*"]
modes = ["shift"]
input_ns = [0.010, 3.0]
output_ns = [-0.030, 3.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [-0.010, 3.0]
output_ns = [-0.050, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.frozen"]
reason = "hold-frozen request from the ring node into the core through u_frozen_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.loaded"]
reason = "settings-loaded acknowledge from the core back to the ring node through u_loaded_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_matrix", "u_ring_node.hold_bias", "u_ring_node.hold_width", "u_ring_node.hold_height"]
reason = "the hold set stays frozen until the acknowledge returns; the core copy's clock gate is enabled only while the synchronized frozen level is high"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to a constant at the engine for each placed slice"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches between clock leaves of a scan chain, each clocked by the leaf of the flop that launches into it; only scan inputs read them"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains are stitched after placement and ordered again, with their lockup latches, after the clock tree"

# POWER
# The slice is fed only at the engine's via stacks over it, one pattern for
# all four placements: signoff/oqe_slice.power.toml, written from the
# engine's floorplan by 'make engine-power-sources'.

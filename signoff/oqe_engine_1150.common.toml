# The engine's entries of the 1.15 GHz grade: the released engine's, with the
# grade's design files and constraints.
design = "designs/oqe_engine_1150.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/g1150/oqe_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1150/oqe_engine.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# COVERAGE
[[coverage.exclude]]
module = "spine_pass_control"
text = ["end else if (all_ready) begin"]
reason = "every slice freezes its hold set before the start flit reaches the exit stage, and the frozen level crosses in fewer core cycles than the request and the four-cycle drain, so all_ready is high in the first LOAD cycle"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.*start_request"]
reason = "frame-start request from the ring node into pass control through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.*start_acknowledge"]
reason = "start acknowledge from pass control back to the ring node through u_acknowledge_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken into both clock domains by a reset_sync in spine_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset ports around their synchronizers, so the tester applies and releases them with the clocks stopped"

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
# The engine is fed at points 43.2 um apart on its M9 straps, standing for
# the chip grid's connections: signoff/oqe_engine.power.toml, written from
# the engine's floorplan by 'make engine-power-sources'.

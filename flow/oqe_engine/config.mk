ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = oqe_engine
export DESIGN_NICKNAME = oqe_engine

# SOURCES
# The slice is a hardened block here: its RTL gives the ports and its
# abstract, written from the slice's own run, gives the views.
RTL := $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL)/oqe_pkg.sv \
  $(RTL)/clock_gate.sv \
  $(RTL)/sync_level.sv \
  $(RTL)/reset_sync.sv \
  $(RTL)/sram_64x256.sv \
  $(sort $(wildcard $(RTL)/slice_*.sv)) \
  $(RTL)/oqe_slice.sv \
  $(sort $(wildcard $(RTL)/spine_*.sv)) \
  $(RTL)/oqe_spine.sv \
  $(RTL)/oqe_engine.sv
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/oqe_engine.func.sdc
export SYNTH_BLACKBOXES = oqe_slice

# MACRO VIEWS
# The SRAM's Liberty only declares the cell that the slice's RTL names.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
SLICE_VIEWS ?= $(abspath $(WORK_HOME)/../../oqe_slice/views)
ifneq ($(wildcard $(SLICE_VIEWS)/oqe_slice.lef),)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/oqe_slice.lef
export ADDITIONAL_LIBS += $(SLICE_VIEWS)/oqe_slice_SS.lib
SLICE_SLOW_LIB = $(SLICE_VIEWS)/oqe_slice_SS.lib
SLICE_FAST_LIB = $(SLICE_VIEWS)/oqe_slice_FF.lib
endif

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

include $(PROJECT_ROOT)/flow/synthesis.mk

# FLOORPLAN
# Two slices of 83.322 x 196.56 um on each side of a 30.024 um spine strip,
# with a 4.32 um channel between the north and south pairs. The core stops
# 2.16 um short of the north and south edges, so the grid leaves the pins
# there free. Every vertical offset is a multiple of 2.16 um, which keeps the
# slices' pins on the M4 tracks.
export DIE_AREA = 0 0 196.668 401.76
export CORE_AREA = 0 2.16 196.668 399.6
export SLICE_WIDTH = 83.322
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export IO_CONSTRAINTS = $(ENGINE_FLOW)/pins.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 16:ring_clk 17:core_clk 18:core_clk 19:core_clk
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The core clock's top tree is the engine's own script, sourced before and
# after the tree builder. It runs the slice's hooks of clock_tree.mk in their
# places and reads the window of the slice's own tree from both views.
include $(PROJECT_ROOT)/flow/clock_tree.mk
export OQE_PRE_CTS_TCL := $(PRE_CTS_TCL)
export OQE_POST_CTS_TCL := $(POST_CTS_TCL)
export PRE_CTS_TCL = $(PROJECT_ROOT)/scripts/engine_clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/scripts/engine_clock_tree.tcl
export OQE_SLICE_SLOW_LIB = $(SLICE_SLOW_LIB)
export OQE_SLICE_FAST_LIB = $(SLICE_FAST_LIB)

# GLOBAL ROUTE
# The spine's south end is dense, and the detailed router's violations there
# sit on M2 and M3 beside the pins: global routing leaves those layers more
# room. The crossbar's long bus nets carry more coupling than the platform's
# wire values give, so slew is repaired once more on bus-wire values after
# global routing (engine routing and crossbar slew records).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/bus_slew_repair.tcl

# ROUTED ECO
# Flat timing reads the engine's input paths 24 to 31 ps worse than the
# engine does (run flat-routed-4 against the ECO's own figures for
# engine-final-6: scan_in[3] into u_slice_nw +22.1 against -8.7 ps,
# result_ready into the spine's outstanding count +18.8 against -5.4 ps).
# 17 ps of it is the budgets' reference: the mean clock over both levels'
# registers there, over the spine's alone here, where the slices are views.
# Every endpoint under 45 ps in that ECO was on such a path, so the setup
# margin of 10 ps for the estimate grows by 30 ps for the whole level.
export ECO_SETUP_MARGIN = 40

# FINAL
# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis; the hook sets the extraction rules' values, and the cuts'
# resistance from the platform for the final SPEF.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/scripts/final_rc.tcl
ifneq ($(wildcard $(SLICE_VIEWS)/oqe_slice.gds),)
export ADDITIONAL_GDS = $(SLICE_VIEWS)/oqe_slice.gds
endif

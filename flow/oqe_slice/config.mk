SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)

export PLATFORM = asap7
export DESIGN_NAME = oqe_slice
export DESIGN_NICKNAME = oqe_slice

# SOURCES
RTL := $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL)/oqe_pkg.sv \
  $(RTL)/clock_gate.sv \
  $(RTL)/sync_level.sv \
  $(RTL)/sram_64x256.sv \
  $(sort $(wildcard $(RTL)/slice_*.sv)) \
  $(RTL)/oqe_slice.sv
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/oqe_slice.func.sdc

# MACROS
SRAM := fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(PROJECT_ROOT)/flow/synthesis.mk

# FLOORPLAN
# Outline from the synthesis with COMPARE_TILES of 32: 2,295 um2 of cells and
# 4 x 1,556.1 um2 of SRAM over 0.54 give a core of 15,777 um2. The SRAM column
# with its margins sets the height (194.4 um), so the core is 81.162 um wide
# (the next whole number of 0.054 um sites), inside 1.08 um.
export DIE_AREA = 0 0 83.322 196.56
export CORE_AREA = 1.08 1.08 82.242 195.48
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW)/pins.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 0:ring_clk 1:core_clk 2:core_clk 3:core_clk
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

include $(PROJECT_ROOT)/flow/clock_tree.mk
# The builder leaves the free flops late against the gated ones; the hook
# takes out its surplus delay buffers first (scripts/clock_trim.tcl).
export OQE_CLOCK_TRIM = 1

# FINAL
# The final SPEF, which the slice's timing views and flat timing read, is
# extracted with the cuts' resistance from the platform.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/scripts/via_resistance.tcl

# THE SLICE OF THE 1.15 GHZ GRADE
# The released slice's configuration with the grade's units, constraints and
# outline; placement, clock tree, scan and power grid are the released ones.
GRADE_SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_SLICE_FLOW)/../../oqe_slice/config.mk
include $(GRADE_SLICE_FLOW)/../units.mk

export VERILOG_FILES := $(call grade_units,$(VERILOG_FILES)) $(call grade_extras,$(VERILOG_FILES),slice)
# Each scan chain comes back to its own ports, whose func budgets leave the
# chain's last flop under 200 ps to reach them.
export OQE_SCAN_LOOPS = 1
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/g1150/oqe_slice.func.sdc
export OQE_SDC = $(PROJECT_ROOT)/constraints/g1150/$(DESIGN_NAME).func.sdc
export OQE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/g1150/$(DESIGN_NAME).shift.sdc

# FLOORPLAN
# Trial outline: the released one, until the grade's synthesis sizes its own.
export MAX_ROUTING_LAYER = M6

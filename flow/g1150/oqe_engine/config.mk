# THE ENGINE OF THE 1.15 GHZ GRADE
# The released engine's configuration with the grade's units, constraints
# and the outline that the grade's slice sets; the top tree, scan, power
# grid and routing hooks are the released ones.
GRADE_ENGINE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_ENGINE_FLOW)/../../oqe_engine/config.mk
include $(GRADE_ENGINE_FLOW)/../units.mk

export VERILOG_FILES := $(call grade_units,$(VERILOG_FILES)) $(call grade_extras,$(VERILOG_FILES),slice spine)
# Each scan chain comes back to its own ports, whose func budgets leave the
# chain's last flop under 200 ps to reach them.
export OQE_SCAN_LOOPS = 1
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/g1150/oqe_engine.func.sdc
export OQE_SDC = $(PROJECT_ROOT)/constraints/g1150/$(DESIGN_NAME).func.sdc
export OQE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/g1150/$(DESIGN_NAME).shift.sdc

# FLOORPLAN
# Trial outline: the released one, until the grade's slice sets its own.
export DIE_AREA = 0 0 200.556 401.76
export CORE_AREA = 0 2.16 200.556 399.6
export SLICE_WIDTH = 85.266
export MAX_ROUTING_LAYER = M7

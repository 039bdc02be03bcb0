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
# Trial outline: the released one, until the grade's synthesis sizes its own.
export MAX_ROUTING_LAYER = M7

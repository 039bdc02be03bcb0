# FLAT TIMING ACROSS BOTH LEVELS
# The sessions are independent, so 'make -j4 flat-timing' runs them side by
# side at one thread each.
OQE_BUILD ?= $(CURDIR)/build
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
PYTHON ?= python3
FLAT_BUILD ?= $(OQE_BUILD)/flat
# The constraints' folder, the speed grade's own with GRADE=1150
CONSTRAINTS ?= constraints
FLAT_THREADS ?= 1
FLAT_SLICE_FINAL ?= $(OQE_BUILD)/oqe_slice/final
FLAT_ENGINE_FINAL ?= $(OQE_BUILD)/oqe_engine/final
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_FINAL)/6_final.v
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_FINAL)/6_final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_FINAL)/6_final.spef
FLAT_ENGINE_SPEF ?= $(FLAT_ENGINE_FINAL)/6_final.spef

# Clock limits of the specification
FLAT_INSERTION_LIMIT_PS ?= 595
FLAT_SKEW_LIMIT_PS ?= 100

# Sourced after the constraints, to try the checks on a changed design
FLAT_EXTRA_TCL ?=

FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_TIMING_TARGETS := $(addprefix flat-timing-,$(FLAT_SESSIONS))
CLOCK_INSERTION_TARGETS := clock-insertion-SS clock-insertion-FF

.PHONY: flat-timing clock-insertion $(FLAT_TIMING_TARGETS) $(CLOCK_INSERTION_TARGETS)

# $(1) mode, $(2) corner, $(3) output folder, $(4) script, $(5) lines shown.
# The log keeps the whole session, and only the verdict and figures are
# printed.
flat_session = mkdir -p $(FLAT_BUILD)/$(3) && \
  FLOW_HOME=$(FLOW_HOME) FLAT_PROJECT=$(CURDIR) FLAT_CONSTRAINTS=$(CONSTRAINTS) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_BUILD)/$(3) \
  FLAT_ENGINE_NETLIST=$(abspath $(FLAT_ENGINE_NETLIST)) FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) \
  FLAT_ENGINE_SPEF=$(abspath $(FLAT_ENGINE_SPEF)) FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) \
  FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
  FLAT_EXTRA_TCL=$(if $(FLAT_EXTRA_TCL),$(abspath $(FLAT_EXTRA_TCL))) \
  $(STA) -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/$(4) > $(FLAT_BUILD)/$(3).log 2>&1; \
  status=$$?; grep -E '$(5)|^Error' $(FLAT_BUILD)/$(3).log; \
  [ $$status -eq 0 ] || { echo "see $(FLAT_BUILD)/$(3).log"; exit 1; }

flat-timing: $(FLAT_TIMING_TARGETS)

$(FLAT_TIMING_TARGETS): flat-timing-%:
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$*,flat_timing.tcl,^(annotation|check_setup|flat timing|FLAT TIMING))

# Clock arrivals are judged in the functional mode, at both corners.
clock-insertion: $(CLOCK_INSERTION_TARGETS)

$(CLOCK_INSERTION_TARGETS): clock-insertion-%:
	@$(call flat_session,func,$*,clock_$*,clock_insertion.tcl,^(annotation|core_clk|ring_clk|CLOCK INSERTION))

# FLAT SLACK OF EACH CELL
# Setup slack through every cell at SS in each mode (scripts/flat_cell_slack.tcl),
# for the engine's leakage ECO and the check after it.
FLAT_CELL_TARGETS := flat-cells-func_SS flat-cells-shift_SS
.PHONY: flat-cells $(FLAT_CELL_TARGETS)
flat-cells: $(FLAT_CELL_TARGETS)

$(FLAT_CELL_TARGETS): flat-cells-%:
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),cells_$*,flat_cell_slack.tcl,^(annotation|FLAT CELL SLACK))

# SLICE BUDGETS AGAINST THE FLAT TIMING
# Reads the boundary tables of 'make flat-timing' in both modes and fails
# where any placed slice asks more of an interface than the slice's budget
# gives (a later input or an earlier required output than -max, an earlier
# one than -min), at SS and at FF.
.PHONY: flat-budgets
flat-budgets:
	$(PYTHON) $(CURDIR)/scripts/flat_budgets.py $(FLAT_BUILD)

# FLAT TIMING BEFORE DETAILED ROUTING
# 'make flat-export' writes the engine's netlist and placement-estimated SPEF
# from its global-route database; then, for example,
#   make -j6 flat-timing clock-insertion FLAT_BUILD=build/flat_grt \
#     FLAT_ENGINE_NETLIST=build/flat_export/oqe_engine.v FLAT_ENGINE_SPEF=build/flat_export/oqe_engine.spef
FLAT_EXPORT_DB ?= $(OQE_BUILD)/flow/oqe_engine/results/asap7/oqe_engine/base/5_1_grt.odb
FLAT_EXPORT_SDC ?= $(basename $(FLAT_EXPORT_DB)).sdc
FLAT_EXPORT_OUT ?= $(OQE_BUILD)/flat_export
FLAT_SLICE_LIB ?= $(OQE_BUILD)/oqe_slice/views/oqe_slice_SS.lib
OPENROAD ?= openroad

.PHONY: flat-export
flat-export:
	mkdir -p $(FLAT_EXPORT_OUT)
	FLOW_HOME=$(FLOW_HOME) FLAT_EXPORT_DB=$(abspath $(FLAT_EXPORT_DB)) FLAT_EXPORT_SDC=$(abspath $(FLAT_EXPORT_SDC)) \
	  FLAT_EXPORT_OUT=$(abspath $(FLAT_EXPORT_OUT)) FLAT_SLICE_LIB=$(abspath $(FLAT_SLICE_LIB)) \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/scripts/flat_export.tcl > $(FLAT_EXPORT_OUT).log 2>&1 || \
	  { tail -5 $(FLAT_EXPORT_OUT).log; exit 1; }
	tail -1 $(FLAT_EXPORT_OUT).log

# SLACK LOST TO INPUT TRANSITION
# The figures behind the slice's input transition limit (Timing constraints,
# section "Input transition"), from the routed slice alone.
.PHONY: input-transition-probe
input-transition-probe:
	FLOW_HOME=$(FLOW_HOME) PROBE_PROJECT=$(CURDIR) PROBE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) \
	  PROBE_SPEF=$(abspath $(FLAT_SLICE_SPEF)) $(STA) -no_splash -exit $(CURDIR)/scripts/input_transition_probe.tcl \
	  2>&1 | grep -v '^Warning' | tee $(OQE_BUILD)/input_transition_probe.log
	grep -q 'input transition 300 ps' $(OQE_BUILD)/input_transition_probe.log

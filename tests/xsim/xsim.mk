# FOUR-STATE RESET SIMULATION
OQE_BUILD ?= $(CURDIR)/build
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp

# Checkout whose RTL is simulated, so that a changed copy can be run, and
# the design file that lists it
XSIM_ROOT ?= $(CURDIR)
XSIM_BUILD ?= $(OQE_BUILD)/dft/xsim
XSIM_DESIGN ?= designs/oqe_engine.json
XSIM_FILES = $(addprefix $(XSIM_ROOT)/,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XSIM_ROOT)/$(XSIM_DESIGN)))

# Final netlists of each level. The slice's netlist stands in for its RTL
# inside the engine's RTL; the engine's netlist holds the four slices as
# instances of the slice's netlist.
XSIM_SLICE_NETLIST ?= $(OQE_BUILD)/oqe_slice/final/6_final.v
XSIM_ENGINE_NETLIST ?= $(OQE_BUILD)/oqe_engine/final/6_final.v
XSIM_SLICE_FILES = rtl/slice_% rtl/oqe_slice.sv rtl/g1150/slice_% rtl/g1150/oqe_slice.sv
XSIM_SPINE_FILES = $(filter-out $(addprefix $(XSIM_ROOT)/,$(XSIM_SLICE_FILES)),$(XSIM_FILES))

# Each run is a name and its plusargs: both resets at the minimum length of
# the specification, the same with every idle data input unknown, and long
# resets.
XSIM_RUNS := minimum:+core_reset_cycles=4:+ring_reset_cycles=4 \
  unknown_data:+core_reset_cycles=4:+ring_reset_cycles=4:+idle_data=x \
  long:+core_reset_cycles=64:+ring_reset_cycles=16

.PHONY: xsim xsim-slice-final xsim-engine-final

# $(1) build folder, $(2) design files. Icarus cannot run the RTL's
# concurrent assertions, so -gsupported-assertions leaves them out. The
# sign-off testbench runs them on Verilator.
define xsim_run
	mkdir -p $(1)
	rm -f $(1)/xsim.vvp $(1)/*.log
	$(IVERILOG) -g2012 -gsupported-assertions -s xsim_tb -o $(1)/xsim.vvp \
	  $(CURDIR)/tests/models/ICGx1_ASAP7_75t_R.sv $(XSIM_ROOT)/rtl/models/fakeram7_64x256.sv \
	  $(2) $(CURDIR)/tests/xsim/xsim_tb.sv > $(1)/iverilog.log 2>&1 || \
	  { grep -h ': error:' $(1)/iverilog.log | sort | uniq -c; echo 'XSIM FAIL'; exit 1; }
	@failed=0; \
	for run in $(XSIM_RUNS); do \
	  name=$${run%%:*}; \
	  $(VVP) -n $(1)/xsim.vvp $$(echo $${run#*:} | tr ':' ' ') > $(1)/$$name.log 2>&1; \
	  result=$$(grep -h '^XSIM' $(1)/$$name.log || echo 'no result'); \
	  grep -h -e '^xsim: resets' -e '^xsim: .*FAIL$$' $(1)/$$name.log | sed "s/^/$$name: /"; \
	  echo "$$name: $$result"; \
	  [ "$$result" = 'XSIM PASS' ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo 'XSIM PASS'; else echo 'XSIM FAIL'; exit 1; fi
endef

xsim:
	$(call xsim_run,$(XSIM_BUILD),$(XSIM_FILES))

# Netlist runs take the cell models of the scan flush, and the clock gates
# that Yosys cannot write come from tests/models and tests/scan.
XSIM_CELL_MODELS = $(SCAN_BUILD)/asap7_cells.v $(SCAN_TESTS)/icg_models.sv

xsim-slice-final: $(SCAN_BUILD)/asap7_cells.v $(FINAL_AFTER)
	test -f $(XSIM_SLICE_NETLIST) || { echo "xsim: no netlist $(XSIM_SLICE_NETLIST)"; echo 'XSIM FAIL'; exit 1; }
	$(call xsim_run,$(XSIM_BUILD)/slice_final,$(XSIM_CELL_MODELS) $(XSIM_SPINE_FILES) $(XSIM_SLICE_NETLIST))

xsim-engine-final: $(SCAN_BUILD)/asap7_cells.v $(FINAL_AFTER)
	test -f $(XSIM_SLICE_NETLIST) || { echo "xsim: no netlist $(XSIM_SLICE_NETLIST)"; echo 'XSIM FAIL'; exit 1; }
	test -f $(XSIM_ENGINE_NETLIST) || { echo "xsim: no netlist $(XSIM_ENGINE_NETLIST)"; echo 'XSIM FAIL'; exit 1; }
	$(call xsim_run,$(XSIM_BUILD)/engine_final,$(XSIM_CELL_MODELS) $(filter %/oqe_pkg.sv,$(XSIM_FILES)) \
	  $(XSIM_SLICE_NETLIST) $(XSIM_ENGINE_NETLIST))

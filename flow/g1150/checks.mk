# TESTS OF THE 1.15 GHZ GRADE
# The released CI list on the grade's design files, configurations and
# build folder. The footprint test belongs to the released leakage ECO and
# stays out. The longest parts come first, so that 'make -j' starts them
# first.
TEST_TARGETS ?= slice-ports-1150 engine-bench early slice-bench xsim model-test grade-designs-check grade-lockstep

# Four-state simulation of the grade's RTL
XSIM_DESIGN := designs/oqe_engine_1150.json

# DESIGN FILES
.PHONY: grade-designs grade-designs-check
grade-designs:
	$(PYTHON) scripts/grade_design.py

grade-designs-check:
	$(PYTHON) scripts/grade_design.py --check

# SLICE PORT CHECKER
# The locked checker reads the released design file and takes another RTL
# folder with --rtl, so it runs on a copy of rtl/ with the grade's units in
# place. Its bench keeps the core period of that file, 943 ps. The checker's
# rules count core cycles, so the period does not change its verdict, but it
# does move the asynchronous ring clock's phase, which the grade's own bench
# covers at 869 ps in engine-bench.
GRADE_RTL_TREE = $(SLICE_PORTS_BUILD)/rtl

.PHONY: slice-ports-1150
slice-ports-1150:
	$(PYTHON) scripts/grade_rtl_tree.py $(GRADE_RTL_TREE)
	$(PYTHON) tb/slice_ports.py $(SLICE_PORTS_BUILD) --threads $(SLICE_PORTS_CORES) --rtl $(GRADE_RTL_TREE)

# REPROJECTION IN LOCKSTEP
# The grade's slice_reproject against the released one, side by side on the
# same random passes, back pressure and resets: every output must agree in
# every cycle. The grade's copy is renamed so that both elaborate.
LOCKSTEP_BUILD = $(OQE_BUILD)/lockstep
LOCKSTEP_SEEDS = 1 2 3 4 5 6 7 8

.PHONY: grade-lockstep
grade-lockstep:
	mkdir -p $(LOCKSTEP_BUILD)
	sed 's/^module slice_reproject$$/module slice_reproject_grade/' rtl/g1150/slice_reproject.sv > $(LOCKSTEP_BUILD)/grade.sv
	grep -q '^module slice_reproject_grade$$' $(LOCKSTEP_BUILD)/grade.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module lockstep_tb \
	  --Mdir $(LOCKSTEP_BUILD)/obj -o sim rtl/oqe_pkg.sv tests/models/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv \
	  rtl/slice_reproject.sv $(LOCKSTEP_BUILD)/grade.sv tests/lockstep/lockstep_tb.sv > $(LOCKSTEP_BUILD)/build.log 2>&1 || \
	  { tail -20 $(LOCKSTEP_BUILD)/build.log; echo 'LOCKSTEP FAIL'; exit 1; }
	for seed in $(LOCKSTEP_SEEDS); do \
	  $(LOCKSTEP_BUILD)/obj/sim +seed=$$seed > $(LOCKSTEP_BUILD)/seed_$$seed.log 2>&1; \
	  grep -h '^lockstep\|^MISMATCH' $(LOCKSTEP_BUILD)/seed_$$seed.log; \
	  grep -q '^LOCKSTEP PASS' $(LOCKSTEP_BUILD)/seed_$$seed.log || { echo 'LOCKSTEP FAIL'; exit 1; }; \
	done
	echo 'LOCKSTEP PASS'

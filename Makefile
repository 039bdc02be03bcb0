# SPEED GRADE
# GRADE=1150 selects the 1.15 GHz grade (flow/g1150/grade.mk): its own design
# files, constraints, flow and sign-off configurations and build folder.
# Without it every target builds the 1.06 GHz releases as before.
GRADE ?=
ifeq ($(GRADE),1150)
include flow/g1150/grade.mk
else ifneq ($(GRADE),)
$(error GRADE is 1150 or empty, not $(GRADE))
endif
FLOW_CONFIGS ?= flow
CONSTRAINTS ?= constraints
SLICE_TOML ?= signoff/oqe_slice.toml
ENGINE_TOML ?= signoff/oqe_engine.toml
SLICE_POWER_TOML ?= signoff/oqe_slice.power.toml
ENGINE_POWER_TOML ?= signoff/oqe_engine.power.toml

FLOW_HOME ?= /opt/orfs/flow
OQE_BUILD ?= $(CURDIR)/build
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

# Pinned so that two runs of one checkout give the same database.
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so it goes on the flow's command
# line. DFFHQx4 has no scan twin; the other names are the platform's own.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_SDC ?= $(CURDIR)/constraints/oqe_slice.func.sdc
ENGINE_SDC ?= $(CURDIR)/constraints/oqe_engine.func.sdc

SLICE_WORK := $(OQE_BUILD)/flow/oqe_slice
ENGINE_WORK := $(OQE_BUILD)/flow/oqe_engine
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/oqe_slice/base
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/oqe_engine/base

# One flow run for each level, each in its own folder. The flow reads its
# copy of the SDC from the results folder, so the files that the SDC sources
# beside itself are copied there too.
orfs = mkdir -p $(1)/results/asap7/$(2)/base && cp -p $(CURDIR)/$(CONSTRAINTS)/*.sdc $(1)/results/asap7/$(2)/base/ && \
  $(MAKE) -j1 --no-print-directory -C $(1) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIGS)/$(2)/config.mk WORK_HOME=$(1) NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)' SDC_FILE=$(3)
SLICE_FLOW = $(call orfs,$(SLICE_WORK),oqe_slice,$(SLICE_SDC))
# Set before any rule takes ENGINE_FLOW: the routed ECO's rules expand it
# when they are defined, and an empty SLICE_VIEWS left the slice untimed.
SLICE_VIEWS := $(OQE_BUILD)/oqe_slice/views
ENGINE_FLOW = $(call orfs,$(ENGINE_WORK),oqe_engine,$(ENGINE_SDC)) SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: all slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final \
  slice-abstract slice-check engine-netlist engine-synth engine-floorplan engine-place engine-cts \
  engine-grt engine-route engine-eco engine-final engine-power-sources engine-check \
  timing ci-flow early slice-early engine-early test slice-bench engine-bench model-test pictures \
  flow-checks

all: engine-final

# SLICE
slice-synth:
	$(SLICE_FLOW) synth
	$(OPENROAD) -python -exit scripts/cell_count.py $(SLICE_RESULTS)/1_synth.odb

slice-floorplan:
	$(SLICE_FLOW) floorplan

slice-place:
	$(SLICE_FLOW) place

# A view is copied only when its content changed, so that a rerun of this
# target does not make the engine's flow start again.
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# Clock tree, routing and GDS. Each stage keeps its database, so a change
# restarts from the stage that it touches.
slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-grt: slice-cts
	$(SLICE_FLOW) grt

slice-route: slice-grt
	$(SLICE_FLOW) route

# What the routed database still misses at sign-off is repaired on it by a
# scripted ECO in three rounds after each route: the first judges the
# untouched nets on their global routes, the second on their extracted
# parasitics, with the port budgets measured again on them, and the third
# does the same on the second's wires and puts delay cells where the hold
# repair leaves an endpoint; a round that changes nothing routes nothing.
# The flow's last stages then start from the repaired database.
define ECO_EXTRACTED
	$(2) run RUN_SCRIPT=$(CURDIR)/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract \
	  ECO_FROM=$(3).odb ECO_TO=$(4)
	$(2) run RUN_SCRIPT=$(CURDIR)/scripts/eco_budgets.tcl RUN_LOG_NAME_STEM=$(4)_budgets \
	  ECO_FROM=$(3).odb ECO_TO=$(4)
	$(2) run RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=$(4) \
	  ECO_FROM=$(3).odb ECO_TO=$(4) ECO_PARASITICS=extracted $(5)
endef
define ROUTED_ECO
$(1)/5_4_eco.odb: $(1)/5_2_route.odb scripts/eco.tcl scripts/read_extracted.tcl
	$(2) run RUN_SCRIPT=$(CURDIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_FROM=5_3_fillcell.odb ECO_TO=5_4_eco ECO_PARASITICS=global_route
$(1)/5_5_eco.odb: $(1)/5_4_eco.odb scripts/eco_extract.tcl scripts/eco_budgets.tcl scripts/read_extracted.tcl
$(call ECO_EXTRACTED,$(1),$(2),5_4_eco,5_5_eco)
$(1)/5_6_eco.odb: $(1)/5_5_eco.odb scripts/eco_delay_cells.tcl
$(call ECO_EXTRACTED,$(1),$(2),5_5_eco,5_6_eco,ECO_DELAY_CELLS=1)
	cp $(1)/5_6_eco.odb $(1)/5_route.odb
	cp $(1)/5_6_eco.sdc $(1)/5_route.sdc
endef
$(eval $(call ROUTED_ECO,$(SLICE_RESULTS),$(SLICE_FLOW)))
$(eval $(call ROUTED_ECO,$(ENGINE_RESULTS),$(ENGINE_FLOW)))

slice-eco: slice-route
	$(MAKE) --no-print-directory $(SLICE_RESULTS)/5_6_eco.odb

# The files that signoff and the engine read are copied out of the flow's
# folder, each only when its content changed.
SLICE_FINAL := $(OQE_BUILD)/oqe_slice/final
FINAL_FILES := 1_2_yosys.v 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc
slice-final: slice-eco
	$(SLICE_FLOW) finish
	mkdir -p $(SLICE_FINAL)
	for file in $(FINAL_FILES); do $(call copy_changed,$(SLICE_RESULTS)/$$file,$(SLICE_FINAL)/$$file) || exit 1; done

# The top reads the routed slice. Each corner's view is written in a session
# of its own, so the fast view keeps fast arcs.
slice-abstract: slice-final
	$(MAKE) --no-print-directory $(SLICE_RESULTS)/abstract.done
	mkdir -p $(SLICE_VIEWS)
	$(call copy_changed,$(SLICE_RESULTS)/oqe_slice.lef,$(SLICE_VIEWS)/oqe_slice.lef)
	$(call copy_changed,$(SLICE_RESULTS)/oqe_slice_slow.lib,$(SLICE_VIEWS)/oqe_slice_SS.lib)
	$(call copy_changed,$(SLICE_RESULTS)/oqe_slice_typical.lib,$(SLICE_VIEWS)/oqe_slice_TT.lib)
	$(call copy_changed,$(SLICE_RESULTS)/oqe_slice_fast.lib,$(SLICE_VIEWS)/oqe_slice_FF.lib)
	$(call copy_changed,$(SLICE_RESULTS)/6_final.gds,$(SLICE_VIEWS)/oqe_slice.gds)

$(SLICE_RESULTS)/abstract.done: $(SLICE_RESULTS)/6_final.odb scripts/write_abstract.tcl
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	done
	touch $@

slice-check: slice-place
	$(OPENROAD) -python -exit scripts/check_floorplan.py oqe_slice \
	  $(SLICE_RESULTS)/3_place.odb $(FLOW_CONFIGS)/oqe_slice/config.mk
	$(OPENROAD) -python -exit scripts/cell_count.py $(SLICE_RESULTS)/3_place.odb

# ENGINE
# The netlist alone needs no slice views, so CI can check its constraints.
engine-netlist:
	$(ENGINE_FLOW) $(ENGINE_RESULTS)/1_2_yosys.v

# The engine waits for the routed slice's views. ENGINE_AFTER= starts it on
# the views already in the build, while the slice is still in the flow.
ENGINE_AFTER ?= slice-abstract
engine-synth: $(ENGINE_AFTER)
	$(MAKE) --no-print-directory engine-views
	$(ENGINE_FLOW) synth
	$(OPENROAD) -python -exit scripts/cell_count.py $(ENGINE_RESULTS)/1_synth.odb

# VIEWS OF THE SLICE
# The engine keeps the checksums of the slice views and netlist that it was
# built against. When their content differs, whatever the files' dates say,
# the engine's flow starts again from synthesis, which reads the slice's
# timing views; engine-views-check fails before sign-off and flat timing if
# the engine was built against others. The GDS is left out: each merge
# writes a new date into it, and the engine reads it only in its final
# merge.
SLICE_VIEW_FILES := $(SLICE_VIEWS)/oqe_slice.lef $(SLICE_VIEWS)/oqe_slice_SS.lib $(SLICE_VIEWS)/oqe_slice_TT.lib \
  $(SLICE_VIEWS)/oqe_slice_FF.lib $(SLICE_FINAL)/6_final.v $(SLICE_FINAL)/6_final.spef
ENGINE_VIEWS_SUM := $(ENGINE_RESULTS)/slice_views.sha256
view_sums = sha256sum $(SLICE_VIEW_FILES) | sed 's| .*/| |'

.PHONY: engine-views engine-views-check
engine-views:
	$(view_sums) > $(OQE_BUILD)/slice_views.sha256.new
	if [ -f $(ENGINE_VIEWS_SUM) ] && ! cmp -s $(OQE_BUILD)/slice_views.sha256.new $(ENGINE_VIEWS_SUM); then \
	  echo "engine-views: the slice's views changed, the engine starts again from synthesis"; \
	  diff $(ENGINE_VIEWS_SUM) $(OQE_BUILD)/slice_views.sha256.new || true; \
	  rm -rf $(ENGINE_WORK)/results $(ENGINE_WORK)/logs $(ENGINE_WORK)/reports $(ENGINE_WORK)/objects; \
	fi
	mkdir -p $(ENGINE_RESULTS)
	mv $(OQE_BUILD)/slice_views.sha256.new $(ENGINE_VIEWS_SUM)

engine-views-check:
	test -f $(ENGINE_VIEWS_SUM) || { echo "engine-views-check: no checksums in $(ENGINE_RESULTS)"; exit 1; }
	$(view_sums) | cmp -s - $(ENGINE_VIEWS_SUM) || \
	  { echo "engine-views-check: the engine was built against other slice views"; exit 1; }
	echo "engine-views-check: engine built against the slice views in $(SLICE_VIEWS)"

engine-floorplan: engine-synth
	$(ENGINE_FLOW) floorplan

engine-place: engine-floorplan
	$(ENGINE_FLOW) place

# The slice's supply is fed only where the engine's via stacks land on it,
# the engine's at its M9 feed points. Both files are committed.
engine-power-sources: engine-floorplan
	$(OPENROAD) -python -exit scripts/power_sources.py $(ENGINE_RESULTS)/2_floorplan.odb \
	  $(SLICE_POWER_TOML)
	$(OPENROAD) -python -exit scripts/engine_power_sources.py $(ENGINE_RESULTS)/2_floorplan.odb \
	  $(ENGINE_POWER_TOML)

engine-cts: engine-place
	$(ENGINE_FLOW) cts

engine-grt: engine-cts
	$(ENGINE_FLOW) grt

engine-route: engine-grt
	$(ENGINE_FLOW) route

engine-eco: engine-route
	$(MAKE) --no-print-directory $(ENGINE_RESULTS)/5_6_eco.odb

ENGINE_FINAL := $(OQE_BUILD)/oqe_engine/final
engine-final: engine-eco
	$(ENGINE_FLOW) finish
	mkdir -p $(ENGINE_FINAL)
	for file in $(FINAL_FILES); do $(call copy_changed,$(ENGINE_RESULTS)/$$file,$(ENGINE_FINAL)/$$file) || exit 1; done

# SCAN PORT ECO
# Starts from the engine's final database and brings the scan runs between
# the engine's ports and the slices' scan pins within the slice's budgets
# (scripts/scan_eco.tcl), in a flow variant of its own. The flow's
# final report then extracts the result and the merge writes its GDS.
ECO_VARIANT := scan_eco
ENGINE_ECO_RESULTS := $(ENGINE_WORK)/results/asap7/oqe_engine/$(ECO_VARIANT)
ENGINE_ECO_FINAL := $(OQE_BUILD)/oqe_engine_eco/final
ENGINE_ECO_FLOW = $(ENGINE_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_START_FILES := 6_final.odb 6_final.sdc 6_final.spef

.PHONY: engine-scan-eco
engine-scan-eco: engine-final
	$(MAKE) --no-print-directory $(ENGINE_ECO_RESULTS)/6_final.gds
	mkdir -p $(ENGINE_ECO_FINAL)
	$(call copy_changed,$(ENGINE_FINAL)/1_2_yosys.v,$(ENGINE_ECO_FINAL)/1_2_yosys.v)
	for file in $(filter-out 1_2_yosys.v,$(FINAL_FILES)) scan_eco_cells.txt scan_eco_moved.txt; do \
	  $(call copy_changed,$(ENGINE_ECO_RESULTS)/$$file,$(ENGINE_ECO_FINAL)/$$file) || exit 1; \
	done

$(ENGINE_ECO_RESULTS)/6_final.gds: $(addprefix $(ENGINE_RESULTS)/,$(ECO_START_FILES)) scripts/scan_eco.tcl \
  scripts/read_extracted.tcl
	rm -rf $(ENGINE_ECO_RESULTS)
	mkdir -p $(ENGINE_ECO_RESULTS)
	for file in $(ECO_START_FILES); do cp $(ENGINE_RESULTS)/$$file $(ENGINE_ECO_RESULTS)/start$${file#6_final} || exit 1; done
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO_RESULTS)/6_final.sdc
	$(ENGINE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/scan_eco.tcl RUN_LOG_NAME_STEM=6_0_scan_eco
	$(ENGINE_ECO_FLOW) do-6_report do-gds

# LEAKAGE RECOVERY
# Starts from the final slice and the scan port ECO's engine, and swaps
# data-path cells to a higher threshold voltage of the same footprint where the timing does not need the fast cell
# (scripts/vt_swap.tcl), each level in a flow variant of its own. No cell
# moves and no wire changes; the flow's final report extracts the result
# and the merge writes its GDS. The swapped slice's views go to a folder of
# their own, so that the unswapped engine keeps its slice views and is not
# started again; the engine's ECO and everything after it read the new
# ones.
LKG_VARIANT := leakage
LKG_START_FILES := 6_final.odb 6_final.sdc 6_final.spef
SLICE_LKG_RESULTS := $(SLICE_WORK)/results/asap7/oqe_slice/$(LKG_VARIANT)
ENGINE_LKG_RESULTS := $(ENGINE_WORK)/results/asap7/oqe_engine/$(LKG_VARIANT)
SLICE_LKG_FINAL := $(OQE_BUILD)/oqe_slice_lkg/final
SLICE_LKG_VIEWS := $(OQE_BUILD)/oqe_slice_lkg/views
ENGINE_LKG_FINAL := $(OQE_BUILD)/oqe_engine_lkg/final
SLICE_LKG_FLOW = $(SLICE_FLOW) FLOW_VARIANT=$(LKG_VARIANT)
ENGINE_LKG_FLOW = $(call orfs,$(ENGINE_WORK),oqe_engine,$(ENGINE_SDC)) SLICE_VIEWS=$(SLICE_LKG_VIEWS) \
  FLOW_VARIANT=$(LKG_VARIANT) VT_SWAP_PRUNE_GUARD=0.5
VT_SWAP_SCRIPTS := scripts/vt_swap.tcl scripts/vt_footprint.tcl scripts/read_extracted.tcl \
  constraints/oqe_common.sdc

# One session for each step, mode and corner: setup is judged at SS (slow),
# hold at FF (fast). $(1) flow, $(2) design, $(3) and $(4) the functional
# and shift sessions' own variables at SS.
vt_session = $(1) run RUN_SCRIPT=$(CURDIR)/scripts/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt_$(3)_$(4)_$(5) \
  VT_SWAP_STEP=$(3) VT_SWAP_MODE=$(4) CORNERS=$(5) VT_SWAP_SDC=$(2).$(4).sdc
# The first prune judges the swaps again in the mode that chose them, on a
# timing graph built anew rather than updated after each swap.
define VT_SWAP
	$(call vt_session,$(1),$(2),swap,func,slow) VT_SWAP_OUT=vt_swaps_1.tsv $(3)
	$(call vt_session,$(1),$(2),prune,func,slow) VT_SWAP_IN=vt_swaps_1.tsv VT_SWAP_OUT=vt_swaps_2.tsv $(3)
	$(call vt_session,$(1),$(2),prune,shift,slow) VT_SWAP_IN=vt_swaps_2.tsv VT_SWAP_OUT=vt_swaps_3.tsv $(4)
	$(call vt_session,$(1),$(2),prune,func,fast) VT_SWAP_IN=vt_swaps_3.tsv VT_SWAP_OUT=vt_swaps_4.tsv
	$(call vt_session,$(1),$(2),prune,shift,fast) VT_SWAP_IN=vt_swaps_4.tsv VT_SWAP_OUT=vt_swaps.tsv
	$(call vt_session,$(1),$(2),check,func,slow) VT_SWAP_IN=vt_swaps.tsv $(3)
	$(call vt_session,$(1),$(2),check,shift,slow) VT_SWAP_IN=vt_swaps.tsv $(4)
	$(call vt_session,$(1),$(2),check,shift,fast) VT_SWAP_IN=vt_swaps.tsv
	$(call vt_session,$(1),$(2),check,func,fast) VT_SWAP_IN=vt_swaps.tsv VT_SWAP_WRITE=1
	$(1) do-6_report do-gds
endef

# $(1) results of the level's unswapped database, $(2) this variant's
vt_swap_start = rm -rf $(2) && mkdir -p $(2) && \
  for file in $(LKG_START_FILES); do cp $(1)/$$file $(2)/start$${file\#6_final} || exit 1; done && \
  cp $(1)/6_final.sdc $(2)/6_final.sdc && cp $(CURDIR)/constraints/*.sdc $(2)/

.PHONY: slice-leakage slice-leakage-abstract engine-leakage engine-leakage-views-check
# SLICE_LKG_AFTER= and ENGINE_LKG_AFTER= start the ECOs on the unswapped
# databases already in the build.
SLICE_LKG_AFTER ?= slice-final
ENGINE_LKG_AFTER ?= engine-scan-eco slice-leakage-abstract
slice-leakage: $(SLICE_LKG_AFTER)
	$(MAKE) --no-print-directory $(SLICE_LKG_RESULTS)/6_final.gds
	mkdir -p $(SLICE_LKG_FINAL)
	$(call copy_changed,$(SLICE_FINAL)/1_2_yosys.v,$(SLICE_LKG_FINAL)/1_2_yosys.v)
	for file in $(filter-out 1_2_yosys.v,$(FINAL_FILES)) vt_swaps.tsv vt_cells.tsv; do \
	  $(call copy_changed,$(SLICE_LKG_RESULTS)/$$file,$(SLICE_LKG_FINAL)/$$file) || exit 1; \
	done

$(SLICE_LKG_RESULTS)/6_final.gds: $(addprefix $(SLICE_RESULTS)/,$(LKG_START_FILES)) $(VT_SWAP_SCRIPTS) \
  constraints/oqe_slice.func.sdc constraints/oqe_slice.shift.sdc
	$(call vt_swap_start,$(SLICE_RESULTS),$(SLICE_LKG_RESULTS))
	$(call VT_SWAP,$(SLICE_LKG_FLOW),oqe_slice)

# The swapped slice's views, written as the unswapped ones are, one corner a
# session. The LEF is written again too: it holds the outline, pins and
# blockages, which the swap leaves as they are.
slice-leakage-abstract: slice-leakage
	$(MAKE) --no-print-directory $(SLICE_LKG_RESULTS)/abstract.done
	mkdir -p $(SLICE_LKG_VIEWS)
	$(call copy_changed,$(SLICE_LKG_RESULTS)/oqe_slice.lef,$(SLICE_LKG_VIEWS)/oqe_slice.lef)
	$(call copy_changed,$(SLICE_LKG_RESULTS)/oqe_slice_slow.lib,$(SLICE_LKG_VIEWS)/oqe_slice_SS.lib)
	$(call copy_changed,$(SLICE_LKG_RESULTS)/oqe_slice_typical.lib,$(SLICE_LKG_VIEWS)/oqe_slice_TT.lib)
	$(call copy_changed,$(SLICE_LKG_RESULTS)/oqe_slice_fast.lib,$(SLICE_LKG_VIEWS)/oqe_slice_FF.lib)
	$(call copy_changed,$(SLICE_LKG_RESULTS)/6_final.gds,$(SLICE_LKG_VIEWS)/oqe_slice.gds)

$(SLICE_LKG_RESULTS)/abstract.done: $(SLICE_LKG_RESULTS)/6_final.gds scripts/write_abstract.tcl
	for corner in slow typical fast; do \
	  $(SLICE_LKG_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	done
	touch $@

# Flat timing's slack of each cell on the swapped slice and the scan port
# ECO's engine, which the engine's swaps are held to.
LKG_FLAT_START := $(OQE_BUILD)/flat_leakage_start
LKG_FLAT_TABLES := $(LKG_FLAT_START)/cells_func_SS/cell_slack.tsv $(LKG_FLAT_START)/cells_shift_SS/cell_slack.tsv
$(LKG_FLAT_START)/cells_%/cell_slack.tsv: $(SLICE_LKG_FINAL)/6_final.v $(SLICE_LKG_FINAL)/6_final.spef \
  $(ENGINE_ECO_FINAL)/6_final.v $(ENGINE_ECO_FINAL)/6_final.spef scripts/flat_cell_slack.tcl scripts/flat_load.tcl
	$(MAKE) --no-print-directory flat-cells-$* FLAT_BUILD=$(LKG_FLAT_START) FLAT_SLICE_FINAL=$(SLICE_LKG_FINAL) \
	  FLAT_ENGINE_FINAL=$(ENGINE_ECO_FINAL)

# The engine keeps the checksums of the slice views that it was swapped
# against, as the unswapped engine does.
SLICE_LKG_VIEW_FILES := $(SLICE_LKG_VIEWS)/oqe_slice.lef $(SLICE_LKG_VIEWS)/oqe_slice_SS.lib \
  $(SLICE_LKG_VIEWS)/oqe_slice_TT.lib $(SLICE_LKG_VIEWS)/oqe_slice_FF.lib $(SLICE_LKG_FINAL)/6_final.v \
  $(SLICE_LKG_FINAL)/6_final.spef
lkg_view_sums = sha256sum $(SLICE_LKG_VIEW_FILES) | sed 's| .*/| |'
engine-leakage: $(ENGINE_LKG_AFTER)
	$(MAKE) --no-print-directory $(ENGINE_LKG_RESULTS)/6_final.gds
	mkdir -p $(ENGINE_LKG_FINAL)
	$(call copy_changed,$(ENGINE_FINAL)/1_2_yosys.v,$(ENGINE_LKG_FINAL)/1_2_yosys.v)
	for file in $(filter-out 1_2_yosys.v,$(FINAL_FILES)) vt_swaps.tsv vt_cells.tsv slice_views.sha256; do \
	  $(call copy_changed,$(ENGINE_LKG_RESULTS)/$$file,$(ENGINE_LKG_FINAL)/$$file) || exit 1; \
	done

$(ENGINE_LKG_RESULTS)/6_final.gds: $(addprefix $(ENGINE_ECO_RESULTS)/,$(LKG_START_FILES)) $(VT_SWAP_SCRIPTS) \
  constraints/oqe_engine.func.sdc constraints/oqe_engine.shift.sdc $(SLICE_LKG_VIEW_FILES) \
  $(SLICE_LKG_VIEWS)/oqe_slice.gds $(LKG_FLAT_TABLES)
	$(call vt_swap_start,$(ENGINE_ECO_RESULTS),$(ENGINE_LKG_RESULTS))
	$(lkg_view_sums) > $(ENGINE_LKG_RESULTS)/slice_views.sha256
	$(call VT_SWAP,$(ENGINE_LKG_FLOW),oqe_engine,VT_SWAP_FLAT=$(word 1,$(LKG_FLAT_TABLES)),VT_SWAP_FLAT=$(word 2,$(LKG_FLAT_TABLES)))

engine-leakage-views-check:
	test -f $(ENGINE_LKG_FINAL)/slice_views.sha256 || { echo "engine-leakage-views-check: no checksums in $(ENGINE_LKG_FINAL)"; exit 1; }
	$(lkg_view_sums) | cmp -s - $(ENGINE_LKG_FINAL)/slice_views.sha256 || \
	  { echo "engine-leakage-views-check: the engine's ECO read other slice views"; exit 1; }
	echo "engine-leakage-views-check: engine's ECO run against the slice views in $(SLICE_LKG_VIEWS)"

engine-check: engine-place
	$(OPENROAD) -python -exit scripts/check_floorplan.py oqe_engine \
	  $(ENGINE_RESULTS)/3_place.odb $(FLOW_CONFIGS)/oqe_engine/config.mk

# PLACED TIMING
timing: slice-place engine-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing
	$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# FLAT TIMING ON PLACEMENT
# Both placed levels, each exported with placement parasitics, timed flat
# with ideal clocks at SS in both modes.
FLAT_PLACED_BUILD ?= $(OQE_BUILD)/flat_placed
flat_placed_export = $(MAKE) --no-print-directory flat-export FLAT_EXPORT_DB=$(1) FLAT_EXPORT_SDC=$(basename $(1)).sdc \
  FLAT_EXPORT_OUT=$(FLAT_PLACED_BUILD)/export_$(2) FLAT_SLICE_LIB=$(SLICE_VIEWS)/oqe_slice_SS.lib
.PHONY: flat-placed
flat-placed: slice-place engine-place
	$(call flat_placed_export,$(SLICE_RESULTS)/3_place.odb,slice)
	$(call flat_placed_export,$(ENGINE_RESULTS)/3_place.odb,engine)
	$(MAKE) --no-print-directory -k -j2 flat-timing-func_SS flat-timing-shift_SS FLAT_BUILD=$(FLAT_PLACED_BUILD) \
	  FLAT_SLICE_NETLIST=$(FLAT_PLACED_BUILD)/export_slice/oqe_slice.v \
	  FLAT_SLICE_SPEF=$(FLAT_PLACED_BUILD)/export_slice/oqe_slice.spef \
	  FLAT_ENGINE_NETLIST=$(FLAT_PLACED_BUILD)/export_engine/oqe_engine.v \
	  FLAT_ENGINE_SPEF=$(FLAT_PLACED_BUILD)/export_engine/oqe_engine.spef FLAT_EXTRA_TCL=scripts/ideal_clocks.tcl

# PICTURES
# OpenROAD's GUI has no image writer here, so KLayout draws each placed level
# from a DEF of it. The engine's slices are drawn from the slice's own DEF.
KLAYOUT ?= klayout
PICTURES := $(OQE_BUILD)/pictures
SLICE_PLACED ?= $(SLICE_RESULTS)/3_place.odb
ENGINE_PLACED ?= $(ENGINE_RESULTS)/3_place.odb
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram7_64x256.lef
write_def = mkdir -p $(PICTURES) && printf 'read_db %s\nwrite_def %s\n' $(1) $(2) > $(2).tcl && \
  $(OPENROAD) -no_splash -exit $(2).tcl

pictures: $(PICTURES)/oqe_slice_placed.png $(PICTURES)/oqe_engine_placed.png

$(PICTURES)/oqe_slice_placed.def: $(SLICE_PLACED)
	$(call write_def,$<,$@)

$(PICTURES)/oqe_engine_placed.def: $(ENGINE_PLACED)
	$(call write_def,$<,$@)

$(PICTURES)/oqe_slice_placed.png: $(PICTURES)/oqe_slice_placed.def scripts/layout_picture.py
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@ \
	  -rd 'lefs=$(PICTURE_LEFS)' -rd size=200x450 -rd 'straps=M5 M6'

$(PICTURES)/oqe_engine_placed.png: $(PICTURES)/oqe_engine_placed.def $(PICTURES)/oqe_slice_placed.def \
  $(SLICE_VIEWS)/oqe_slice.lef scripts/layout_picture.py
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@ \
	  -rd 'lefs=$(PICTURE_LEFS) $(SLICE_VIEWS)/oqe_slice.lef' -rd blocks=$(PICTURES)/oqe_slice_placed.def \
	  -rd size=400x800 -rd 'straps=M8 M9'

# CI
# The slice through global placement, then the flow's own checks on it.
# flow-checks runs the checks alone on the database already in the build.
define FLOW_CHECKS
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks \
	  CHECK_DB=3_3_place_gp.odb CHECK_LEGAL_DB=3_3_place_gp_legal.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py oqe_slice \
	  $(SLICE_RESULTS)/3_3_place_gp_legal.odb $(FLOW_CONFIGS)/oqe_slice/config.mk
endef

ci-flow:
	$(SLICE_FLOW) 3_3_place_gp
	$(FLOW_CHECKS)

flow-checks:
	$(FLOW_CHECKS)

early: slice-early engine-early

slice-early: ci-flow
	$(SIGNOFF) run $(SLICE_TOML) --early $(SLICE_RESULTS)/3_3_place_gp.odb

engine-early: engine-netlist
	$(SIGNOFF) run $(ENGINE_TOML) --early $(ENGINE_RESULTS)/1_2_yosys.v

# Each part is a target of its own, so 'make -k test' reports all of them,
# and 'make -j' runs the benches beside the flow. The engine's run also draws
# the mutants, over every module of both levels.
BENCH_CORES ?= 4
MUTANT_CORES ?= 6

TEST_TARGETS ?= slice-bench engine-bench model-test early xsim slice-ports vt-footprint-test
test: $(TEST_TARGETS)

# The leakage ECO's footprint comparison against pairs whose answer is known
.PHONY: vt-footprint-test
vt-footprint-test:
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -exit tests/vt_footprint/selftest.tcl

slice-bench:
	$(SIGNOFF) run $(SLICE_TOML) --only lock,design,bench,coverage -j $(BENCH_CORES)

engine-bench:
	$(SIGNOFF) run $(ENGINE_TOML) --only lock,design,bench,coverage,mutants -j $(MUTANT_CORES)

model-test:
	$(PYTHON) -m pytest -q model

# OWN CHECKS
# Scan shift simulation, four-state reset simulation, flat timing with clock
# insertion, and the layout checks that signoff does not make. Those that
# read the final databases wait for both levels' final stages, so that 'make
# -j signoff' starts them only once the databases exist; FINAL_AFTER= runs
# them on the databases already in the build.
# The checks read the release's databases, both leakage ECOs' levels.
# RELEASE=1.1 points them at the databases before the leakage ECOs (the
# scan port ECO's engine), as release 1.1 was built, and RELEASE=1.0 at
# those before the scan port ECO, each with its own folders for the flat
# timing, scan and hand-off results.
RELEASE ?= 1.2
ifeq ($(RELEASE),1.2)
SLICE_CHECKED ?= $(SLICE_LKG_FINAL)
SLICE_VIEWS_CHECKED ?= $(SLICE_LKG_VIEWS)
ENGINE_CHECKED ?= $(ENGINE_LKG_FINAL)
FINAL_AFTER ?= slice-leakage-abstract engine-leakage
VIEWS_CHECK ?= engine-leakage-views-check
VT_FLAT_CHECK ?= 1
RELEASE_TOML_SLICE ?= signoff/oqe_slice_lkg.toml
RELEASE_TOML_ENGINE ?= signoff/oqe_engine_lkg.toml
ENGINE_ABSTRACT_VIEWS ?= $(OQE_BUILD)/oqe_engine_lkg/views
ENGINE_ABSTRACT_WORK ?= $(OQE_BUILD)/flow/oqe_engine_lkg_abstract
else ifeq ($(RELEASE),1.1)
SLICE_CHECKED ?= $(SLICE_FINAL)
SLICE_VIEWS_CHECKED ?= $(SLICE_VIEWS)
ENGINE_CHECKED ?= $(ENGINE_ECO_FINAL)
FINAL_AFTER ?= slice-abstract engine-scan-eco
RELEASE_TOML_ENGINE ?= signoff/oqe_engine_eco.toml
FLAT_BUILD ?= $(OQE_BUILD)/flat_1.1
SCAN_BUILD ?= $(OQE_BUILD)/dft_1.1
HANDOFF ?= $(OQE_BUILD)/handoff_1.1
else ifeq ($(RELEASE),1.0)
SLICE_CHECKED ?= $(SLICE_FINAL)
SLICE_VIEWS_CHECKED ?= $(SLICE_VIEWS)
ENGINE_CHECKED ?= $(ENGINE_FINAL)
FINAL_AFTER ?= slice-abstract engine-final
RELEASE_TOML_ENGINE ?= signoff/oqe_engine.toml
FLAT_BUILD ?= $(OQE_BUILD)/flat_1.0
SCAN_BUILD ?= $(OQE_BUILD)/dft_1.0
HANDOFF ?= $(OQE_BUILD)/handoff_1.0
else ifneq ($(RELEASE),1150)
$(error RELEASE is 1.0, 1.1 or 1.2, not $(RELEASE))
endif
VIEWS_CHECK ?= engine-views-check
VT_FLAT_CHECK ?=
RELEASE_TOML_SLICE ?= signoff/oqe_slice.toml
HANDOFF_AFTER ?= $(FINAL_AFTER)
SCAN_SLICE_DB ?= $(SLICE_CHECKED)/6_final.odb
SCAN_ENGINE_DB ?= $(ENGINE_CHECKED)/6_final.odb
XSIM_SLICE_NETLIST ?= $(SLICE_CHECKED)/6_final.v
XSIM_ENGINE_NETLIST ?= $(ENGINE_CHECKED)/6_final.v
FINAL_SLICE_DB ?= $(SLICE_CHECKED)/6_final.odb
FINAL_ENGINE_DB ?= $(ENGINE_CHECKED)/6_final.odb
SLICE_SIGNOFF_CONFIG ?= $(RELEASE_TOML_SLICE)
FLAT_SLICE_FINAL ?= $(SLICE_CHECKED)
FLAT_ENGINE_FINAL ?= $(ENGINE_CHECKED)
HANDOFF_SLICE_FINAL ?= $(SLICE_CHECKED)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS_CHECKED)
HANDOFF_ENGINE_FINAL ?= $(ENGINE_CHECKED)
HANDOFF_TOML_oqe_slice ?= $(RELEASE_TOML_SLICE)
HANDOFF_TOML_oqe_engine ?= $(RELEASE_TOML_ENGINE)
include tests/scan/scan.mk
include tests/xsim/xsim.mk
include scripts/flat.mk
include scripts/checks.mk
include scripts/handoff.mk
include tb/slice_ports.mk

# SIGN-OFF
# Both levels to GDS with their ECO stages, the scan port ECO and the
# leakage ECOs, signoff of both leakage ECOs' levels, flat timing with the
# clock and budget checks and the flat floor of the swaps, the scan flush at
# both levels, the four-state simulation, the slice port checker, the own
# checks and the hand-off views, all on the leakage ECOs' databases. Each signoff run has a folder of its own, since a run empties
# its folder.
SIGNOFF_OUT ?= $(OQE_BUILD)/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-slice signoff-engine signoff-slice-1.2 signoff-engine-1.2 signoff-engine-1.0 flat-checks
SIGNOFF_TARGETS ?= signoff-slice-1.2 signoff-engine-1.2 flat-checks scan-flush-slice scan-flush-engine xsim \
  xsim-slice-final xsim-engine-final slice-ports own-checks handoff
signoff: $(SIGNOFF_TARGETS)

# The release's levels, the leakage ECOs'
signoff-slice-1.2: slice-leakage-abstract
	$(SIGNOFF) run signoff/oqe_slice_lkg.toml -D build=$(OQE_BUILD) --out $(SIGNOFF_OUT)/oqe_slice_lkg \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The engine's check 'levels' reads the slice's report of the same GDS, so
# the engine's run follows the slice's; SIGNOFF_ENGINE_1.2_AFTER= (for the
# scan port ECO's engine SIGNOFF_ENGINE_AFTER=) runs it alone.
SIGNOFF_ENGINE_1.2_AFTER ?= signoff-slice-1.2
signoff-engine-1.2: engine-leakage $(SIGNOFF_ENGINE_1.2_AFTER)
	$(MAKE) --no-print-directory engine-leakage-views-check
	$(SIGNOFF) run signoff/oqe_engine_lkg.toml -D build=$(OQE_BUILD) --out $(SIGNOFF_OUT)/oqe_engine_lkg \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The unswapped slice and the scan port ECO's engine, and the engine before
# that ECO, under the configurations of releases 1.1 and 1.0
SIGNOFF_ENGINE_AFTER ?= signoff-slice
signoff-slice: slice-abstract
	$(SIGNOFF) run signoff/oqe_slice.toml -D build=$(OQE_BUILD) --out $(SIGNOFF_OUT)/oqe_slice \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-engine: engine-scan-eco $(SIGNOFF_ENGINE_AFTER)
	$(MAKE) --no-print-directory engine-views-check
	$(SIGNOFF) run signoff/oqe_engine_eco.toml -D build=$(OQE_BUILD) --out $(SIGNOFF_OUT)/oqe_engine_eco \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-engine-1.0: engine-final $(SIGNOFF_ENGINE_AFTER)
	$(MAKE) --no-print-directory engine-views-check
	$(SIGNOFF) run signoff/oqe_engine.toml -D build=$(OQE_BUILD) --out $(SIGNOFF_OUT)/oqe_engine \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The budget check reads the tables of all four flat timing sessions.
# With the leakage ECOs' levels it also reads the flat slack of every cell
# and holds each swap to its floor there.
flat-checks: $(FINAL_AFTER)
	$(MAKE) --no-print-directory $(VIEWS_CHECK)
	$(MAKE) --no-print-directory -k -j6 flat-timing clock-insertion $(if $(VT_FLAT_CHECK),flat-cells)
	$(MAKE) --no-print-directory flat-budgets
	$(if $(VT_FLAT_CHECK),$(MAKE) --no-print-directory vt-flat-check)

# Every swap of both leakage ECOs keeps its floor in flat timing, read on
# both swapped levels by 'make flat-cells'.
.PHONY: vt-flat-check
vt-flat-check:
	$(PYTHON) scripts/vt_flat_check.py $(FLAT_BUILD) $(SLICE_CHECKED)/vt_swaps.tsv $(ENGINE_CHECKED)/vt_swaps.tsv

# The release databases of this build against those of another build
# (REF_BUILD), file by file, dates aside: a release run against the
# development runs or the release before it.
RELEASE_FOLDERS ?= oqe_slice/final oqe_slice/views oqe_engine/final oqe_engine_eco/final \
  oqe_slice_lkg/final oqe_slice_lkg/views oqe_engine_lkg/final oqe_engine_lkg/views
.PHONY: build-compare
build-compare:
	$(if $(REF_BUILD),,$(error build-compare: set REF_BUILD to the build folder to compare with))
	$(PYTHON) scripts/build_compare.py $(OQE_BUILD) $(REF_BUILD) $(RELEASE_FOLDERS)

# A checkout laid anew over a kept build: dates from the commits, so that
# only stages whose inputs changed run again.
.PHONY: commit-dates
commit-dates:
	sh scripts/commit_dates.sh

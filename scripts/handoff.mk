# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode for both levels,
# in $(HANDOFF)/oqe_slice and $(HANDOFF)/oqe_engine, each with a manifest.
# HANDOFF_AFTER= takes the final databases and views already in the build,
# and the HANDOFF_* folders point the target at another run's.
HANDOFF ?= $(OQE_BUILD)/handoff
HANDOFF_AFTER ?= slice-abstract engine-final
HANDOFF_SLICE_FINAL ?= $(SLICE_FINAL)
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_ENGINE_FINAL ?= $(ENGINE_FINAL)
HANDOFF_RUN ?= commit $(shell git -C $(CURDIR) rev-parse --short HEAD)
HANDOFF_SLICE_RUN ?= $(HANDOFF_RUN)
HANDOFF_ENGINE_RUN ?= $(HANDOFF_RUN)
HANDOFF_CORES ?= 1

.PHONY: engine-abstract handoff

# ENGINE VIEWS
# Written as the slice's are, one corner a session by write_abstract.tcl,
# but in a flow folder of their own that reads the engine's final database.
# The engine's flow has no typical corner, so these sessions define one
# from the typical libraries and the slice's TT view.
FLOW_CONFIGS ?= flow
ENGINE_ABSTRACT_VIEWS ?= $(OQE_BUILD)/oqe_engine/views
ENGINE_ABSTRACT_WORK ?= $(OQE_BUILD)/flow/oqe_engine_abstract
ENGINE_ABSTRACT_RESULTS := $(ENGINE_ABSTRACT_WORK)/results/asap7/oqe_engine/base
ENGINE_ABSTRACT_SOURCES := $(abspath $(HANDOFF_ENGINE_FINAL)/6_final.odb $(HANDOFF_ENGINE_FINAL)/6_final.spef)
ENGINE_ABSTRACT_FLOW = $(MAKE) -j1 --no-print-directory -C $(ENGINE_ABSTRACT_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIGS)/oqe_engine/config.mk WORK_HOME=$(ENGINE_ABSTRACT_WORK) NUM_CORES=$(HANDOFF_CORES) \
  SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS)) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF_SLICE_VIEWS))/oqe_slice_TT.lib'

require_files = for file in $(1); do test -f $$file || { echo "handoff: missing $$file" >&2; exit 1; }; done

# With the build's own run, the engine must have been built against the
# slice views that go with it.
engine-abstract: $(HANDOFF_AFTER)
	$(if $(HANDOFF_AFTER),$(MAKE) --no-print-directory $(VIEWS_CHECK))
	$(call require_files,$(ENGINE_ABSTRACT_SOURCES) $(foreach tag,SS TT FF,$(HANDOFF_SLICE_VIEWS)/oqe_slice_$(tag).lib))
	mkdir -p $(ENGINE_ABSTRACT_RESULTS)
	ln -sf $(ENGINE_ABSTRACT_SOURCES) $(ENGINE_ABSTRACT_RESULTS)/
	for corner in slow typical fast; do \
	  rm -f $(ENGINE_ABSTRACT_RESULTS)/oqe_engine_$$corner.lib $(ENGINE_ABSTRACT_RESULTS)/oqe_engine.lef; \
	  $(ENGINE_ABSTRACT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=6_final CORNERS=$$corner || exit 1; \
	  test -s $(ENGINE_ABSTRACT_RESULTS)/oqe_engine_$$corner.lib || { echo "handoff: no $$corner view written" >&2; exit 1; }; \
	done
	mkdir -p $(ENGINE_ABSTRACT_VIEWS)
	$(call copy_changed,$(ENGINE_ABSTRACT_RESULTS)/oqe_engine.lef,$(ENGINE_ABSTRACT_VIEWS)/oqe_engine.lef)
	$(call copy_changed,$(ENGINE_ABSTRACT_RESULTS)/oqe_engine_slow.lib,$(ENGINE_ABSTRACT_VIEWS)/oqe_engine_SS.lib)
	$(call copy_changed,$(ENGINE_ABSTRACT_RESULTS)/oqe_engine_typical.lib,$(ENGINE_ABSTRACT_VIEWS)/oqe_engine_TT.lib)
	$(call copy_changed,$(ENGINE_ABSTRACT_RESULTS)/oqe_engine_fast.lib,$(ENGINE_ABSTRACT_VIEWS)/oqe_engine_FF.lib)

# HAND-OFF FOLDERS
# Each level's folder is written anew, and the SDCs are the ones that the
# level's sign-off configuration names for its modes (release 1.0's engine:
# HANDOFF_TOML_oqe_engine=signoff/oqe_engine.toml).
HANDOFF_TOML_oqe_slice ?= signoff/oqe_slice.toml
HANDOFF_TOML_oqe_engine ?= signoff/oqe_engine_eco.toml
handoff_level = $(PYTHON) scripts/handoff.py $(1) $(HANDOFF)/$(1) --run '$(2)' --toml $(HANDOFF_TOML_$(1)) \
  gds=$(3)/6_final.gds lef=$(4)/$(1).lef lib_SS=$(4)/$(1)_SS.lib lib_TT=$(4)/$(1)_TT.lib lib_FF=$(4)/$(1)_FF.lib \
  netlist=$(3)/6_final.v spef=$(3)/6_final.spef

handoff: engine-abstract
	$(call handoff_level,oqe_slice,$(HANDOFF_SLICE_RUN),$(HANDOFF_SLICE_FINAL),$(HANDOFF_SLICE_VIEWS))
	$(call handoff_level,oqe_engine,$(HANDOFF_ENGINE_RUN),$(HANDOFF_ENGINE_FINAL),$(ENGINE_ABSTRACT_VIEWS)) \
	  --slice-views $(HANDOFF_SLICE_VIEWS)

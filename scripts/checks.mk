OPENROAD ?= openroad
FLOW_CONFIGS ?= flow

# FINAL DATABASES
FINAL_SLICE_DB ?= $(OQE_BUILD)/oqe_slice/final/6_final.odb
FINAL_ENGINE_DB ?= $(OQE_BUILD)/oqe_engine/final/6_final.odb
SLICE_SIGNOFF_CONFIG ?= signoff/oqe_slice.toml

# OWN CHECKS
# Separate targets, so that 'make -k own-checks' runs all of them.
.PHONY: own-checks slvt-share feed-points final-floorplan

own-checks: slvt-share feed-points final-floorplan

slvt-share: $(FINAL_AFTER)
	$(OPENROAD) -python -exit scripts/slvt_share.py $(FINAL_SLICE_DB) $(FINAL_ENGINE_DB)

feed-points: $(FINAL_AFTER)
	$(OPENROAD) -python -exit scripts/feed_points.py $(FINAL_ENGINE_DB) $(FINAL_SLICE_DB) $(SLICE_SIGNOFF_CONFIG)

final-floorplan: $(FINAL_AFTER)
	$(OPENROAD) -python -exit scripts/check_floorplan.py oqe_slice $(FINAL_SLICE_DB) $(FLOW_CONFIGS)/oqe_slice/config.mk
	$(OPENROAD) -python -exit scripts/check_floorplan.py oqe_engine $(FINAL_ENGINE_DB) $(FLOW_CONFIGS)/oqe_engine/config.mk

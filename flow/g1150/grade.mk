# THE 1.15 GHZ GRADE
# Included by the Makefile with GRADE=1150, ahead of its own settings, which
# keep what is set here. The grade builds in a folder of its own from its own
# flow configurations (flow/g1150), constraints (constraints/g1150), design
# files (rtl/g1150 over the released RTL) and sign-off configurations, and
# has no scan port or leakage ECO: its checks read the final databases of
# its own flow.
OQE_BUILD ?= $(CURDIR)/build/g1150
FLOW_CONFIGS := flow/g1150
CONSTRAINTS := constraints/g1150
SLICE_SDC ?= $(CURDIR)/constraints/g1150/oqe_slice.func.sdc
ENGINE_SDC ?= $(CURDIR)/constraints/g1150/oqe_engine.func.sdc
SLICE_TOML := signoff/oqe_slice_1150.toml
ENGINE_TOML := signoff/oqe_engine_1150.toml
SLICE_POWER_TOML := signoff/oqe_slice_1150.power.toml
ENGINE_POWER_TOML := signoff/oqe_engine_1150.power.toml

# Checks on the grade's final databases, as the Makefile's release settings
# name them
RELEASE := 1150
SLICE_CHECKED ?= $(SLICE_FINAL)
SLICE_VIEWS_CHECKED ?= $(SLICE_VIEWS)
ENGINE_CHECKED ?= $(ENGINE_FINAL)
FINAL_AFTER ?= slice-abstract engine-final
VIEWS_CHECK ?= engine-views-check
VT_FLAT_CHECK ?=
RELEASE_TOML_SLICE ?= $(SLICE_TOML)
RELEASE_TOML_ENGINE ?= $(ENGINE_TOML)

SIGNOFF_TARGETS ?= signoff-slice-1150 signoff-engine-1150 flat-checks scan-flush-slice scan-flush-engine xsim \
  xsim-slice-final xsim-engine-final slice-ports-1150 own-checks handoff

.PHONY: signoff-slice-1150 signoff-engine-1150
signoff-slice-1150: slice-abstract
	$(SIGNOFF) run $(SLICE_TOML) -D build=$(OQE_BUILD) --out $(SIGNOFF_OUT)/oqe_slice_1150 \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The engine's check 'levels' reads the slice's report of the same GDS.
SIGNOFF_ENGINE_1150_AFTER ?= signoff-slice-1150
signoff-engine-1150: engine-final $(SIGNOFF_ENGINE_1150_AFTER)
	$(MAKE) --no-print-directory engine-views-check
	$(SIGNOFF) run $(ENGINE_TOML) -D build=$(OQE_BUILD) --out $(SIGNOFF_OUT)/oqe_engine_1150 \
	  -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The grade's tests and checks that differ from the released ones
include flow/g1150/checks.mk

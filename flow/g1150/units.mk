# DESIGN FILES OF THE 1.15 GHZ GRADE
# The grade's RTL differs from the released RTL by unit: a file of
# rtl/g1150 takes the place of the released file of the same name, and a
# file there without a released namesake is added to every level that holds
# units of its prefix (slice_ or spine_). The released RTL elaborates as
# before, since its own lists never name rtl/g1150.
GRADE_RTL := $(PROJECT_ROOT)/rtl/g1150
grade_units = $(foreach file,$(1),$(if $(wildcard $(GRADE_RTL)/$(notdir $(file))),$(GRADE_RTL)/$(notdir $(file)),$(file)))
grade_extras = $(filter-out $(addprefix $(GRADE_RTL)/,$(notdir $(1))), \
  $(foreach prefix,$(2),$(sort $(wildcard $(GRADE_RTL)/$(prefix)_*.sv))))

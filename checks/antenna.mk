# antenna ratios in the GDS of each level, each diffusion counted only from the
# metal that joins it (checks/antenna_strict.py), from the project root
antenna_default_goal := $(.DEFAULT_GOAL)

CHECKS_ANTENNA_BUILD ?= build/antenna
CHECKS_ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_ANTENNA_THREADS ?= 4
CHECKS_ANTENNA = $(CHECKS_ANTENNA_PYTHON) checks/antenna_strict.py
CHECKS_ANTENNA_part_GDS ?= $(CHECKS_PART_RESULTS)/6_final.gds
CHECKS_ANTENNA_top_GDS ?= $(CHECKS_TOP_RESULTS)/6_final.gds
CHECKS_ANTENNA_part_TOP = lmap_part
CHECKS_ANTENNA_top_TOP = lmap_top

.PHONY: check-antenna-strict check-antenna-strict-part check-antenna-strict-top check-antenna-strict-selftest

check-antenna-strict: check-antenna-strict-part check-antenna-strict-top

# The log is written only by a finished run, so a level is run again only when
# its GDS changes.
define antenna_level
$(CHECKS_ANTENNA_BUILD)/$(1)/antenna.log: $$(CHECKS_ANTENNA_$(1)_GDS) checks/antenna_strict.py
	@mkdir -p $(CHECKS_ANTENNA_BUILD)/$(1)
	@$(CHECKS_ANTENNA) run --gds $$< --top $(CHECKS_ANTENNA_$(1)_TOP) --work $(CHECKS_ANTENNA_BUILD)/$(1) \
	  --threads $(CHECKS_ANTENNA_THREADS) --odb $$(<:.gds=.odb) --openroad "$(CHECKS_ODB_PYTHON)" > $$@.tmp 2>&1; \
	  status=$$$$?; mv $$@.tmp $$@; exit 0

check-antenna-strict-$(1):
	@$$(call checks_need,$$(CHECKS_ANTENNA_$(1)_GDS),check-antenna-strict)
	@$(MAKE) --no-print-directory $(CHECKS_ANTENNA_BUILD)/$(1)/antenna.log
	@cat $(CHECKS_ANTENNA_BUILD)/$(1)/antenna.log
	@grep -q "^check-antenna-strict: PASS" $(CHECKS_ANTENNA_BUILD)/$(1)/antenna.log
endef
$(foreach level,part top,$(eval $(call antenna_level,$(level))))

# three small layouts: a ratio of 5,850 must fail, a diode must pass it, and a
# ratio of 210 must stand; a missing GDS must fail
check-antenna-strict-selftest:
	@$(CHECKS_ANTENNA) selftest --work $(CHECKS_ANTENNA_BUILD)/selftest

.DEFAULT_GOAL := $(antenna_default_goal)

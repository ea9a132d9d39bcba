# topmetal2 spacing of wide lines on the top, from the project root
tm2_default_goal := $(.DEFAULT_GOAL)

CHECKS_TM2_BUILD ?= build/tm2
CHECKS_TM2_PYTHON ?= $(or $(PYTHON_EXE),python3)

# layout: the final gds, else sign-off's database, the flow's final one or its
# latest stage; a database left by a failed step is never used
tm2_stages = $(filter-out %-failed.odb,$(sort $(wildcard $(CHECKS_TOP_RESULTS)/[1-6]_*.odb)))
CHECKS_TM2_GDS ?= $(wildcard $(CHECKS_TOP_RESULTS)/6_final.gds)
CHECKS_TM2_ODB ?= $(firstword $(wildcard $(CHECKS_TOP_SIGNOFF)/layout/final.odb $(CHECKS_TOP_RESULTS)/6_final.odb) \
  $(lastword $(tm2_stages)))
CHECKS_TM2_LAYOUT = $(or $(CHECKS_TM2_GDS),$(CHECKS_TM2_ODB))
CHECKS_TM2_INPUT = $(if $(CHECKS_TM2_GDS),--gds,--odb) $(CHECKS_TM2_LAYOUT)
CHECKS_TM2 = $(CHECKS_TM2_PYTHON) checks/tm2_spacing.py --openroad "$(CHECKS_ODB_PYTHON)"

.PHONY: check-tm2-spacing check-tm2-spacing-selftest

check-tm2-spacing:
	@$(call checks_need,$(CHECKS_TM2_LAYOUT),check-tm2-spacing)
	@mkdir -p $(CHECKS_TM2_BUILD)/top
	@$(call checks_run,$(CHECKS_TM2) $(CHECKS_TM2_INPUT) --work $(CHECKS_TM2_BUILD)/top,$(CHECKS_TM2_BUILD)/top/tm2_spacing.log,check-tm2-spacing)

# known layouts through both readers, and two inputs that must fail
CHECKS_TM2_SELFTEST = $(CHECKS_TM2_BUILD)/selftest

check-tm2-spacing-selftest:
	@mkdir -p $(CHECKS_TM2_SELFTEST)
	@$(CHECKS_TM2_PYTHON) checks/tm2_selftest.py gds --out $(CHECKS_TM2_SELFTEST)
	@$(CHECKS_ODB_PYTHON) checks/tm2_selftest.py odb --out $(CHECKS_TM2_SELFTEST) --tech-lef $(CHECKS_TECH_LEF) \
	  > $(CHECKS_TM2_SELFTEST)/odb.log 2>&1 || { tail -5 $(CHECKS_TM2_SELFTEST)/odb.log; exit 1; }
	@for case in bad good; do for source in gds odb; do \
	  log=$(CHECKS_TM2_SELFTEST)/$${case}_$$source.log; \
	  $(CHECKS_TM2) --$$source $(CHECKS_TM2_SELFTEST)/$$case.$$source --top tm2_$$case \
	    --work $(CHECKS_TM2_SELFTEST)/$${case}_$$source > $$log 2>&1; echo "exit $$?" >> $$log; \
	done; done
	@$(CHECKS_TM2) --gds $(CHECKS_TM2_SELFTEST)/absent.gds > $(CHECKS_TM2_SELFTEST)/missing.log 2>&1; \
	  echo "exit $$?" >> $(CHECKS_TM2_SELFTEST)/missing.log
	@$(CHECKS_TM2) --odb $(CHECKS_TM2_SELFTEST)/bad.gds --work $(CHECKS_TM2_SELFTEST)/unreadable \
	  > $(CHECKS_TM2_SELFTEST)/unreadable.log 2>&1; echo "exit $$?" >> $(CHECKS_TM2_SELFTEST)/unreadable.log
	@$(CHECKS_TM2_PYTHON) checks/tm2_selftest.py verify --out $(CHECKS_TM2_SELFTEST)

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(tm2_default_goal)

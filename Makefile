FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM = ihp-sg13g2

ROOT := $(abspath .)
BUILD ?= $(ROOT)/build

# sources and constraints of each level; the flow reads them through its config
PART_SOURCES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv))
PART_SDC ?= $(wildcard constraints/lmap_part/*.sdc) constraints/environment.sdc
TOP_SOURCES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= $(wildcard constraints/lmap_top/*.sdc) constraints/environment.sdc

PART_OVERRIDES ?=
PART_CONFIG = $(ROOT)/flow/lmap_part/config.mk
PART_WORK ?= $(BUILD)/lmap_part
PART_RESULTS = $(PART_WORK)/results/$(PLATFORM)/lmap_part/base
PART_REPORTS = $(PART_WORK)/reports/$(PLATFORM)/lmap_part/base
PART_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(PART_WORK) LMAP_BUILD=$(PART_WORK) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(PART_SOURCES))" $(PART_OVERRIDES)

TOP_OVERRIDES ?=
TOP_CONFIG = $(ROOT)/flow/lmap_top/config.mk
TOP_WORK ?= $(BUILD)/lmap_top
TOP_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/lmap_top/base
TOP_REPORTS = $(TOP_WORK)/reports/$(PLATFORM)/lmap_top/base
# the top's detailed route is most of its run, so it gets more threads; the
# count is fixed, since results repeat only at the same count
TOP_CORES ?= 8
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) LMAP_BUILD=$(TOP_WORK) LMAP_PART_WORK=$(PART_WORK) NUM_CORES=$(TOP_CORES) \
  VERILOG_FILES="$(abspath $(TOP_SOURCES))" $(TOP_OVERRIDES)

COMMON_HOOKS = flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/scan_replace.tcl \
  flow/common/cut_rows.tcl flow/common/pin_rows.tcl

.PHONY: help
help:
	@echo "stages: part-synth part-floorplan part-gp part-place part-cts part-route part-final"
	@echo "        part-abstract part-report"
	@echo "        top-synth top-floorplan top-gp top-place top-cts top-route top-final top-report"
	@echo "views:  views check-views"
	@echo "checks: check-floorplan ci-flow"

# partition
$(PART_RESULTS)/1_synth.odb: $(PART_SOURCES) $(PART_SDC)
	$(PART_FLOW) clean_synth
	$(PART_FLOW) synth

$(PART_WORK)/floorplan.mk: $(PART_RESULTS)/1_synth.odb scripts/floorplan.py
	$(OPENROAD) -python -no_splash -exit scripts/floorplan.py part --synth $< \
	  --make $@ --json $(PART_WORK)/floorplan.json \
	  --measured-floorplan $(PART_RESULTS)/2_1_floorplan.odb --measured-routed $(PART_RESULTS)/5_route.odb

$(PART_RESULTS)/2_floorplan.odb: $(PART_WORK)/floorplan.mk $(PART_RESULTS)/1_synth.odb $(COMMON_HOOKS) \
  flow/lmap_part/pins.tcl flow/lmap_part/macros.tcl flow/lmap_part/pdn.tcl
	$(PART_FLOW) do-floorplan

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_RESULTS)/2_floorplan.odb flow/common/scan_stitch.tcl
	$(PART_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb flow/common/post_cts.tcl
	$(PART_FLOW) do-cts

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/4_cts.odb flow/common/route_layers.tcl flow/lmap_part/pre_grt.tcl \
  flow/common/block_antennas.tcl
	$(PART_FLOW) do-route

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb
	$(PART_FLOW) do-finish

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_FLOW) do-gds

.PHONY: part-synth part-floorplan part-gp part-place part-cts part-route part-final
part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-gp: $(PART_RESULTS)/3_3_place_gp.odb
part-place: $(PART_RESULTS)/3_place.odb
part-cts: $(PART_RESULTS)/4_cts.odb
part-route: $(PART_RESULTS)/5_route.odb
part-final: $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds

# abstract of the placed partition with its tree, since before the tree the
# views carry the unbuffered clock net as insertion delay; each timing view in a
# session of its own, since with both corners loaded the fast view takes the
# slow clock to output
PART_ABSTRACT_SOURCE ?= 6_final
PART_ABSTRACT = $(PART_RESULTS)/lmap_part.lef $(PART_RESULTS)/lmap_part_slow.lib $(PART_RESULTS)/lmap_part_fast.lib \
  $(PART_RESULTS)/lmap_part_typ.lib

$(PART_RESULTS)/lmap_part_slow.lib: $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb
	$(PART_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) CORNERS=slow

$(PART_RESULTS)/lmap_part_fast.lib: $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb
	$(PART_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) CORNERS=fast

$(PART_RESULTS)/lmap_part_typ.lib: $(PART_RESULTS)/$(PART_ABSTRACT_SOURCE).odb
	$(PART_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) CORNERS=typ

$(PART_RESULTS)/lmap_part.lef: $(PART_RESULTS)/lmap_part_slow.lib $(PART_RESULTS)/lmap_part_fast.lib

.PHONY: part-abstract
part-abstract: $(PART_ABSTRACT)

# the ECO stage of the routed partition and its views
include flow/lmap_part/eco.mk

# slow corner timing and the placement pictures of a stage
PART_LEFS = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PART_REPORT_STAGE ?= 3_place
PART_REPORT_CORNER ?= slow
.PHONY: part-report
part-report: $(PART_RESULTS)/$(PART_REPORT_STAGE).odb
	$(PART_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/report_stage.tcl CORNERS=$(PART_REPORT_CORNER) \
	  LMAP_REPORT_STAGE=$(PART_REPORT_STAGE) RUN_LOG_NAME_STEM=$(PART_REPORT_STAGE)_report_$(PART_REPORT_CORNER)
	$(KLAYOUT) -zz -r flow/common/picture.py -rd def_file=$(PART_REPORTS)/$(PART_REPORT_STAGE).def \
	  -rd lefs="$(PART_LEFS)" -rd layers=$(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp \
	  -rd png=$(PART_REPORTS)/$(PART_REPORT_STAGE)_klayout.png

# floorplan and settings check of the placed partition
CHECK_ODB ?= $(firstword $(wildcard $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_3_place_gp.odb))
CHECK_CONFIG ?= $(PART_CONFIG)
.PHONY: check-floorplan
check-floorplan:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --odb $(CHECK_ODB) --config $(CHECK_CONFIG)

# the partition through global placement
.PHONY: ci-flow
ci-flow:
	$(MAKE) part-gp
	$(MAKE) check-gp
	$(MAKE) check-floorplan CHECK_ODB=$(PART_RESULTS)/3_3_place_gp.odb

# unconstrained endpoints, unmatched constraints, illegal macros and unconnected
# supplies of the globally placed partition
.PHONY: check-gp
check-gp: $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/check_gp.tcl RUN_LOG_NAME_STEM=check_gp

# top; TOP_PARTITION= keeps the partition's abstract as it stands
TOP_PARTITION ?= $(PART_ECO_ABSTRACT)

$(TOP_RESULTS)/1_synth.odb: $(TOP_SOURCES) $(TOP_SDC) $(TOP_PARTITION)
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth

$(TOP_WORK)/floorplan.mk: $(TOP_RESULTS)/1_synth.odb scripts/floorplan.py
	$(OPENROAD) -python -no_splash -exit scripts/floorplan.py top --synth $< \
	  --make $@ --json $(TOP_WORK)/floorplan.json \
	  --measured-floorplan $(TOP_RESULTS)/2_1_floorplan.odb --measured-routed $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan.mk $(TOP_RESULTS)/1_synth.odb $(COMMON_HOOKS) \
  flow/lmap_top/pins.tcl flow/lmap_top/macros.tcl flow/lmap_top/pdn.tcl flow/lmap_top/bridges.tcl
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb flow/common/scan_stitch.tcl
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb flow/lmap_top/reset_tree.tcl flow/lmap_top/post_resize.tcl
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/common/post_cts.tcl flow/lmap_top/pre_cts.tcl \
  flow/lmap_top/post_cts.tcl flow/lmap_top/balance_leaves.tcl flow/lmap_top/clock_repair.tcl \
  flow/lmap_top/clock_feeds.tcl
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb flow/lmap_top/pre_grt.tcl flow/lmap_top/route_layers.tcl \
  flow/common/block_antennas.tcl
	$(TOP_FLOW) do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_FLOW) do-gds

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish

.PHONY: top-synth top-floorplan top-gp top-place top-cts top-route top-final
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gp: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds

TOP_REPORT_STAGE ?= 3_3_place_gp
TOP_REPORT_CORNER ?= slow
.PHONY: top-report
top-report: $(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/common/report_stage.tcl CORNERS=$(TOP_REPORT_CORNER) \
	  LMAP_REPORT_STAGE=$(TOP_REPORT_STAGE) RUN_LOG_NAME_STEM=$(TOP_REPORT_STAGE)_report_$(TOP_REPORT_CORNER)

# the top's netlist for the early check, with the partition as a black box
TOP_EARLY = $(BUILD)/lmap_top_early
.PHONY: top-early-netlist
top-early-netlist: $(TOP_EARLY)/lmap_top.v
$(TOP_EARLY)/lmap_top.v: $(TOP_SOURCES) rtl/part/lmap_part.sv flow/lmap_top/netlist.sh
	sh flow/lmap_top/netlist.sh $(TOP_EARLY)

# the project's own sign-off checks
include checks/checks.mk
include checks/mutant_equiv.mk

# the ECO stage of the routed top
include flow/lmap_top/eco.mk

# hand-off views of both levels
include flow/views.mk

# flops of clk or aclk that the other clock samples reset through D
.PHONY: check-reset-domains
check-reset-domains: $(TOP_EARLY)/lmap_top.v
	RDC_NETLIST=$(TOP_EARLY)/lmap_top.v sta -no_init -exit checks/reset_domains.tcl > $(TOP_EARLY)/reset_domains.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check-reset-domains)' $(TOP_EARLY)/reset_domains.log; exit $$status

# the tck handshake held as one clock in the test modes, and aclk's hold uncertainty,
# read from the paths of each mode's SDC and the flow's (MODE_ROOT=DIR reads the
# constraints of another checkout)
MODE_ROOT ?= .
MODE_SDCS = func mbist shift capture flow
.PHONY: check-mode-constraints
check-mode-constraints: $(TOP_EARLY)/lmap_top.v
	@status=0; for mode in $(MODE_SDCS); do \
	  log=$(TOP_EARLY)/mode_constraints_$$mode.log; \
	  MODE_NAME=$$mode MODE_ROOT=$(MODE_ROOT) MODE_NETLIST=$(TOP_EARLY)/lmap_top.v \
	    sta -no_init -exit checks/mode_constraints.tcl > $$log 2>&1 || status=1; \
	  grep -E '^check-mode-constraints: (FAIL|PASS)' $$log || { echo "check-mode-constraints: FAIL $$mode gave no verdict, see $$log"; status=1; }; \
	  grep -q "^check-mode-constraints: PASS $$mode:" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-mode-constraints: FAIL"; exit 1; fi; \
	echo "check-mode-constraints: PASS $(MODE_SDCS)"

# the checks of every landing
.PHONY: ci
ci:
	bash .ci/checks.sh

# every level to GDS, then signoff (the partition first, since the top's levels check
# reads its run), the views, which take signoff's extraction, and the project's own
# checks; each step runs even if one before failed
OWN_CHECKS = check-mode-constraints check-channels check-clock check-flat-timing check-current-density check-tm2-spacing \
  check-antenna-strict \
  sim-four-state sim-four-state-netlist sim-scan-shift sim-mbist sim-mbist-netlist check-mutant-equiv ir-workload
SIGNOFF_JOBS ?= 8
.PHONY: signoff
signoff:
	$(MAKE) part-final part-eco part-eco-abstract top-final top-eco
	status=0; \
	signoff run signoff/lmap_part.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/lmap_top.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) views || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# ECO stage of the routed top, a flow variant of its own, timed on signoff's
# extraction of the routed database (make top-eco-parasitics)
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/$(PLATFORM)/lmap_top/$(TOP_ECO_VARIANT)
TOP_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_ECO_VARIANT) LMAP_BUILD=$(TOP_WORK) LMAP_PART_WORK=$(PART_WORK) \
  NUM_CORES=$(TOP_CORES) VERILOG_FILES="$(abspath $(TOP_SOURCES))" $(TOP_OVERRIDES)
TOP_ECO_PARASITICS ?= $(BUILD)/top-eco/routed

# signoff extracts the routed top (variant base) at every corner
$(TOP_ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds
	signoff run signoff/lmap_top.toml -D variant=base --only parasitics -j $(SIGNOFF_JOBS) --out $(TOP_ECO_PARASITICS)

.PHONY: top-eco-parasitics
top-eco-parasitics: $(TOP_ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef flow/lmap_top/eco.tcl \
  flow/lmap_top/clock_repair.tcl flow/lmap_top/port_buffers.tcl flow/common/block_antennas.tcl
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/clock_period.txt $(TOP_ECO_RESULTS)/
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lmap_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  CORNERS="slow fast" LMAP_ECO_SOURCE=$(abspath $(TOP_RESULTS)/6_final.odb) \
	  LMAP_ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)/parasitics)

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb
	$(TOP_ECO_FLOW) do-gds

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds

# flow variant and its inputs
PART_ECO_WORK ?= $(PART_WORK)
PART_ECO_VARIANT ?= eco
PART_ECO_SOURCE ?= $(PART_RESULTS)/6_final.odb
PART_ECO_RESULTS = $(PART_ECO_WORK)/results/$(PLATFORM)/lmap_part/$(PART_ECO_VARIANT)
PART_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(PART_ECO_WORK) FLOW_VARIANT=$(PART_ECO_VARIANT) LMAP_BUILD=$(PART_WORK) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(PART_SOURCES))" $(PART_OVERRIDES)

# The edits are timed on signoff's own extraction of the source database, so
# PART_ECO_PARASITICS names the parasitics folder of a signoff run on it
# (signoff run signoff/lmap_part.toml --only parasitics --out FOLDER).
PART_ECO_PARASITICS ?= $(BUILD)/part-eco/before/parasitics

$(PART_ECO_PARASITICS)/slow_1p08V_125C.spef: $(PART_RESULTS)/6_final.odb
	signoff run signoff/lmap_part.toml -D variant=base --only parasitics -j $(SIGNOFF_JOBS) --out $(dir $(PART_ECO_PARASITICS))

.PHONY: part-eco-parasitics
part-eco-parasitics: $(PART_ECO_PARASITICS)/slow_1p08V_125C.spef

$(PART_ECO_RESULTS)/6_1_fill.odb: $(PART_ECO_SOURCE) flow/lmap_part/eco.tcl flow/lmap_part/eco_edits.tcl \
  $(PART_ECO_PARASITICS)/slow_1p08V_125C.spef
	$(PART_ECO_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lmap_part/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  CORNERS="slow typ fast" LMAP_ECO_SOURCE=$(abspath $(PART_ECO_SOURCE)) \
	  LMAP_ECO_PARASITICS=$(abspath $(PART_ECO_PARASITICS))

$(PART_ECO_RESULTS)/6_final.odb: $(PART_ECO_RESULTS)/6_1_fill.odb
	cp $(PART_ECO_RESULTS)/6_1_fill.sdc $(PART_ECO_RESULTS)/6_final.sdc
	$(PART_ECO_FLOW) do-6_report

$(PART_ECO_RESULTS)/6_final.gds: $(PART_ECO_RESULTS)/6_final.odb
	$(PART_ECO_FLOW) do-gds

.PHONY: part-eco
part-eco: $(PART_ECO_RESULTS)/6_final.odb $(PART_ECO_RESULTS)/6_final.gds

# timing views
# write_timing_model counts an input's driving cell into every arc, the clock's
# too, so the views are written from the final constraints without them. Each
# corner runs in a session of its own, since with several corners loaded the
# fast view takes the slow clock to output.
PART_ECO_ABSTRACT = $(PART_ECO_RESULTS)/lmap_part.lef \
  $(addprefix $(PART_ECO_RESULTS)/lmap_part_,fast.lib typ.lib slow.lib)

$(PART_ECO_RESULTS)/6_final_views.sdc: $(PART_ECO_RESULTS)/6_final.odb
	grep -v '^set_driving_cell' $(PART_ECO_RESULTS)/6_final.sdc > $@
	ln -sf 6_final.odb $(PART_ECO_RESULTS)/6_final_views.odb
	ln -sf 6_final.spef $(PART_ECO_RESULTS)/6_final_views.spef

$(PART_ECO_ABSTRACT) &: $(PART_ECO_RESULTS)/6_final_views.sdc
	for corner in fast typ slow; do \
	  $(PART_ECO_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_final_views CORNERS=$$corner || exit 1; \
	  cp $(PART_ECO_WORK)/logs/$(PLATFORM)/lmap_part/$(PART_ECO_VARIANT)/generate_abstract.log \
	    $(PART_ECO_WORK)/logs/$(PLATFORM)/lmap_part/$(PART_ECO_VARIANT)/generate_abstract_$$corner.log; \
	done

.PHONY: part-eco-abstract
part-eco-abstract: $(PART_ECO_ABSTRACT)

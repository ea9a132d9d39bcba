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
  flow/common/block_antennas.tcl $(PART_ECO_PARASITICS)/slow_1p08V_125C.spef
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
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock to output, and from signoff's own
# extraction of that corner, since the flow's is the typical one. The constraints
# lose their driving cells, which write_timing_model would count into every arc,
# the clock's too, and their input delays and pin loads, which it sets aside and
# does not fully restore. It also sets the derating factors aside, so part_model.tcl measures the setup and hold arcs again
# under them and check_arcs.py puts them into the view as tables over the input
# transition. The arcs bend between 1.0 and 1.5 ns, where the top's partition
# inputs see up to 1.26 ns, so the table has a point every 0.1 ns there.
PART_VIEWS_PARASITICS ?= $(BUILD)/part-eco/after/parasitics
PART_VIEWS_TRANSITIONS ?= 0 0.05 0.1 0.15 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0 1.1 1.2 1.3 1.4 1.5

# The clock's transition at the partition's clk pin: the value at which the
# latency from the pin to u_bist_engine.command_q equals flat timing's through
# the top's trunk (1.404 ns at slow, 0.635 ns at fast), typical between the two.
# An ideal port has no wire delay to the first clock buffer, so this is below
# the slew that the top gives at the pin (0.051 and 0.023 ns).
PART_VIEWS_CLOCK_TRANSITION_slow ?= 0.040
PART_VIEWS_CLOCK_TRANSITION_typ ?= 0.027
PART_VIEWS_CLOCK_TRANSITION_fast ?= 0.014
PART_VIEWS_OPENROAD ?= $(OPENROAD) -no_splash -threads 4 -exit
PART_VIEWS_LOGS = $(PART_ECO_WORK)/logs/$(PLATFORM)/lmap_part/$(PART_ECO_VARIANT)
PART_VIEWS_CELLS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell
PART_VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
PART_VIEWS_CORNER_slow = slow_1p08V_125C
PART_VIEWS_CORNER_typ = typ_1p20V_25C
PART_VIEWS_CORNER_fast = fast_1p32V_m40C
PART_VIEWS_SRAM_fast = fast_1p32V_m55C

PART_ECO_ABSTRACT = $(PART_ECO_RESULTS)/lmap_part.lef \
  $(addprefix $(PART_ECO_RESULTS)/lmap_part_,fast.lib typ.lib slow.lib)

$(PART_VIEWS_PARASITICS)/slow_1p08V_125C.spef: $(PART_ECO_RESULTS)/6_final.odb
	signoff run signoff/lmap_part.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(dir $(PART_VIEWS_PARASITICS))

$(PART_ECO_RESULTS)/6_final_model.sdc: $(PART_ECO_RESULTS)/6_final.odb flow/lmap_part/eco.mk
	grep -v '^set_driving_cell\|^set_input_delay\|^set_load' $(PART_ECO_RESULTS)/6_final.sdc > $@

define part_view
$(PART_ECO_RESULTS)/lmap_part_$(1).lib: $(PART_VIEWS_PARASITICS)/slow_1p08V_125C.spef $(PART_ECO_RESULTS)/6_final_model.sdc \
  flow/views/part_model.tcl flow/views/check_arcs.py flow/lmap_part/eco.mk
	VIEWS_LIBS="$(PART_VIEWS_CELLS)_$(PART_VIEWS_CORNER_$(1)).lib \
	  $(PART_VIEWS_SRAM)_$(or $(PART_VIEWS_SRAM_$(1)),$(PART_VIEWS_CORNER_$(1))).lib" \
	  VIEWS_ODB=$(PART_ECO_RESULTS)/6_final.odb VIEWS_SPEF=$(PART_VIEWS_PARASITICS)/$(PART_VIEWS_CORNER_$(1)).spef \
	  VIEWS_SDC=$(PART_ECO_RESULTS)/6_final_model.sdc VIEWS_TRANSITIONS="$(PART_VIEWS_TRANSITIONS)" \
	  VIEWS_CLOCK_TRANSITION=$(PART_VIEWS_CLOCK_TRANSITION_$(1)) \
	  VIEWS_RAW_LIB=$(PART_ECO_RESULTS)/lmap_part_$(1).model.lib VIEWS_ARCS=$(PART_ECO_RESULTS)/lmap_part_$(1).arcs.tsv \
	  $(if $(filter slow,$(1)),VIEWS_LEF=$(PART_ECO_RESULTS)/lmap_part.lef) \
	  $(PART_VIEWS_OPENROAD) flow/views/part_model.tcl > $(PART_VIEWS_LOGS)/views_$(1).log 2>&1 || \
	  { tail -20 $(PART_VIEWS_LOGS)/views_$(1).log; exit 1; }
	python3 flow/views/check_arcs.py --model $(PART_ECO_RESULTS)/lmap_part_$(1).model.lib \
	  --arcs $(PART_ECO_RESULTS)/lmap_part_$(1).arcs.tsv --out $$@
endef

$(foreach corner,slow typ fast,$(eval $(call part_view,$(corner))))

$(PART_ECO_RESULTS)/lmap_part.lef: $(PART_ECO_RESULTS)/lmap_part_slow.lib

.PHONY: part-eco-abstract
part-eco-abstract: $(PART_ECO_ABSTRACT)

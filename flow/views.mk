# hand-off views of both levels, from each level's ECO database
VIEWS ?= $(BUILD)/views
VIEWS_WORK ?= $(VIEWS)/work
VIEWS_PART_RESULTS ?= $(PART_ECO_RESULTS)
VIEWS_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
VIEWS_PART_PARASITICS ?= build/signoff/lmap_part/parasitics
VIEWS_TOP_PARASITICS ?= build/signoff/lmap_top/parasitics
VIEWS_THREADS ?= 2
VIEWS_OPENROAD ?= $(OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_PYTHON ?= python3

VIEWS_LEVELS = lmap_part lmap_top
VIEWS_RESULTS_lmap_part = $(VIEWS_PART_RESULTS)
VIEWS_RESULTS_lmap_top = $(VIEWS_TOP_RESULTS)
VIEWS_PARASITICS_lmap_part = $(VIEWS_PART_PARASITICS)
VIEWS_PARASITICS_lmap_top = $(VIEWS_TOP_PARASITICS)
VIEWS_MODES = func mbist shift capture

# corners and their sign-off extractions
VIEWS_CORNERS = slow typ fast
VIEWS_EXTRACTION_slow = slow_1p08V_125C
VIEWS_EXTRACTION_typ = typ_1p20V_25C
VIEWS_EXTRACTION_fast = fast_1p32V_m40C

# libraries by level and corner; the SRAM's fast view is characterised at -55 C
VIEWS_CELLS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell
VIEWS_SRAM = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_LIBS_lmap_part_slow = $(VIEWS_CELLS)_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_lmap_part_typ = $(VIEWS_CELLS)_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_lmap_part_fast = $(VIEWS_CELLS)_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib
VIEWS_LIBS_lmap_top_slow = $(VIEWS_CELLS)_slow_1p08V_125C.lib $(VIEWS_PART_RESULTS)/lmap_part_slow.lib
VIEWS_LIBS_lmap_top_typ = $(VIEWS_CELLS)_typ_1p20V_25C.lib $(VIEWS_PART_RESULTS)/lmap_part_typ.lib
VIEWS_LIBS_lmap_top_fast = $(VIEWS_CELLS)_fast_1p32V_m40C.lib $(VIEWS_PART_RESULTS)/lmap_part_fast.lib

# the edges of the top's pins, and the pins at the south-west corner
VIEWS_TOP_EDGES = west='trib_*' east='sdh_*' south='axi_* tck trst_n jtag_* test_mode scan_*' \
  corner='clk aclk rst_n aresetn'

# an openroad session with its log: $(call views_session,SCRIPT,LOG,VARIABLES)
views_session = mkdir -p $(dir $(2)); $(3) $(VIEWS_OPENROAD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# layout, netlists, parasitics and constraints of a level
define views_level
$(VIEWS)/$(1)/$(1).gds: $(VIEWS_RESULTS_$(1))/6_final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).pg.v &: $(VIEWS_RESULTS_$(1))/6_final.odb flow/views/netlist.tcl
	mkdir -p $(VIEWS)/$(1)
	$$(call views_session,flow/views/netlist.tcl,$(VIEWS_WORK)/$(1)/netlist.log,VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	  VIEWS_NETLIST=$(VIEWS)/$(1)/$(1).v VIEWS_SUPPLY_NETLIST=$(VIEWS)/$(1)/$(1).pg.v)

$(VIEWS_PARASITICS_$(1))/%.spef:
	@echo "views: FAIL $$@ is missing; it is written by signoff run signoff/$(1).toml"; exit 1
endef

# sign-off extracts the layout that it signs off, so an extraction older than
# the ECO database is of an earlier layout
define views_parasitics
$(VIEWS)/$(1)/$(1)_$(2).spef: $(VIEWS_PARASITICS_$(1))/$(VIEWS_EXTRACTION_$(2)).spef $(VIEWS_RESULTS_$(1))/6_final.odb
	@test ! $(VIEWS_RESULTS_$(1))/6_final.odb -nt $$< || \
	  { echo "views: FAIL $$< is older than $(VIEWS_RESULTS_$(1))/6_final.odb; run signoff on it again"; exit 1; }
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

define views_mode
$(VIEWS)/$(1)/$(1)_$(2).sdc: $(VIEWS_RESULTS_$(1))/6_final.odb $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef \
  $(VIEWS_LIBS_$(1)_$(corner))) $(wildcard constraints/$(1)/*.sdc) constraints/environment.sdc flow/views/constraints.tcl
	$$(call views_session,flow/views/constraints.tcl,$(VIEWS_WORK)/$(1)/$(2).log,LMAP_ROOT=$(ROOT) \
	  VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(1)_$(corner))" \
	    VIEWS_SPEF_$(corner)=$(VIEWS)/$(1)/$(1)_$(corner).spef) \
	  VIEWS_MODE_SDC=constraints/$(1)/$(2).sdc VIEWS_SDC=$$@)
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_parasitics,$(level),$(corner)))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(level),$(mode)))))

# The partition's abstract is the one the top was signed off on, so it is
# copied rather than written again.
$(VIEWS)/lmap_part/lmap_part.lef: $(VIEWS_PART_RESULTS)/lmap_part.lef
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/lmap_part/lmap_part_%.lib: $(VIEWS_PART_RESULTS)/lmap_part_%.lib
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/lmap_top/lmap_top.lef: $(VIEWS_TOP_RESULTS)/6_final.odb flow/views/abstract.tcl
	mkdir -p $(dir $@)
	$(call views_session,flow/views/abstract.tcl,$(VIEWS_WORK)/lmap_top/abstract.log,VIEWS_ODB=$< VIEWS_LEF=$@)

# write_timing_model counts an input's driving cell into every arc, the
# clock's too, so the top's models are written from its final constraints
# without them. Each corner runs in a session of its own, since with several
# corners loaded the fast model takes the slow corner's delays.
$(VIEWS_WORK)/lmap_top/timing_model.sdc: $(VIEWS_TOP_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(VIEWS_TOP_RESULTS)/6_final.sdc > $@

define views_top_model
$(VIEWS)/lmap_top/lmap_top_$(1).lib: $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_WORK)/lmap_top/timing_model.sdc \
  $(VIEWS)/lmap_top/lmap_top_$(1).spef $(VIEWS_LIBS_lmap_top_$(1)) flow/views/timing_model.tcl
	$$(call views_session,flow/views/timing_model.tcl,$(VIEWS_WORK)/lmap_top/timing_model_$(1).log,VIEWS_DESIGN=lmap_top \
	  VIEWS_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_LIBS="$(VIEWS_LIBS_lmap_top_$(1))" \
	  VIEWS_SPEF=$(VIEWS)/lmap_top/lmap_top_$(1).spef VIEWS_SDC=$(VIEWS_WORK)/lmap_top/timing_model.sdc VIEWS_LIB=$$@)
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_model,$(corner))))

VIEWS_FILES = $(foreach level,$(VIEWS_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level), .gds .lef .v .pg.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc)))

.PHONY: views check-views
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/check_views.py --views $(VIEWS) --corners $(VIEWS_CORNERS) \
  --modes $(VIEWS_MODES) --edges $(VIEWS_TOP_EDGES)

views: $(VIEWS_FILES)
	@$(VIEWS_CHECK)

check-views:
	@$(VIEWS_CHECK)

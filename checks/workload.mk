# static drop and current density of both grids at the bench's workload
WORKLOAD_BUILD ?= $(CHECKS_BUILD)/workload
WORKLOAD_PART_ODB ?= $(CHECKS_PART_ODB)
WORKLOAD_TOP_ODB ?= $(CHECKS_TOP_ODB)
WORKLOAD_PART_NETLIST ?= $(CHECKS_PART_NETLIST)
WORKLOAD_TOP_NETLIST ?= $(CHECKS_TOP_NETLIST)
WORKLOAD_PART_SDC ?= $(CHECKS_PART_RESULTS)/6_final.sdc
WORKLOAD_TOP_SDC ?= $(CHECKS_TOP_RESULTS)/6_final.sdc
WORKLOAD_PART_SPEF ?= $(CHECKS_PART_SIGNOFF)/parasitics/typ_1p20V_25C.spef
WORKLOAD_TOP_SPEF ?= $(CHECKS_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
WORKLOAD_PART_VIEW ?= $(CHECKS_PART_RESULTS)/lmap_part_typ.lib
WORKLOAD_LIBS ?= $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_typ_1p20V_25C.lib
WORKLOAD_SRAM_MODELS ?= $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM).v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
WORKLOAD_VERILATOR ?= verilator
WORKLOAD_OPENROAD ?= openroad -no_splash -threads 1 -exit
WORKLOAD_THREADS ?= 3

# the analysis corner's supply, the margin on the workload's current and the
# budget of both levels together at that margin
WORKLOAD_VOLTAGE ?= 1.2
WORKLOAD_SCALE ?= 1.25
WORKLOAD_LIMIT_MV ?= 24
WORKLOAD_TAP_SIZE ?= 8.0

# layer resistances from the technology LEF, or "database" for those the flow left
WORKLOAD_RC ?= lef
WORKLOAD_RC_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
WORKLOAD_PICTURE ?= $(WORKLOAD_BUILD)/lmap_top_ir_workload.png

# the workload run as the bench's sign-off entry gives it
WORKLOAD_PLUSARGS ?= $(shell $(CHECKS_PYTHON) -c 'import json; \
  print(json.load(open("design.json"))["bench"]["plusargs"]["test=workload"])')

WORKLOAD_SIM = $(WORKLOAD_BUILD)/sim
WORKLOAD_PARTS = u_part0 u_part1 u_part2 u_part3
WORKLOAD_MARGIN = $(shell printf '%.2f' $(WORKLOAD_SCALE))
WORKLOAD_SCALES = $(sort 1.00 $(WORKLOAD_MARGIN))
workload_fail = { echo "ir-workload: FAIL $(1), see $(2)"; exit 1; }

.PHONY: ir-workload ir-workload-picture

# the bench in Verilator, with the SAIF over its measurement window; the run
# takes seconds, so the C++ is compiled without optimisation to save most of
# the build
$(WORKLOAD_SIM)/obj/lmap_workload: $(CHECKS_RTL) $(wildcard tb/*.sv) checks/workload/window.cpp \
  checks/workload/window.vlt checks/workload/cells.sv
	@for file in $(WORKLOAD_SRAM_MODELS); do $(call checks_need,$$file,ir-workload); done
	mkdir -p $(WORKLOAD_SIM)
	$(WORKLOAD_VERILATOR) --cc --exe --build --timing --trace-saif -j $(WORKLOAD_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint \
	  -Wno-style --top-module lmap_tb -Mdir $(WORKLOAD_SIM)/obj -o lmap_workload checks/workload/window.vlt \
	  checks/workload/window.cpp checks/workload/cells.sv $(CHECKS_RTL) $(wildcard tb/*.sv) \
	  $(WORKLOAD_SRAM_MODELS) > $(WORKLOAD_SIM)/build.log 2>&1 || $(call workload_fail,bench build,$(WORKLOAD_SIM)/build.log)

$(WORKLOAD_SIM)/workload.saif: $(WORKLOAD_SIM)/obj/lmap_workload
	@test -n "$(WORKLOAD_PLUSARGS)" || $(call workload_fail,no workload plusargs in design.json,design.json)
	$< $(WORKLOAD_PLUSARGS) +saif=$@.tmp > $(WORKLOAD_SIM)/run.log 2>&1 \
	  || $(call workload_fail,bench run,$(WORKLOAD_SIM)/run.log)
	@grep -q "^BENCH PASS" $(WORKLOAD_SIM)/run.log || $(call workload_fail,no BENCH PASS,$(WORKLOAD_SIM)/run.log)
	@grep -q "^WINDOW " $(WORKLOAD_SIM)/run.log || $(call workload_fail,no window,$(WORKLOAD_SIM)/run.log)
	mv $@.tmp $@

# activity of each level: the partition's from each of its four instances
workload_activity = $(CHECKS_PYTHON) checks/workload/activity.py --saif $(WORKLOAD_SIM)/workload.saif \
  --window $(WORKLOAD_SIM)/run.log

$(WORKLOAD_BUILD)/activity/u_part%.tcl: $(WORKLOAD_SIM)/workload.saif $(WORKLOAD_PART_NETLIST) checks/workload/activity.py
	@$(call checks_need,$(WORKLOAD_PART_NETLIST),ir-workload)
	@mkdir -p $(dir $@)
	@$(workload_activity) --scope lmap_tb/lmap_tb/dut/u_part$* --netlist $(WORKLOAD_PART_NETLIST) --module lmap_part \
	  --out $@ > $@.log 2>&1; status=$$?; grep -v "not in the SAIF" $@.log; exit $$status

$(WORKLOAD_BUILD)/activity/top.tcl: $(WORKLOAD_SIM)/workload.saif $(WORKLOAD_TOP_NETLIST) checks/workload/activity.py
	@$(call checks_need,$(WORKLOAD_TOP_NETLIST),ir-workload)
	@mkdir -p $(dir $@)
	@$(workload_activity) --scope lmap_tb/lmap_tb/dut --netlist $(WORKLOAD_TOP_NETLIST) --module lmap_top \
	  --out $@ > $@.log 2>&1; status=$$?; grep -v "not in the SAIF" $@.log; exit $$status

# power of every instance at the typical corner
workload_power = WORKLOAD_INSTANCES=$@ $(WORKLOAD_OPENROAD) checks/workload/power.tcl > $@.log 2>&1 \
  && grep -q "^WORKLOAD instances" $@.log || $(call workload_fail,power,$@.log)

$(WORKLOAD_BUILD)/power/u_part%.tsv: $(WORKLOAD_BUILD)/activity/u_part%.tcl $(WORKLOAD_PART_ODB) checks/workload/power.tcl
	@for file in $(WORKLOAD_PART_ODB) $(WORKLOAD_PART_SDC) $(WORKLOAD_PART_SPEF) $(WORKLOAD_LIBS); do \
	  $(call checks_need,$$file,ir-workload); done
	@mkdir -p $(dir $@)
	WORKLOAD_LIBS="$(WORKLOAD_LIBS)" WORKLOAD_ODB=$(WORKLOAD_PART_ODB) WORKLOAD_SDC=$(WORKLOAD_PART_SDC) \
	  WORKLOAD_SPEF=$(WORKLOAD_PART_SPEF) WORKLOAD_ACTIVITY=$< $(workload_power)

$(WORKLOAD_BUILD)/power/top.tsv: $(WORKLOAD_BUILD)/activity/top.tcl $(WORKLOAD_TOP_ODB) checks/workload/power.tcl
	@for file in $(WORKLOAD_TOP_ODB) $(WORKLOAD_TOP_SDC) $(WORKLOAD_TOP_SPEF) $(WORKLOAD_PART_VIEW) $(WORKLOAD_LIBS); do \
	  $(call checks_need,$$file,ir-workload); done
	@mkdir -p $(dir $@)
	WORKLOAD_LIBS="$(WORKLOAD_LIBS) $(WORKLOAD_PART_VIEW)" WORKLOAD_ODB=$(WORKLOAD_TOP_ODB) WORKLOAD_SDC=$(WORKLOAD_TOP_SDC) \
	  WORKLOAD_SPEF=$(WORKLOAD_TOP_SPEF) WORKLOAD_ACTIVITY=$< $(workload_power)

.SECONDARY: $(foreach part,$(WORKLOAD_PARTS),$(WORKLOAD_BUILD)/activity/$(part).tcl)

WORKLOAD_PART_POWERS = $(foreach part,$(WORKLOAD_PARTS),$(WORKLOAD_BUILD)/power/$(part).tsv)
WORKLOAD_PARTITIONS = $(foreach part,$(WORKLOAD_PARTS),$(part)=$(WORKLOAD_BUILD)/power/$(part).tsv)

$(WORKLOAD_BUILD)/resistances.tcl: $(CHECKS_TECH_LEF) checks/workload/ir_workload.py
	@mkdir -p $(dir $@)
	@$(CHECKS_PYTHON) checks/workload/ir_workload.py resistances --lef $(CHECKS_TECH_LEF) \
	  --layers $(WORKLOAD_RC_LAYERS) --out $@

# grid analysis of a level, net and scale; the top is fed at its taps, the
# partition over its supply pins as in its sign-off
define workload_powers
$(WORKLOAD_BUILD)/grid/$(1)/$(2)/powers.tcl: $(WORKLOAD_PART_POWERS) $(if $(filter top,$(1)),$(WORKLOAD_BUILD)/power/top.tsv) \
  checks/workload/ir_workload.py
	@$(CHECKS_PYTHON) checks/workload/ir_workload.py powers --level $(1) --scale $(2) \
	  $(if $(filter top,$(1)),--instances $(WORKLOAD_BUILD)/power/top.tsv) --partition $(WORKLOAD_PARTITIONS) --out $$@
endef

define workload_sources
$(WORKLOAD_BUILD)/grid/$(1)/$(2).sources: signoff/lmap_top.toml checks/workload/ir_workload.py
	@mkdir -p $$(dir $$@)
	@$(if $(filter top,$(1)),$(CHECKS_PYTHON) checks/workload/ir_workload.py sources --config signoff/lmap_top.toml \
	  --net $(2) --size $(WORKLOAD_TAP_SIZE) --voltage $(if $(filter VDD,$(2)),$(WORKLOAD_VOLTAGE),0.0) --out $$@,touch $$@)
endef

define workload_grid
$(WORKLOAD_BUILD)/grid/$(1)/$(3)/$(2).log: $(WORKLOAD_BUILD)/grid/$(1)/$(3)/powers.tcl $(WORKLOAD_BUILD)/grid/$(1)/$(2).sources \
  checks/workload/grid.tcl $(if $(filter lef,$(WORKLOAD_RC)),$(WORKLOAD_BUILD)/resistances.tcl)
	@$$(call checks_need,$(WORKLOAD_$(if $(filter top,$(1)),TOP,PART)_ODB),ir-workload)
	WORKLOAD_ODB=$(WORKLOAD_$(if $(filter top,$(1)),TOP,PART)_ODB) WORKLOAD_VOLTAGE=$(WORKLOAD_VOLTAGE) \
	  WORKLOAD_POWERS=$$< WORKLOAD_NET=$(2) WORKLOAD_OUT=$$(dir $$@) \
	  WORKLOAD_RESISTANCES=$(if $(filter lef,$(WORKLOAD_RC)),$(WORKLOAD_BUILD)/resistances.tcl) \
	  WORKLOAD_SOURCES=$(if $(filter top,$(1)),$(WORKLOAD_BUILD)/grid/$(1)/$(2).sources) \
	  $(WORKLOAD_OPENROAD) checks/workload/grid.tcl > $$@.tmp 2>&1; \
	  grep -q "^WORKLOAD solved" $$@.tmp || $$(call workload_fail,grid $(1) $(2) $(3),$$@.tmp); mv $$@.tmp $$@
endef

$(foreach level,part top,$(foreach scale,$(WORKLOAD_SCALES),$(eval $(call workload_powers,$(level),$(scale)))))
$(foreach level,part top,$(foreach net,VDD VSS,$(eval $(call workload_sources,$(level),$(net)))))
$(foreach level,part top,$(foreach net,VDD VSS,$(foreach scale,$(WORKLOAD_SCALES), \
  $(eval $(call workload_grid,$(level),$(net),$(scale))))))

WORKLOAD_GRIDS = $(foreach level,part top,$(foreach net,VDD VSS,$(foreach scale,$(WORKLOAD_SCALES), \
  $(WORKLOAD_BUILD)/grid/$(level)/$(scale)/$(net).log)))

# current density at the margin, from the solver's own currents at that scale

$(WORKLOAD_BUILD)/density_%.log: $(WORKLOAD_GRIDS) checks/current_density.py
	$(CHECKS_ODB_PYTHON) checks/current_density.py --odb $(WORKLOAD_$(if $(filter top,$*),TOP,PART)_ODB) \
	  --lef $(CHECKS_TECH_LEF) --scale 1.0 --fraction 0.7 --name lmap_$*_x$(WORKLOAD_MARGIN) \
	  --current $(foreach net,VDD VSS,$(net)=$(WORKLOAD_BUILD)/grid/$*/$(WORKLOAD_MARGIN)/$(net).current.csv) \
	  > $@.tmp 2>&1; grep -v ORD-0039 $@.tmp; mv $@.tmp $@

ir-workload: $(WORKLOAD_GRIDS) $(WORKLOAD_BUILD)/density_part.log $(WORKLOAD_BUILD)/density_top.log ir-workload-picture
	@$(CHECKS_PYTHON) checks/workload/ir_workload.py report --part $(WORKLOAD_BUILD)/grid/part \
	  --top $(WORKLOAD_BUILD)/grid/top --part-density $(WORKLOAD_BUILD)/density_part.log \
	  --top-density $(WORKLOAD_BUILD)/density_top.log --config signoff/lmap_top.toml --scale $(WORKLOAD_SCALE) \
	  --voltage $(WORKLOAD_VOLTAGE) --limit-mv $(WORKLOAD_LIMIT_MV) --tap-size $(WORKLOAD_TAP_SIZE) \
	  --out $(WORKLOAD_BUILD)/results.tsv

# the top's drop map at the workload
ir-workload-picture: $(WORKLOAD_BUILD)/grid/top/1.00/VDD.log $(WORKLOAD_BUILD)/grid/top/1.00/VSS.log
	@mkdir -p $(dir $(WORKLOAD_PICTURE))
	$(KLAYOUT) -zz -r checks/workload/picture.py -rd vdd=$(WORKLOAD_BUILD)/grid/top/1.00/VDD.voltage.csv \
	  -rd vss=$(WORKLOAD_BUILD)/grid/top/1.00/VSS.voltage.csv -rd config=signoff/lmap_top.toml \
	  -rd voltage=$(WORKLOAD_VOLTAGE) -rd png=$(WORKLOAD_PICTURE) > $(WORKLOAD_BUILD)/picture.log 2>&1; \
	  status=$$?; cat $(WORKLOAD_BUILD)/picture.log; test $$status -eq 0 && test -s $(WORKLOAD_PICTURE)

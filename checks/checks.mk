# checks that sign-off does not make, run from the project root
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_BUILD ?= build/checks
CHECKS_PART_RESULTS ?= build/lmap_part/results/ihp-sg13g2/lmap_part/eco
CHECKS_TOP_RESULTS ?= build/lmap_top/results/ihp-sg13g2/lmap_top/eco
CHECKS_PART_SIGNOFF ?= build/signoff/lmap_part
CHECKS_TOP_SIGNOFF ?= build/signoff/lmap_top
CHECKS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
CHECKS_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

CHECKS_OPENROAD ?= openroad -no_splash -exit
CHECKS_ODB_PYTHON ?= openroad -python -no_splash -exit
CHECKS_STA ?= sta -no_init -exit
CHECKS_PYTHON ?= python3
CHECKS_IVERILOG ?= iverilog -g2012 -DFUNCTIONAL
CHECKS_VVP ?= vvp -n

# layout: sign-off's copy, else the flow's final database, else its latest stage
checks_latest = $(lastword $(filter-out %-failed.odb,$(sort $(wildcard $(1)/[1-6]_*.odb))))
CHECKS_PART_ODB ?= $(firstword $(wildcard $(CHECKS_PART_SIGNOFF)/layout/final.odb $(CHECKS_PART_RESULTS)/6_final.odb) \
  $(call checks_latest,$(CHECKS_PART_RESULTS)))
CHECKS_TOP_ODB ?= $(firstword $(wildcard $(CHECKS_TOP_SIGNOFF)/layout/final.odb $(CHECKS_TOP_RESULTS)/6_final.odb) \
  $(call checks_latest,$(CHECKS_TOP_RESULTS)))

# netlists in the same order, the last written from the database
CHECKS_PART_NETLIST ?= $(firstword $(wildcard $(CHECKS_PART_SIGNOFF)/layout/final.v $(CHECKS_PART_RESULTS)/6_final.v) \
  $(CHECKS_BUILD)/netlists/lmap_part.v)
CHECKS_TOP_NETLIST ?= $(firstword $(wildcard $(CHECKS_TOP_SIGNOFF)/layout/final.v $(CHECKS_TOP_RESULTS)/6_final.v) \
  $(CHECKS_BUILD)/netlists/lmap_top.v)

# sign-off's extracted parasitics and current files
CHECKS_CORNERS ?= slow fast
CHECKS_CORNER_slow = slow_1p08V_125C
CHECKS_CORNER_fast = fast_1p32V_m40C
CHECKS_PART_SPEF_slow ?= $(CHECKS_PART_SIGNOFF)/parasitics/$(CHECKS_CORNER_slow).spef
CHECKS_PART_SPEF_fast ?= $(CHECKS_PART_SIGNOFF)/parasitics/$(CHECKS_CORNER_fast).spef
CHECKS_TOP_SPEF_slow ?= $(CHECKS_TOP_SIGNOFF)/parasitics/$(CHECKS_CORNER_slow).spef
CHECKS_TOP_SPEF_fast ?= $(CHECKS_TOP_SIGNOFF)/parasitics/$(CHECKS_CORNER_fast).spef
CHECKS_PART_IR ?= $(CHECKS_PART_SIGNOFF)/ir
CHECKS_TOP_IR ?= $(CHECKS_TOP_SIGNOFF)/ir
CHECKS_SUPPLIES ?= VDD VSS
CHECKS_DENSITY_LEVELS ?= part top

# libraries by corner; the SRAM's fast view is characterised at -55 C
CHECKS_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
CHECKS_CELLS_slow ?= $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECKS_CELLS_fast ?= $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CHECKS_LIBS_slow ?= $(CHECKS_CELLS_slow) $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_slow_1p08V_125C.lib
CHECKS_LIBS_fast ?= $(CHECKS_CELLS_fast) $(CHECKS_KIT)/sg13g2_sram/lib/$(CHECKS_SRAM)_fast_1p32V_m55C.lib

# the partition's timing views, one a corner
CHECKS_PART_VIEWS ?= $(CHECKS_PART_RESULTS)
CHECKS_PART_LIB_slow ?= $(CHECKS_PART_VIEWS)/lmap_part_slow.lib
CHECKS_PART_LIB_fast ?= $(CHECKS_PART_VIEWS)/lmap_part_fast.lib
CHECKS_TECH_LEF ?= $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef

# simulation models
CHECKS_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CHECKS_SRAM_MODEL = $(CHECKS_KIT)/sg13g2_sram/verilog/$(CHECKS_SRAM).v
CHECKS_MODELS = $(CHECKS_SRAM_MODEL) $(CHECKS_BUILD)/models/sram_core.v $(CHECKS_BUILD)/models/sg13g2_cells.v

CHECKS_MODES ?= func mbist shift capture
CHECKS_PARTITIONS ?= u_part0 u_part1 u_part2 u_part3

# a check that can't find its input fails: $(call checks_need,FILE,CHECK)
checks_need = test -n "$(strip $(1))" -a -f "$(strip $(1))" || { echo "$(2): FAIL missing input $(or $(strip $(1)),(none))"; exit 1; }

# a simulation passes only with its PASS line: $(call checks_run,COMMAND,LOG,CHECK)
checks_run = $(1) > $(2) 2>&1; status=$$?; grep -v "sorry: ifnone" $(2) | tail -40; \
  if [ $$status -ne 0 ] || ! grep -q "^$(3): PASS" $(2); then \
    grep -q "^$(3): FAIL" $(2) || echo "$(3): FAIL no PASS line (exit $$status), see $(2)"; exit 1; fi

.PHONY: check-channels check-clock check-flat-timing checks-always check-current-density \
  sim-four-state sim-four-state-netlist sim-scan-shift sim-mbist sim-mbist-netlist sim-mbist-sdf

# written netlists
$(CHECKS_BUILD)/netlists/lmap_part.v: $(CHECKS_PART_ODB) checks/netlist.tcl
	@$(call checks_need,$(CHECKS_PART_ODB),netlist)
	mkdir -p $(dir $@)
	CHECKS_ODB=$(CHECKS_PART_ODB) CHECKS_NETLIST=$@ $(CHECKS_OPENROAD) checks/netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECKS_BUILD)/netlists/lmap_top.v: $(CHECKS_TOP_ODB) checks/netlist.tcl
	@$(call checks_need,$(CHECKS_TOP_ODB),netlist)
	mkdir -p $(dir $@)
	CHECKS_ODB=$(CHECKS_TOP_ODB) CHECKS_NETLIST=$@ $(CHECKS_OPENROAD) checks/netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# channels between the partitions
check-channels:
	@$(call checks_need,$(CHECKS_TOP_ODB),check-channels)
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_ODB_PYTHON) checks/channels.py --odb $(CHECKS_TOP_ODB) --limit 30 > $(CHECKS_BUILD)/channels.log 2>&1; \
	  status=$$?; grep -v ORD-0039 $(CHECKS_BUILD)/channels.log; exit $$status

# flat timing: one sta session for each mode and corner
define checks_corner
$(CHECKS_BUILD)/flat/$(1).spef: $$(wildcard $$(CHECKS_PART_SPEF_$(1)) $$(CHECKS_TOP_SPEF_$(1))) checks/spef_stitch.py
	@$$(call checks_need,$$(CHECKS_PART_SPEF_$(1)),check-flat-timing)
	@$$(call checks_need,$$(CHECKS_TOP_SPEF_$(1)),check-flat-timing)
	mkdir -p $$(dir $$@)
	$$(CHECKS_PYTHON) checks/spef_stitch.py --top $$(CHECKS_TOP_SPEF_$(1)) --block $$(CHECKS_PART_SPEF_$(1)) \
	  --instances $$(CHECKS_PARTITIONS) --out $$@
endef

define checks_session
$(CHECKS_BUILD)/flat/$(1)_$(2).txt: $(CHECKS_BUILD)/flat/$(2).spef $$(CHECKS_PART_NETLIST) $$(CHECKS_TOP_NETLIST) \
  $$(wildcard constraints/lmap_top/*.sdc constraints/*.sdc) checks/flat_timing.tcl checks/pin_timing.tcl
	@$$(call checks_need,$$(CHECKS_PART_NETLIST),check-flat-timing)
	@$$(call checks_need,$$(CHECKS_TOP_NETLIST),check-flat-timing)
	CHECKS_MODE=$(1) CHECKS_CORNER=$(2) CHECKS_LIBS="$$(CHECKS_LIBS_$(2))" \
	  CHECKS_PART_NETLIST=$$(CHECKS_PART_NETLIST) CHECKS_TOP_NETLIST=$$(CHECKS_TOP_NETLIST) \
	  CHECKS_SPEF=$(CHECKS_BUILD)/flat/$(2).spef CHECKS_SDC=constraints/lmap_top/$(1).sdc CHECKS_REPORT=$$@ \
	  CHECKS_CLOCK_REPORT=$(if $(filter func,$(1)),$(CHECKS_BUILD)/flat/$(1)_$(2).clock.tsv) \
	  CHECKS_PIN_REPORT=$(CHECKS_BUILD)/flat/$(1)_$(2).pins.gz CHECKS_PARTITIONS="$$(CHECKS_PARTITIONS)" \
	  CHECKS_SUPPLIES="$$(CHECKS_SUPPLIES)" \
	  $$(CHECKS_STA) checks/flat_timing.tcl > $$@.log 2>&1 || { grep -v "^$$$$" $$@.log | tail -5; exit 1; }
endef

# the top on the partition's views, for the comparison with flat timing pin by pin;
# the list of a corner's files changes when the variables name others, so that
# the sessions run again on them
define checks_view_files
$(CHECKS_BUILD)/views/$(1).files: checks-always
	@mkdir -p $$(dir $$@)
	@echo "$$(CHECKS_CELLS_$(1)) $$(CHECKS_PART_LIB_$(1)) $$(CHECKS_TOP_NETLIST) $$(CHECKS_TOP_SPEF_$(1))" | cmp -s - $$@ || \
	  echo "$$(CHECKS_CELLS_$(1)) $$(CHECKS_PART_LIB_$(1)) $$(CHECKS_TOP_NETLIST) $$(CHECKS_TOP_SPEF_$(1))" > $$@
endef

define checks_view_session
$(CHECKS_BUILD)/views/$(1)_$(2).pins.gz: $(CHECKS_BUILD)/views/$(2).files $$(CHECKS_TOP_NETLIST) \
  $$(wildcard $$(CHECKS_TOP_SPEF_$(2)) $$(CHECKS_PART_LIB_$(2)) $$(CHECKS_CELLS_$(2))) \
  $$(wildcard constraints/lmap_top/*.sdc constraints/*.sdc) checks/view_timing.tcl checks/pin_timing.tcl
	@$$(call checks_need,$$(CHECKS_TOP_NETLIST),check-flat-timing)
	@$$(call checks_need,$$(CHECKS_TOP_SPEF_$(2)),check-flat-timing)
	@$$(call checks_need,$$(CHECKS_PART_LIB_$(2)),check-flat-timing)
	mkdir -p $$(dir $$@)
	CHECKS_MODE=$(1) CHECKS_CORNER=$(2) CHECKS_LIBS="$$(CHECKS_CELLS_$(2))" CHECKS_VIEW_LIB=$$(CHECKS_PART_LIB_$(2)) \
	  CHECKS_TOP_NETLIST=$$(CHECKS_TOP_NETLIST) CHECKS_SPEF=$$(CHECKS_TOP_SPEF_$(2)) CHECKS_SDC=constraints/lmap_top/$(1).sdc \
	  CHECKS_PARTITIONS="$$(CHECKS_PARTITIONS)" CHECKS_SUPPLIES="$$(CHECKS_SUPPLIES)" CHECKS_PIN_REPORT=$$@ \
	  $$(CHECKS_STA) checks/view_timing.tcl > $$@.log 2>&1 || { grep -v "^$$$$" $$@.log | tail -5; exit 1; }
endef

$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_corner,$(corner))))
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_session,$(mode),$(corner)))))
$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_view_files,$(corner))))
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_view_session,$(mode),$(corner)))))

CHECKS_SESSIONS = $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_BUILD)/flat/$(mode)_$(corner).txt))
CHECKS_VIEW_SESSIONS = $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_BUILD)/views/$(mode)_$(corner).pins.gz))

# a view may be at most this much more optimistic than flat timing at any pin (ns);
# differences beyond the listing bound go to the breakdown table
CHECKS_VIEW_TOLERANCE ?= 0.010
CHECKS_VIEW_LISTING ?= 0.004

check-flat-timing: $(CHECKS_SESSIONS) $(CHECKS_VIEW_SESSIONS)
	@status=0; $(CHECKS_PYTHON) checks/flat_timing.py $(CHECKS_SESSIONS) || status=1; \
	$(CHECKS_PYTHON) checks/flat_views.py --tolerance $(CHECKS_VIEW_TOLERANCE) --listing $(CHECKS_VIEW_LISTING) \
	  --partitions $(CHECKS_PARTITIONS) $(foreach corner,$(CHECKS_CORNERS),--view-lib $(corner) $(CHECKS_PART_LIB_$(corner))) \
	  --table $(CHECKS_BUILD)/views/pins.tsv --breakdown $(CHECKS_BUILD)/views/optimistic.tsv \
	  $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),--session $(mode) $(corner) \
	    $(CHECKS_BUILD)/flat/$(mode)_$(corner).pins.gz $(CHECKS_BUILD)/views/$(mode)_$(corner).pins.gz)) || status=1; \
	exit $$status

# insertion delay and skew of clk across both levels, from the functional sessions
check-clock: $(CHECKS_BUILD)/flat/func_slow.txt $(CHECKS_BUILD)/flat/func_fast.txt
	@$(CHECKS_PYTHON) checks/clock_tree.py --clock clk --max-latency 4.6 --max-skew 0.8 --constraints constraints \
	  --arrivals slow=$(CHECKS_BUILD)/flat/func_slow.clock.tsv fast=$(CHECKS_BUILD)/flat/func_fast.clock.tsv

# current density of the supply grid at 1.25 times the workload's current
check-current-density:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for level in $(CHECKS_DENSITY_LEVELS); do \
	  if [ $$level = part ]; then odb="$(CHECKS_PART_ODB)"; folder=$(CHECKS_PART_IR); name=lmap_part; \
	  else odb="$(CHECKS_TOP_ODB)"; folder=$(CHECKS_TOP_IR); name=lmap_top; fi; \
	  files=""; for net in $(CHECKS_SUPPLIES); do files="$$files $$net=$$folder/$$net.current.csv"; done; \
	  $(CHECKS_ODB_PYTHON) checks/current_density.py --odb "$$odb" --lef $(CHECKS_TECH_LEF) --scale 1.25 \
	    --fraction 0.7 --name $$name --current $$files > $(CHECKS_BUILD)/current_density_$$name.log 2>&1 || status=1; \
	  grep -v ORD-0039 $(CHECKS_BUILD)/current_density_$$name.log; \
	  grep -q "^check-current-density $$name: PASS" $(CHECKS_BUILD)/current_density_$$name.log || status=1; \
	done; exit $$status

# simulation models made at run time from the kit's
$(CHECKS_BUILD)/models/sg13g2_cells.v: checks/models.py
	$(CHECKS_PYTHON) checks/models.py cells --out $@

$(CHECKS_BUILD)/models/sram_core.v: checks/models.py
	$(CHECKS_PYTHON) checks/models.py sram --out $@

# no control output unknown after reset, on the RTL and on both levels' netlists
$(CHECKS_BUILD)/four_state/rtl.vvp: checks/four_state_tb.sv checks/bench_ports.svh $(CHECKS_RTL) $(CHECKS_MODELS)
	mkdir -p $(dir $@)
	$(CHECKS_IVERILOG) -I checks -o $@ -s four_state_tb checks/four_state_tb.sv $(CHECKS_RTL) $(CHECKS_MODELS) \
	  > $@.log 2>&1 || { grep -v "sorry:" $@.log | tail -20; exit 1; }

$(CHECKS_BUILD)/four_state/netlist.vvp: checks/four_state_tb.sv checks/bench_ports.svh $(CHECKS_TOP_NETLIST) \
  $(CHECKS_PART_NETLIST) $(CHECKS_MODELS)
	mkdir -p $(dir $@)
	$(CHECKS_IVERILOG) -I checks -o $@ -s four_state_tb checks/four_state_tb.sv $(CHECKS_TOP_NETLIST) \
	  $(CHECKS_PART_NETLIST) $(CHECKS_MODELS) > $@.log 2>&1 || { grep -v "sorry:" $@.log | tail -20; exit 1; }

sim-four-state: $(CHECKS_BUILD)/four_state/rtl.vvp
	@$(call checks_run,$(CHECKS_VVP) $<,$(CHECKS_BUILD)/four_state/rtl.log,sim-four-state)

sim-four-state-netlist: $(CHECKS_BUILD)/four_state/netlist.vvp
	@$(call checks_run,$(CHECKS_VVP) $<,$(CHECKS_BUILD)/four_state/netlist.log,sim-four-state)

# scan shift through every chain, with the lengths traced in the databases
$(CHECKS_BUILD)/scan/chains.svh: $(CHECKS_TOP_ODB) $(CHECKS_PART_ODB) checks/scan_chains.py
	@$(call checks_need,$(CHECKS_TOP_ODB),sim-scan-shift)
	@$(call checks_need,$(CHECKS_PART_ODB),sim-scan-shift)
	mkdir -p $(dir $@)
	$(CHECKS_ODB_PYTHON) checks/scan_chains.py --top $(CHECKS_TOP_ODB) --part $(CHECKS_PART_ODB) --out $@ > $@.log 2>&1; \
	  status=$$?; grep -v ORD-0039 $@.log; exit $$status

$(CHECKS_BUILD)/scan/shift.vvp: checks/scan_shift_tb.sv checks/bench_ports.svh $(CHECKS_BUILD)/scan/chains.svh \
  $(CHECKS_TOP_NETLIST) $(CHECKS_PART_NETLIST) $(CHECKS_MODELS)
	$(CHECKS_IVERILOG) -I checks -I $(CHECKS_BUILD)/scan -o $@ -s scan_shift_tb checks/scan_shift_tb.sv \
	  $(CHECKS_TOP_NETLIST) $(CHECKS_PART_NETLIST) $(CHECKS_MODELS) > $@.log 2>&1 || { grep -v "sorry:" $@.log | tail -20; exit 1; }

sim-scan-shift: $(CHECKS_BUILD)/scan/shift.vvp
	@$(call checks_run,$(CHECKS_VVP) $<,$(CHECKS_BUILD)/scan/shift.log,sim-scan-shift)

# memory bist through the tap on both levels' netlists: a clean run, one stuck
# bit in each of the eight macros in turn, the same bit in all four map stores
# and in all four demap stores, and a write that also writes the next word
# (u_part2's demap store) or the word before it (u_part3's map store). Fail
# flag 2k is partition k's demap store, 2k+1 its map store.
$(CHECKS_BUILD)/mbist/netlist.vvp: checks/mbist_tb.sv checks/bench_ports.svh $(CHECKS_TOP_NETLIST) \
  $(CHECKS_PART_NETLIST) $(CHECKS_MODELS)
	mkdir -p $(dir $@)
	$(CHECKS_IVERILOG) -I checks -o $@ -s mbist_tb checks/mbist_tb.sv $(CHECKS_TOP_NETLIST) \
	  $(CHECKS_PART_NETLIST) $(CHECKS_MODELS) > $@.log 2>&1 || { grep -v "sorry:" $@.log | tail -20; exit 1; }

CHECKS_MBIST_STORES = demap map
CHECKS_MBIST_SINGLE = $(foreach part,0 1 2 3,$(foreach store,$(CHECKS_MBIST_STORES),$(store)$(part)))
CHECKS_MBIST_RUNS ?= pass $(CHECKS_MBIST_SINGLE) all_map all_demap up down
CHECKS_MBIST_pass = +run=pass +expect_fail=00
CHECKS_MBIST_demap0 = +run=demap0 +stuck_store=u_demap_store +stuck_partition=u_part0 +expect_fail=01
CHECKS_MBIST_map0 = +run=map0 +stuck_store=u_map_store +stuck_partition=u_part0 +expect_fail=02
CHECKS_MBIST_demap1 = +run=demap1 +stuck_store=u_demap_store +stuck_partition=u_part1 +expect_fail=04
CHECKS_MBIST_map1 = +run=map1 +stuck_store=u_map_store +stuck_partition=u_part1 +expect_fail=08
CHECKS_MBIST_demap2 = +run=demap2 +stuck_store=u_demap_store +stuck_partition=u_part2 +expect_fail=10
CHECKS_MBIST_map2 = +run=map2 +stuck_store=u_map_store +stuck_partition=u_part2 +expect_fail=20
CHECKS_MBIST_demap3 = +run=demap3 +stuck_store=u_demap_store +stuck_partition=u_part3 +expect_fail=40
CHECKS_MBIST_map3 = +run=map3 +stuck_store=u_map_store +stuck_partition=u_part3 +expect_fail=80
CHECKS_MBIST_all_map = +run=all_map +stuck_store=u_map_store +expect_fail=aa
CHECKS_MBIST_all_demap = +run=all_demap +stuck_store=u_demap_store +expect_fail=55
CHECKS_MBIST_up = +run=up +couple_store=u_demap_store +couple_partition=u_part2 \
  +couple_aggressor=90 +couple_victim=91 +expect_fail=10
CHECKS_MBIST_down = +run=down +couple_store=u_map_store +couple_partition=u_part3 \
  +couple_aggressor=170 +couple_victim=169 +expect_fail=80

sim-mbist-netlist: $(addprefix $(CHECKS_BUILD)/mbist/run_,$(addsuffix .log,$(CHECKS_MBIST_RUNS)))
	@for run in $(CHECKS_MBIST_RUNS); do grep -h "^sim-mbist-netlist:" $(CHECKS_BUILD)/mbist/run_$$run.log; done
	@echo "sim-mbist-netlist: PASS runs $(CHECKS_MBIST_RUNS) gave their expected flags"

$(CHECKS_BUILD)/mbist/run_%.log: $(CHECKS_BUILD)/mbist/netlist.vvp
	@start=$$(date +%s); $(call checks_run,$(CHECKS_VVP) $< $(CHECKS_MBIST_$*),$@.tmp,sim-mbist-netlist) && \
	  echo "run time $$(($$(date +%s) - start)) s" >> $@.tmp && mv $@.tmp $@

# the same runs back-annotated: sdf of each level at each corner, written from
# sign-off's parasitics one corner a session, and simulated with the kit's
# timed models
CHECKS_SDF_CORNERS ?= $(CHECKS_CORNERS)
CHECKS_MBIST_SDF_RUNS ?= pass map1
CHECKS_IVERILOG_TIMED ?= iverilog -g2012 -gspecify -ginterconnect
CHECKS_TIMED_MODELS = $(CHECKS_SRAM_MODEL) $(CHECKS_BUILD)/models/sram_core.v $(CHECKS_BUILD)/models/sg13g2_cells_timed.v

$(CHECKS_BUILD)/models/sg13g2_cells_timed.v: checks/models.py
	$(CHECKS_PYTHON) checks/models.py timed --out $@

define checks_sdf
$(CHECKS_BUILD)/sdf/lmap_part_$(1).sdf: $$(CHECKS_PART_NETLIST) $$(CHECKS_PART_SPEF_$(1)) \
  $$(wildcard constraints/lmap_part/*.sdc constraints/*.sdc) checks/sdf.tcl
	@$$(call checks_need,$$(CHECKS_PART_NETLIST),sim-mbist-sdf)
	@$$(call checks_need,$$(CHECKS_PART_SPEF_$(1)),sim-mbist-sdf)
	mkdir -p $$(dir $$@)
	CHECKS_DESIGN=lmap_part CHECKS_CORNER=$(1) CHECKS_LIBS="$$(CHECKS_LIBS_$(1))" CHECKS_NETLIST=$$(CHECKS_PART_NETLIST) \
	  CHECKS_SPEF=$$(CHECKS_PART_SPEF_$(1)) CHECKS_SDC=constraints/lmap_part/mbist.sdc CHECKS_SDF=$$@ \
	  $$(CHECKS_STA) checks/sdf.tcl > $$@.log 2>&1 || { grep -v "^$$$$" $$@.log | tail -5; exit 1; }

$(CHECKS_BUILD)/sdf/lmap_top_$(1).sdf: $$(CHECKS_TOP_NETLIST) $$(CHECKS_TOP_SPEF_$(1)) $$(CHECKS_PART_LIB_$(1)) \
  $$(wildcard constraints/lmap_top/*.sdc constraints/*.sdc) checks/sdf.tcl
	@$$(call checks_need,$$(CHECKS_TOP_NETLIST),sim-mbist-sdf)
	@$$(call checks_need,$$(CHECKS_TOP_SPEF_$(1)),sim-mbist-sdf)
	@$$(call checks_need,$$(CHECKS_PART_LIB_$(1)),sim-mbist-sdf)
	mkdir -p $$(dir $$@)
	CHECKS_DESIGN=lmap_top CHECKS_CORNER=$(1) CHECKS_LIBS="$$(CHECKS_LIBS_$(1)) $$(CHECKS_PART_LIB_$(1))" \
	  CHECKS_NETLIST=$$(CHECKS_TOP_NETLIST) CHECKS_SPEF=$$(CHECKS_TOP_SPEF_$(1)) CHECKS_SDC=constraints/lmap_top/mbist.sdc \
	  CHECKS_SDF=$$@ $$(CHECKS_STA) checks/sdf.tcl > $$@.log 2>&1 || { grep -v "^$$$$" $$@.log | tail -5; exit 1; }

# the partitions' own sdf gives their timing, so the top's leaves their cells out
$(CHECKS_BUILD)/sdf/sim/lmap_part_$(1).sdf: $(CHECKS_BUILD)/sdf/lmap_part_$(1).sdf $$(CHECKS_PART_NETLIST) checks/sdf_names.py
	$$(CHECKS_PYTHON) checks/sdf_names.py sdf $$< --netlist $$(CHECKS_PART_NETLIST) --out $$@ \
	  --drop-sinks sg13g2_antennanp --macros $$(CHECKS_SRAM)

$(CHECKS_BUILD)/sdf/sim/lmap_top_$(1).sdf: $(CHECKS_BUILD)/sdf/lmap_top_$(1).sdf $$(CHECKS_TOP_NETLIST) checks/sdf_names.py
	$$(CHECKS_PYTHON) checks/sdf_names.py sdf $$< --netlist $$(CHECKS_TOP_NETLIST) --out $$@ \
	  --drop-cells lmap_part --drop-sinks sg13g2_antennanp --macros $$(CHECKS_SRAM)

$(CHECKS_BUILD)/mbist/sdf_$(1)_%.log: $(CHECKS_BUILD)/mbist/timed.vvp $(CHECKS_BUILD)/sdf/sim/lmap_top_$(1).sdf \
  $(CHECKS_BUILD)/sdf/sim/lmap_part_$(1).sdf
	@start=$$$$(date +%s); $$(call checks_run,$$(CHECKS_VVP) $$< $$(CHECKS_MBIST_$$*) +check=sim-mbist-sdf \
	  +sdf_top=$(CHECKS_BUILD)/sdf/sim/lmap_top_$(1).sdf +sdf_part=$(CHECKS_BUILD)/sdf/sim/lmap_part_$(1).sdf,$$@.tmp,sim-mbist-sdf) && \
	  { ! grep -q "SDF ERROR\|VPI error" $$@.tmp || { grep -m5 "SDF ERROR\|VPI error" $$@.tmp; \
	    echo "sim-mbist-sdf: FAIL $(1) $$*: the sdf was not read whole, see $$@.tmp"; exit 1; }; } && \
	  echo "run time $$$$(($$$$(date +%s) - start)) s" >> $$@.tmp && mv $$@.tmp $$@
endef

$(foreach corner,$(CHECKS_SDF_CORNERS),$(eval $(call checks_sdf,$(corner))))

$(CHECKS_BUILD)/sdf/sim/lmap_part.v: $(CHECKS_PART_NETLIST) checks/sdf_names.py
	@$(call checks_need,$(CHECKS_PART_NETLIST),sim-mbist-sdf)
	$(CHECKS_PYTHON) checks/sdf_names.py netlist $< --out $@

$(CHECKS_BUILD)/sdf/sim/lmap_top.v: $(CHECKS_TOP_NETLIST) checks/sdf_names.py
	@$(call checks_need,$(CHECKS_TOP_NETLIST),sim-mbist-sdf)
	$(CHECKS_PYTHON) checks/sdf_names.py netlist $< --out $@

# the macro's timed view needs FUNCTIONAL left undefined
$(CHECKS_BUILD)/mbist/timed.vvp: checks/mbist_tb.sv checks/bench_ports.svh $(CHECKS_BUILD)/sdf/sim/lmap_top.v \
  $(CHECKS_BUILD)/sdf/sim/lmap_part.v $(CHECKS_TIMED_MODELS)
	mkdir -p $(dir $@)
	$(CHECKS_IVERILOG_TIMED) -I checks -o $@ -s mbist_tb checks/mbist_tb.sv $(CHECKS_BUILD)/sdf/sim/lmap_top.v \
	  $(CHECKS_BUILD)/sdf/sim/lmap_part.v $(CHECKS_TIMED_MODELS) > $@.log 2>&1 || \
	  { grep -v "sorry:\|Timing checks are not supported" $@.log | tail -20; exit 1; }

CHECKS_SDF_LOGS = $(foreach corner,$(CHECKS_SDF_CORNERS),$(foreach run,$(CHECKS_MBIST_SDF_RUNS),$(CHECKS_BUILD)/mbist/sdf_$(corner)_$(run).log))

sim-mbist-sdf: $(CHECKS_SDF_LOGS)
	@for log in $(CHECKS_SDF_LOGS); do grep -h "^sim-mbist-sdf:" $$log; done
	@echo "sim-mbist-sdf: PASS runs $(CHECKS_MBIST_SDF_RUNS) at $(CHECKS_SDF_CORNERS) gave their expected flags"

# the same runs on the RTL
$(CHECKS_BUILD)/mbist/rtl.vvp: checks/mbist_tb.sv checks/bench_ports.svh $(CHECKS_RTL) $(CHECKS_MODELS)
	mkdir -p $(dir $@)
	$(CHECKS_IVERILOG) -I checks -o $@ -s mbist_tb checks/mbist_tb.sv $(CHECKS_RTL) $(CHECKS_MODELS) \
	  > $@.log 2>&1 || { grep -v "sorry:" $@.log | tail -20; exit 1; }

sim-mbist: $(addprefix $(CHECKS_BUILD)/mbist/rtl_,$(addsuffix .log,$(CHECKS_MBIST_RUNS)))
	@for run in $(CHECKS_MBIST_RUNS); do grep -h "^sim-mbist:" $(CHECKS_BUILD)/mbist/rtl_$$run.log; done
	@echo "sim-mbist: PASS runs $(CHECKS_MBIST_RUNS) gave their expected flags"

$(CHECKS_BUILD)/mbist/rtl_%.log: $(CHECKS_BUILD)/mbist/rtl.vvp
	@$(call checks_run,$(CHECKS_VVP) $< $(CHECKS_MBIST_$*) +check=sim-mbist,$@.tmp,sim-mbist) && mv $@.tmp $@

include checks/tm2.mk
include checks/antenna.mk
include checks/workload.mk

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(checks_default_goal)

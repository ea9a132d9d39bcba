source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(LMAP_ECO_SOURCE)

# signoff's extraction of the routed top, one file a corner, ahead of the
# constraints, since the port budgets count from the mean clock arrival
set corners $::env(CORNERS)
foreach corner $corners {
  log_cmd read_spef -corner $corner [glob $::env(LMAP_ECO_PARASITICS)/${corner}_*.spef]
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(LMAP_SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
est::set_parasitics_src placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_report {stage corners} {
  foreach corner $corners {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    utl::info FLW 880 [format "%s %s: worst setup %.3f ns, worst hold %.3f ns" $stage $corner $setup $hold]
  }
}

source $::env(LMAP_FLOW)/lmap_top/clock_repair.tcl
source $::env(LMAP_FLOW)/lmap_top/port_buffers.tcl
source $::env(LMAP_FLOW)/common/block_antennas.tcl

# One round: repair on the parasitics at hand, then legalize the new and
# resized cells only and route every net on them again.
proc eco_round {round setup_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  source $::env(LMAP_FLOW)/lmap_top/route_layers.tcl
  log_cmd global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  clock_partition_drivers eco$round
  eco_clock_fanout $round
  eco_clock_slew $round 0.19
  eco_clock_balance $round 0.50
  eco_report "round $round clocks" $::env(CORNERS)
  if {$round == 1} {
    eco_port_buffers
  }
  log_cmd repair_design -slew_margin 20 -cap_margin 20
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  log_cmd repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -skip_buffer_removal
  eco_report "round $round repaired" $::env(CORNERS)
  # a new gate that a partition drives, or a partition input on a new net,
  # gets its diode
  set diodes [lmap_block_antennas eco${round}_partition_antenna $::env(LMAP_ANTENNA_OFFSET)]
  utl::info FLW 882 "round $round: [llength $diodes] diodes added beside the partitions' pins and the gates they drive"

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 881 "round $round: [llength $changed] cells added or resized, [dict size $touched] nets rerouted"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
  log_cmd detailed_route {*}$arguments
  for {set repair 1} {$repair <= 3 && [check_antennas]} {incr repair} {
    repair_antennas
    log_cmd detailed_route {*}$arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    error "the top has unrouted nets after round $round of the ECO"
  }
}

eco_report before $corners
eco_round 1 0.1

# The first round times its new wires from placement, which misses the long
# ones. The routed top is extracted here with the kit's rules, its capacitance
# taken 1.12 and 0.88 times at the slow and fast corners as signoff takes it,
# and a second round repairs what is left with a larger setup margin.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $::env(RESULTS_DIR)/6_0_eco_$corner.spef
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set stream [open $scaled w]
  puts -nonewline $stream $corner_text
  close $stream
  log_cmd read_spef -corner $corner $scaled
  file delete $scaled
}
unset text
file delete $nominal
eco_report routed $corners
eco_round 2 0.2

# fill and supplies; the extraction is left to the final report and signoff
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
$block destroyParasitics [$block getNets]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(LMAP_ECO_SOURCE)

# signoff's extraction of the routed partition, one file a corner
# The parasitics go in ahead of the constraints, since the port budgets count
# from the mean clock arrival that the constraints measure. Nets that the edits
# touch are estimated from placement instead.
set ::eco_corners $::env(CORNERS)
foreach corner $::eco_corners {
  log_cmd read_spef -corner $corner [glob $::env(LMAP_ECO_PARASITICS)/${corner}_*.spef]
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(LMAP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
est::set_parasitics_src placement

proc eco_report {stage} {
  foreach corner $::eco_corners {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    utl::info FLW 860 [format "%s %s: worst setup %.3f ns, worst hold %.3f ns" $stage $corner $setup $hold]
  }
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# edits
remove_fillers
source $::env(LMAP_FLOW)/common/route_layers.tcl
log_cmd global_route -start_incremental
source $::env(LMAP_FLOW)/lmap_part/eco_edits.tcl
eco_report edited

# An edit can put a store's pin or a gate that a store drives on a new net, so
# such pins get their diodes first. Only the new and resized cells are
# legalised, and every net on them is rerouted.
source $::env(LMAP_FLOW)/common/block_antennas.tcl
proc eco_route {} {
  set diodes [lmap_block_antennas eco_store_antenna $::env(LMAP_ANTENNA_OFFSET)]
  utl::info FLW 862 "[llength $diodes] diodes added beside the stores' pins and the gates they drive"
  lappend ::eco_cells {*}$diodes
  set block [ord::get_db_block]
  set changed [lmap name $::eco_cells { $block findInst $name }]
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

  set touched {}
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
  utl::info FLW 861 "[llength $changed] cells changed, [dict size $touched] nets rerouted"
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
  log_cmd detailed_route {*}$arguments
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    log_cmd detailed_route {*}$arguments
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    error "the partition has unrouted nets after the ECO"
  }
}
eco_route

# second round on the routed wires
# Placement estimates overstate the long wires of the new cells, which left
# some holds short. The partition is extracted with the kit's rules, its
# capacitance taken 1.12 and 0.88 times at the slow and fast corners as signoff
# takes it, and the hold repair runs once more.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $nominal
set stream [open $nominal]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {$corner ni $::eco_corners} {
    continue
  }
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
eco_report routed

set ::eco_cells {}
log_cmd global_route -start_incremental
eco_repair_hold
eco_report edited
eco_route

# fill and supplies
# The extraction is dropped from the database, since the final report and
# signoff extract again.
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set block [ord::get_db_block]
$block destroyParasitics [$block getNets]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

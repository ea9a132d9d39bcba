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

proc eco_report {stage corners} {
  foreach corner $corners {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    utl::info FLW 880 [format "%s %s: worst setup %.3f ns, worst hold %.3f ns" $stage $corner $setup $hold]
  }
}
eco_report before $corners

# cells as they stand, to find what the repair changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The repair keeps a margin, because the nets it touches are timed from
# placement estimates until signoff extracts them again.
remove_fillers
source $::env(LMAP_FLOW)/lmap_top/route_layers.tcl
log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
log_cmd repair_design -slew_margin 10 -cap_margin 10
log_cmd repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap
log_cmd repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
eco_report repaired $corners

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Only new and resized cells are legalized; every net on them is rerouted.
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
utl::info FLW 881 "[llength $changed] cells added or resized, [dict size $touched] nets rerouted"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
log_cmd detailed_route {*}$arguments
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  log_cmd detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}

# fill and supplies; the extraction is left to the final report and signoff
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
$block destroyParasitics [$block getNets]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

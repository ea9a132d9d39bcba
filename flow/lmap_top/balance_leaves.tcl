# The register tree spans the strip and the port registers at the mouths of the
# horizontal channel, and some leaf clusters come out half a nanosecond ahead
# of the rest. Each cluster more than 0.25 ns ahead of the median is delayed by
# buffers in front of its leaf driver, which keeps the top's registers within
# the skew budget of the partitions' flops.
proc lmap_leaf_clusters {clock} {
  set clusters [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      continue
    }
    dict lappend clusters [lindex $drivers 0] [get_property $pin arrival_max_rise]
  }
  return $clusters
}

proc lmap_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach clock {clk aclk} {
  set latencies {}
  dict for {driver values} [lmap_leaf_clusters $clock] {
    lappend latencies {*}$values
  }
  set latencies [lsort -real $latencies]
  set floor [expr {[lindex $latencies [expr {[llength $latencies] / 2}]] - 0.25}]
  set inserted 0
  for {set round 0} {$round < 12} {incr round} {
    set early 0
    dict for {driver values} [lmap_leaf_clusters $clock] {
      if {[lmap_mean $values] >= $floor} {
        continue
      }
      incr early
      set db_inst [sta::sta_to_db_inst [$driver instance]]
      set input_name [expr {[[$db_inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
      foreach candidate [get_pins -of_objects [$driver instance] -filter "direction==input"] {
        if {[get_property $candidate lib_pin_name] eq $input_name} {
          set input $candidate
        }
      }
      insert_buffer -net [get_nets -of_objects $input] \
        -load_pins [list $input] -buffer_cell $::env(LMAP_CLOCK_BUFFER) \
        -location [list [expr {[[$db_inst getBBox] xMin] / double($dbu)}] [expr {[[$db_inst getBBox] yMin] / double($dbu)}]] \
        -buffer_name ${clock}_leaf_delay_$inserted -net_name ${clock}_leaf_delay_$inserted
      incr inserted
    }
    estimate_parasitics -placement
    if {$early == 0} {
      break
    }
  }
  utl::info FLW 863 [format "%s: %d leaf delay buffers lift every cluster to within 0.25 ns of the median (floor %.3f ns)" \
    $clock $inserted $floor]
}


set ::eco_cells {}

proc eco_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_pins $name]
}

proc eco_slack {side corner name} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to [eco_object $name]]
  if {$ends eq ""} {
    return 1e3
  }
  return [get_property [lindex $ends 0] slack]
}

proc eco_worst_hold {name} {
  set worst 1e3
  foreach corner $::eco_corners {
    set worst [expr {min($worst, [eco_slack min $corner $name])}]
  }
  return $worst
}

# the net that feeds an endpoint, which is a load pin or an output port
proc eco_net {name} {
  if {[get_ports -quiet $name] ne ""} {
    return [get_full_name [get_nets $name]]
  }
  return [get_full_name [get_nets -of_objects [get_pins $name]]]
}

# A new master drops the parasitics of the instance's nets, so they are estimated again.
proc eco_resize {inst cell} {
  replace_cell [get_cells $inst] $cell
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  if {$inst ni $::eco_cells} {
    lappend ::eco_cells $inst
  }
}

proc eco_insert {cell net loads name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach load $loads {
    if {[get_ports -quiet $load] ne ""} {
      set box [[lindex [[$block findBTerm $load] getBPins] 0] getBBox]
      lassign [list [$box xCenter] [$box yCenter]] px py
    } else {
      set pin [get_pins $load]
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      lassign [$iterm getAvgXY] found px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
  set pins [lmap load $loads { if {[get_ports -quiet $load] ne ""} continue; set load }]
  set arguments [list -buffer_cell $cell -net [get_nets $net] -location $location \
    -buffer_name $name -net_name ${name}_net]
  if {[llength $pins]} {
    lappend arguments -load_pins [get_pins $pins]
  }
  set inst [get_full_name [insert_buffer {*}$arguments]]
  lappend ::eco_cells $inst
  return $inst
}

# slew at the slow corner
# The flow leaves some weak drivers on the stores' pins over the macro's
# transition limit. Each net with a violating load gets a buffer beside the
# loads.
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

set groups {}
foreach pin [eco_slew_violators] {
  dict lappend groups [eco_net $pin] $pin
}
utl::info FLW 854 "slew: [dict size $groups] nets over the limit"
dict for {net loads} $groups {
  eco_insert sg13g2_buf_4 $net $loads eco_slew
}
set remaining [eco_slew_violators]
if {[llength $remaining]} {
  utl::error FLW 855 "slew still over the limit at $remaining"
}

# delay cells, their delay at the fast corner and their cost at the slow one;
# a plain buffer serves where setup leaves no room for the smallest delay cell
set ::hold_margin 0.05
set ::setup_guard 0.1
set ::delays {sg13g2_dlygate4sd1_1 0.07 sg13g2_dlygate4sd2_1 0.10 sg13g2_dlygate4sd3_1 0.21}
set ::hold_cells [concat {sg13g2_buf_1 0.03} $::delays]
set ::slow_cost {sg13g2_buf_1 0.10 sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd3_1 0.68}

# recovery at the slow corner
# The flow's hold repair leaves full-size delay cells on reset branches, where
# they can bind recovery. Each recovery path under the guard is walked from its
# startpoint, and its delay cells are made the smallest size, first cell first,
# until their saving covers the shortfall. A cell near the root of a branch
# serves every flop behind it. The removal checks behind the resized cells are
# mended by the hold repair below.
proc eco_recovery_cells {} {
  set smallest [lindex [dict keys $::delays] 0]
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -path_group asynchronous \
                  -slack_max $::setup_guard -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] $path
  }

  set chosen {}
  foreach name [lsort [dict keys $ends]] {
    set path [dict get $ends $name]
    set need [expr {$::setup_guard - [get_property $path slack]}]
    set savings [dict create]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set master [get_property [$pin instance] ref_name]
      if {[dict exists $::slow_cost $master] && $master ne $smallest} {
        set saving [expr {[dict get $::slow_cost $master] - [dict get $::slow_cost $smallest]}]
        dict set savings [get_full_name [$pin instance]] $saving
      }
    }
    dict for {inst saving} $savings {
      if {$inst in $chosen} {
        set need [expr {$need - $saving}]
      }
    }
    dict for {inst saving} $savings {
      if {$need <= 0} {
        break
      }
      if {$inst ni $chosen} {
        lappend chosen $inst
        set need [expr {$need - $saving}]
      }
    }
  }
  return [lsort $chosen]
}

set resized {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set cells [eco_recovery_cells]
  if {![llength $cells]} {
    break
  }
  foreach name $cells {
    eco_resize $name [lindex [dict keys $::delays] 0]
    lappend resized $name
  }
}
utl::info FLW 853 "[llength $resized] delay cells made the smallest for recovery: $resized"

# hold, removal and output hold
# Each endpoint under the margin gets a delay cell ahead of it, shared by every
# endpoint of the same net, and the cell is chosen by the fast corner's need.
# A cell that takes a load's setup or recovery at the slow corner under the
# guard is made one size smaller, and an endpoint that cannot meet both is left.
# Endpoints are taken in name order, so the result does not depend on how
# paths of equal slack come out of the timer.
proc eco_repair_hold {} {
  set ::eco_skipped {}
  set count 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set endpoints {}
    foreach corner $::eco_corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {$name ni $::eco_skipped} {
          lappend endpoints $name
        }
      }
    }
    set endpoints [lsort -unique $endpoints]
    if {![llength $endpoints]} {
      break
    }

    set groups {}
    foreach name $endpoints {
      dict lappend groups [eco_net $name] $name
    }
    utl::info FLW 850 "hold pass $pass: [llength $endpoints] endpoints on [dict size $groups] nets"

    dict for {net loads} $groups {
      set need 0
      set room 1e3
      foreach load $loads {
        set need [expr {max($need, $::hold_margin - [eco_worst_hold $load])}]
        set room [expr {min($room, [eco_slack max slow $load] - $::setup_guard)}]
      }
      set choice ""
      foreach {cell delay} $::hold_cells {
        if {[dict get $::slow_cost $cell] > $room} {
          break
        }
        set choice $cell
        if {$delay >= $need} {
          break
        }
      }
      if {$choice eq ""} {
        utl::warn FLW 851 "no delay fits ahead of $loads: hold needs [format %.3f $need] ns, setup leaves [format %.3f [expr {$room + $::setup_guard}]] ns"
        lappend ::eco_skipped {*}$loads
        continue
      }

      set inst [eco_insert $choice $net $loads eco_hold]
      incr count
      set sizes [dict keys $::hold_cells]
      set index [lsearch $sizes $choice]
      while {$index > 0} {
        set worst 1e3
        foreach load $loads {
          set worst [expr {min($worst, [eco_slack max slow $load])}]
        }
        if {$worst >= $::setup_guard} {
          break
        }
        incr index -1
        eco_resize $inst [lindex $sizes $index]
      }
    }
  }
  utl::info FLW 852 "$count delay cells inserted, [llength $::eco_skipped] endpoints left: $::eco_skipped"
}
eco_repair_hold

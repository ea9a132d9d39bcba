# clock corrections after the tree is built and in the ECO, timed at the slow
# corner

# Latest clk arrival at each top register and SRAM-free leaf cluster, grouped
# by the buffer that drives it.
proc eco_clock_clusters {clock} {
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
    dict lappend clusters [get_full_name [lindex $drivers 0]] [get_property $pin arrival_max_rise]
  }
  return $clusters
}

# The partitions' views carry their own tree as a clock tree path, so a
# partition's registers see its clk pin's arrival plus that latency.
proc eco_partition_latency {} {
  set latency {}
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    set stream [open $path]
    set text [read $stream]
    close $stream
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)"
      if {![regexp $pattern $text -> value]} {
        error "no $type in $path"
      }
      lappend latency $value
    }
  }
  return $latency
}

# A net whose pins change loses its routed wire, so that the incremental
# global route builds it afresh rather than fail on a wire that no longer
# reaches its pins (GRT-0703).
proc eco_unroute {nets} {
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_db_net {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
}

proc eco_insert_stage {pin cell name x y} {
  set before [eco_db_net $pin]
  insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $cell \
    -location [list $x $y] -buffer_name $name -net_name $name
  eco_unroute [list $before [eco_db_net $pin]]
}

# A partition's clk pin came out of the tree on a long shared wire, with up to
# 1.2 ns of slew, and the partition's own tree then runs later than its view
# says. Each pin gets the tree's buffer of its own right in front of it.
proc clock_partition_drivers {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lmap_part"} {
      continue
    }
    set iterm [$inst findITerm clk]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu) - 6.0}]
    set loads 0
    set near 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found dx dy
        set near [expr {abs($dx / double($dbu) - $x) + abs($dy / double($dbu) - $y) < 30.0}]
      } else {
        incr loads
      }
    }
    if {$loads == 1 && $near} {
      continue
    }
    eco_insert_stage [get_pins [$inst getName]/clk] $::env(LMAP_CLOCK_BUFFER) clk_partition_driver_${tag}_$added $x $y
    incr added
  }
  utl::info FLW 886 "$added partition clk pins given a driver of their own"
}

# Skew is judged over every register of both levels. The partitions' clk pins
# come out of routing up to half a nanosecond apart, and some of the top's
# leaf clusters lead the rest, so the early partitions get a chain of buffers
# in front of their clk pin and the early clusters one in front of their leaf
# driver. The window counts down from the latest group as it stands at the
# start, leaving out the latest 1%, which are outliers of the routed tree
# and are reported rather than chased; a group whose own spread leaves no
# room below that point is left alone, so the tree is never pushed later as a
# whole.
proc eco_clock_groups {inside_min inside_max} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lmap_part"} {
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      dict set groups partition:[$inst getName] [list [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
    }
  }
  dict for {driver values} [eco_clock_clusters clk] {
    dict set groups leaf:$driver [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $groups
}

proc eco_clock_balance {round window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [eco_partition_latency] inside_min inside_max
  set cell $::env(LMAP_CLOCK_BUFFER)
  set lasts {}
  dict for {name span} [eco_clock_groups $inside_min $inside_max] {
    lappend lasts [lindex $span 1]
  }
  set lasts [lsort -real $lasts]
  set outliers [expr {int(ceil(0.01 * [llength $lasts]))}]
  set latest [lindex $lasts end-$outliers]
  set floor [expr {$latest - $window}]
  set headroom 0.12
  set stages [dict create]
  set added 0
  set early 0

  for {set pass 0} {$pass < 12} {incr pass} {
    set early 0
    set lifted 0
    dict for {name span} [eco_clock_groups $inside_min $inside_max] {
      lassign $span first last
      if {$first >= $floor} {
        continue
      }
      incr early
      if {$last + $headroom > $latest || ([dict exists $stages $name] && [dict get $stages $name] >= 10)} {
        continue
      }
      dict incr stages $name
      incr lifted
      lassign [split $name :] kind object
      if {$kind eq "partition"} {
        set pin_box [[[$block findInst $object] findITerm clk] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set y [expr {[[[$block findInst $object] getBBox] yMin] / double($dbu) - 6.0}]
        eco_insert_stage [get_pins $object/clk] $cell clk_partition_delay_${round}_$added $x $y
      } else {
        set db_inst [sta::sta_to_db_inst [[get_pins $object] instance]]
        set input_name [expr {[[$db_inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set input [get_pins [get_full_name [[get_pins $object] instance]]/$input_name]
        eco_insert_stage $input $cell clk_leaf_delay_${round}_$added \
          [expr {[[$db_inst getBBox] xMin] / double($dbu)}] [expr {[[$db_inst getBBox] yMin] / double($dbu)}]
      }
      incr added
    }
    if {$lifted == 0} {
      break
    }
  }
  utl::info FLW 883 [format "round %s: %d clock delay stages in %d groups; window %.2f ns below %.3f ns, %d groups still early, %d later than %.3f ns (latest %.3f ns)" \
    $round $added [dict size $stages] $window $latest $early $outliers $latest [lindex $lasts end]]
}

# Buffers that insert_buffer adds leave their new net a signal net, so every
# net below a clock net through a buffer, an inverter or a clock gate is
# marked a clock net before the clock steps look for theirs.
proc clock_mark_nets {} {
  set block [ord::get_db_block]
  foreach port {clk aclk tck} {
    [[$block findBTerm $port] getNet] setSigType CLOCK
  }
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend queue $net
    }
  }
  set marked 0
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]
          && ![string match sg13g2_*lgcp_* $master]} {
        continue
      }
      if {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        set below [$output getNet]
        if {[$output isOutputSignal] && $below ne "NULL" && [$below getSigType] ne "CLOCK"} {
          $below setSigType CLOCK
          lappend queue $below
          incr marked
        }
      }
    }
  }
  utl::info FLW 887 "$marked nets below the clock roots marked as clock nets"
}

# The kit's fanout limit of 8 binds clock drivers too, and the tree builder
# leaves one over it now and then (tck's root drove 16). The far loads move
# to a buffer of their own beside them, leaving seven and the new buffer.
proc eco_clock_fanout {round} {
  clock_mark_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= 8} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far [lsort -real -decreasing -index 1 [lmap load $loads {
      lassign [$load getAvgXY] found x y
      list $load [expr {abs($x - $dx) + abs($y - $dy)}]
    }]]
    set moved [lmap pair [lrange $far 0 end-7] { lindex $pair 0 }]
    set sx 0
    set sy 0
    set pins {}
    foreach iterm $moved {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set n [llength $moved]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $::env(LMAP_CLOCK_BUFFER) \
      -location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]] \
      -buffer_name clk_fanout_${round}_$count -net_name clk_fanout_${round}_$count
    eco_unroute [list $net [[lindex $moved 0] getNet]]
    incr count
  }
  utl::info FLW 882 "round $round: $count clock drivers over a fanout of 8 split"
}

# Clock pins must see at most 150 ps of slew at the typical corner, which is
# about 190 ps at the slow one. A slow leaf gets the tree's buffer as its
# driver, and if it already has it, its far half moves to a buffer of its own.
proc eco_clock_slew {round limit {leaves_only 0}} {
  clock_mark_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      if {$leaves_only && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend loads [list $iterm $pin]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$driver eq "" || $worst <= $limit} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne $::env(LMAP_CLOCK_BUFFER) && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      replace_cell [get_cells [$inst getName]] $::env(LMAP_CLOCK_BUFFER)
      eco_unroute [lmap iterm [$inst getITerms] { $iterm getNet }]
      incr resized
      continue
    }
    if {[llength $loads] < 2} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far [lsort -real -decreasing -index 1 [lmap load $loads {
      lassign [[lindex $load 0] getAvgXY] found x y
      list [lindex $load 1] [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [lindex $load 0]
    }]]
    set moved [lrange $far 0 [expr {[llength $far] / 2 - 1}]]
    set sx 0
    set sy 0
    foreach entry $moved {
      set sx [expr {$sx + [lindex $entry 2]}]
      set sy [expr {$sy + [lindex $entry 3]}]
    }
    set n [llength $moved]
    insert_buffer -net [get_nets [$net getName]] -load_pins [lmap entry $moved { lindex $entry 0 }] \
      -buffer_cell $::env(LMAP_CLOCK_BUFFER) \
      -location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]] \
      -buffer_name clk_slew_${round}_$split -net_name clk_slew_${round}_$split
    eco_unroute [list $net [[lindex [lindex $moved 0] 4] getNet]]
    incr split
  }
  utl::info FLW 885 [format "round %s: clock slew over %.3f ns mended by %d resized and %d split drivers" \
    $round $limit $resized $split]
}

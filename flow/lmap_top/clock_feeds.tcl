# The northern partitions' trunks and the channel and margin groups
# (pre_cts.tcl) hang on feed buffers. The tree builder balances the channel
# feeds as sinks of the clk net, so their own trees would come on top of the
# registers' latency, and the others are not on the tree at all. Each feed is
# moved to the net of the tree whose arrival, plus the feed's own branch,
# meets its target (the southern partitions' clk pins, or the median latency
# of the strip's registers), and made up to it with the tree's buffer.
proc lmap_feed_sinks {inst} {
  set pins {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[$load findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"
                || ([[$load getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk")} {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc lmap_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# nets of the buffered clk tree, with their driver's arrival and place, but
# for the nets of the partitions' clk pins
proc lmap_tree_nets {skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set queue [list [$block findNet clk]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set to_block 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set to_block 1
      }
    }
    if {$driver ne "" && !$to_block && ![string match *_clk_lift_* [$net getName]]} {
      set inst [$driver getInst]
      lassign [$driver getAvgXY] found x y
      lappend nets [list [$net getName] \
        [get_property [get_pins [$inst getName]/X] arrival_max_rise] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    } elseif {[llength [$net getBTerms]] == 1} {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      lappend nets [list [$net getName] 0.0 [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]
          && [lsearch -exact $skip [$load getName]] < 0 && ![string match *_pad_* [$load getName]] && ![string match *_relay [$load getName]]} {
        lappend queue [[$load findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc lmap_strip_median {strip_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [[$inst getBBox] yMin] / double($dbu) > $strip_top} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# A tap far from its feed goes through a relay beside the tap, so that the
# tree's own net gets only a short stub.
proc lmap_feed_connect {name net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set feed [$block findInst $name]
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set tx [$box xMin]
    set ty [$box yMin]
  } else {
    lassign [$driver getAvgXY] found tx ty
  }
  lassign [[$feed findITerm A] getAvgXY] found fx fy
  set relay [$block findInst ${name}_relay]
  if {abs($tx - $fx) + abs($ty - $fy) < 150.0 * $dbu} {
    if {$relay ne "NULL"} {
      set relay_net [[$relay findITerm X] getNet]
      [$relay findITerm A] disconnect
      [$relay findITerm X] disconnect
      odb::dbInst_destroy $relay
      odb::dbNet_destroy $relay_net
    }
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $net
    return
  }
  if {$relay eq "NULL"} {
    set relay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LMAP_CLOCK_BUFFER)] ${name}_relay]
    set relay_net [odb::dbNet_create $block ${name}_relay_net]
    $relay_net setSigType CLOCK
    [$relay findITerm X] connect $relay_net
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $relay_net
  }
  $relay setLocation [expr {int($tx)}] [expr {int($ty) + int(4.0 * $dbu)}]
  $relay setPlacementStatus PLACED
  [$relay findITerm A] disconnect
  [$relay findITerm A] connect $net
}

proc lmap_partition_mean {parts} {
  set pins {}
  foreach part $parts {
    lappend pins [get_pins $part/clk]
  }
  return [lmap_mean_arrival $pins]
}

proc lmap_tap_feeds {feeds target skip {reach 900.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance 0.04
  set per_um 0.00025
  foreach name $feeds {
    set feed [$block findInst $name]
    if {[[[$feed findITerm A] getNet] getName] eq "clk_margin_hold"} {
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect [$block findNet clk]
      estimate_parasitics -placement
    }
    set sinks [lmap_feed_sinks $feed]
    if {[llength $sinks] == 0} {
      utl::error FLW 877 "$name feeds no clock pin"
    }
    lassign [[$feed findITerm A] getAvgXY] found fx fy
    set fx [expr {$fx / double($dbu)}]
    set fy [expr {$fy / double($dbu)}]
    set input [get_pins $name/A]
    set mean [lmap_mean_arrival $sinks]
    set wanted [expr {[get_property $input arrival_max_rise] + $target - $mean}]
    set tapped ""
    for {set try 0} {$try < 6} {incr try} {
      set best ""
      foreach entry [lsort -index 0 [lmap_tree_nets $skip]] {
        lassign $entry net arrival x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance > $reach || $arrival + $per_um * $distance > $wanted} {
          continue
        }
        if {$best eq "" || $arrival > [lindex $best 1] + 1e-6} {
          set best [list $net $arrival $distance]
        }
      }
      if {$best eq ""} {
        foreach entry [lsort -index 0 [lmap_tree_nets $skip]] {
          lassign $entry net arrival x y
          set distance [expr {abs($x - $fx) + abs($y - $fy)}]
          set cost [expr {$arrival + $per_um * $distance}]
          if {$distance <= $reach && ($best eq "" || $cost < [lindex $best 3] - 1e-6)} {
            set best [list $net $arrival $distance $cost]
          }
        }
        if {$best eq ""} {
          utl::error FLW 870 "no net of the clk tree lies within $reach um of $name"
        }
        utl::warn FLW 873 [format "%s: no net of the clk tree is early enough (wanted %.3f ns), tapped at the earliest, %s" \
          $name $wanted [lindex $best 0]]
        lmap_feed_connect $name [lindex $best 0]
        set tapped $best
        estimate_parasitics -placement
        set mean [lmap_mean_arrival $sinks]
        break
      }
      lmap_feed_connect $name [lindex $best 0]
      set tapped $best
      estimate_parasitics -placement
      set mean [lmap_mean_arrival $sinks]
      if {$mean <= $target + $tolerance} {
        break
      }
      set wanted [expr {$wanted - ($mean - $target)}]
    }
    set pads 0
    while {$mean < $target - $tolerance && $pads < 24} {
      set pin [get_pins $name/A]
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $::env(LMAP_CLOCK_BUFFER) \
        -location [list $fx [expr {$fy + 4.0 * ($pads % 3)}]] -buffer_name ${name}_pad_$pads -net_name ${name}_pad_$pads
      estimate_parasitics -placement
      set mean [lmap_mean_arrival $sinks]
      incr pads
    }
    utl::info FLW 871 [format "%s: %d registers, tapped at %s (%.3f ns, %.0f um away), %d pad stages, mean %.3f ns against %.3f" \
      $name [llength $sinks] [lindex $tapped 0] [lindex $tapped 1] [lindex $tapped 2] $pads $mean $target]
  }
  set ::lmap_feed_mean $mean
  set hold [$block findNet clk_margin_hold]
  if {$hold ne "NULL" && [llength [$hold getITerms]] == 0} {
    odb::dbNet_destroy $hold
  }
}

# leaves of a margin group, up to five registers a buffer, in order up the
# margin
proc lmap_margin_leaves {root} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findInst $root] findITerm X]
  set net [$net getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set sinks [lsort -integer -index 2 $sinks]
  set leaves 0
  for {set first 0} {$first < [llength $sinks]} {incr first 5} {
    set chunk [lrange $sinks $first [expr {$first + 4}]]
    set sx 0
    set sy 0
    foreach entry $chunk {
      set sx [expr {$sx + [lindex $entry 1]}]
      set sy [expr {$sy + [lindex $entry 2]}]
    }
    set leaf_net [odb::dbNet_create $block ${root}_leaf_${leaves}_net]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LMAP_CLOCK_BUFFER)] ${root}_leaf_$leaves]
    $leaf setLocation [expr {int($sx / [llength $chunk])}] [expr {int($sy / [llength $chunk])}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach entry $chunk {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $leaf_net
    }
    incr leaves
  }
  utl::info FLW 872 "$root: [llength $sinks] registers on $leaves leaf buffers"
}

# Where the northern trunk cannot reach the southern partitions' clk pins
# early enough, the southern pins are delayed to it by the tree's buffer.
proc lmap_lift_partitions {parts target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach part $parts {
    set inst [$block findInst $part]
    set pin_box [[$inst findITerm clk] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu) - 10.0}]
    for {set stage 0} {$stage < 8} {incr stage} {
      if {[get_property [get_pins $part/clk] arrival_max_rise] >= $target - 0.03} {
        break
      }
      set pin [get_pins $part/clk]
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $::env(LMAP_CLOCK_BUFFER) \
        -location [list $x [expr {$y - 4.0 * $stage}]] -buffer_name ${part}_clk_lift_$stage -net_name ${part}_clk_lift_$stage
      estimate_parasitics -placement
      incr added
    }
    utl::info FLW 874 [format "%s/clk at %.3f ns against %.3f" $part [get_property [get_pins $part/clk] arrival_max_rise] $target]
  }
  utl::info FLW 876 "$added stages in front of the southern partitions' clk pins"
}

# The port registers of lanes 2 and 3 lie along the horizontal channel, and a
# few port registers lie in the west and east margins beside the southern
# partitions. Left on the register tree they stretch its box over the
# partitions, whose inner nodes then land in the channels. Each of the four
# groups gets a clock net of its own with a root buffer, so that the tree
# builder makes a compact tree for each, and the channel groups are fed by a
# trunk of repeaters up the vertical channel. post_cts.tcl then taps each feed
# from the register tree at the arrival that brings its leaves to the
# registers' latency.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell [[ord::get_db] findMaster $::env(LMAP_CLOCK_BUFFER)]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set middle [expr {$die_width / 2.0}]
set part_height [expr {[[[ord::get_db] findMaster lmap_part] getHeight] / double($dbu)}]
set part_width [expr {[[[ord::get_db] findMaster lmap_part] getWidth] / double($dbu)}]
set strip_top [lindex $::env(LMAP_PARTITION_PLACES) 2]
set channel_bottom [expr {$strip_top + $part_height}]
set junction_x [expr {[lindex $::env(LMAP_PARTITION_PLACES) 1] + $part_width + 14.0}]
set clock_net [$block findNet clk]

proc lmap_clock_buffer {name x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LMAP_CLOCK_BUFFER)] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc lmap_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# group nets
foreach group {channel_west channel_east margin_west margin_east} {
  set group_net($group) [lmap_clock_net clk_$group]
  set moved($group) 0
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  if {$y <= $strip_top} {
    continue
  }
  set side [expr {$x < $middle ? "west" : "east"}]
  set in_margin [expr {$x < [lindex $::env(LMAP_PARTITION_PLACES) 1] || $x > $die_width - [lindex $::env(LMAP_PARTITION_PLACES) 1]}]
  set group [expr {$y >= $channel_bottom - 4.0 || !$in_margin ? "channel_$side" : "margin_$side"}]
  $iterm disconnect
  $iterm connect $group_net($group)
  incr moved($group)
}

# The margin groups are a few registers each, strung up the margins. Their
# roots stay off the clk net while the tree is built, since as sinks of it
# they stretch its macro tree across the strip, and their leaves are built in
# post_cts.tcl.
set root_y [expr {$strip_top - 12.0}]
set hold_net [lmap_clock_net clk_margin_hold]
foreach side {west east} x [list 10.0 [expr {$die_width - 24.0}]] {
  if {$moved(margin_$side) > 0} {
    lmap_clock_buffer clk_margin_${side}_root $x $root_y $hold_net $group_net(margin_$side)
  } else {
    odb::dbNet_destroy $group_net(margin_$side)
  }
}

# a trunk of repeaters up the vertical channel for each channel group, its
# feed a sink of the clk net at the channel's foot, and one driver a net so
# that the tree builder leaves the trunk alone
set repeaters 3
set pitch [expr {($channel_bottom + 8.0 - $root_y) / $repeaters}]
foreach side {west east} offset {-8.0 4.0} {
  set input $clock_net
  for {set stage 0} {$stage <= $repeaters} {incr stage} {
    set y [expr {$root_y + $stage * $pitch}]
    if {$stage == $repeaters} {
      set output $group_net(channel_$side)
    } else {
      set output [lmap_clock_net clk_trunk_${side}_${stage}_net]
    }
    lmap_clock_buffer clk_trunk_${side}_$stage [expr {$junction_x + $offset}] $y $input $output
    set input $output
  }
}
# The northern partitions' clk pins get a trunk of their own from the clk
# pin east along the strip, up the vertical channel and out both ways along
# the horizontal channel, with a repeater every 450 um. The tree builder's
# estimate runs straight across the southern partitions to them, and routed
# they came 0.8 ns later than the southern pins. Like the margin roots, the
# trunk stays off the clk net while the tree is built.
proc lmap_trunk_places {points step} {
  set places [list [lindex $points 0]]
  set carried 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$step - $carried}]
    while {$at < $length - 1e-6} {
      set fraction [expr {$at / $length}]
      lappend places [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set at [expr {$at + $step}]
    }
    set carried [expr {$length - ($at - $step)}]
  }
  lappend places [lindex $points end]
  return $places
}

proc lmap_trunk {name places input} {
  set last [expr {[llength $places] - 1}]
  for {set stage 0} {$stage <= $last} {incr stage} {
    set output [lmap_clock_net ${name}_${stage}_net]
    lassign [lindex $places $stage] x y
    lmap_clock_buffer ${name}_$stage $x $y $input $output
    set input $output
  }
  return $output
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {max(10.0, [$port_box xMin] / double($dbu))}]
set channel_y [expr {$channel_bottom + 10.0}]
set junction [lmap_trunk clk_part_trunk [lmap_trunk_places [list [list $port_x 10.0] [list $port_x [expr {$root_y + 4.0}]] \
  [list [expr {$junction_x - 2.0}] [expr {$root_y + 4.0}]] [list [expr {$junction_x - 2.0}] $channel_y]] 450.0] $hold_net]
foreach part {u_part2 u_part3} {
  set pin [[$block findInst $part] findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu - 6.0}]
  set places [lrange [lmap_trunk_places [list [list [expr {$junction_x - 2.0}] $channel_y] [list $pin_x $channel_y]] 450.0] 1 end]
  $pin disconnect
  $pin connect [lmap_trunk clk_part_trunk_$part $places $junction]
}

utl::info FLW 864 [format "registers moved off the register tree: %d and %d along the channel (west, east), %d and %d in the margins" \
  $moved(channel_west) $moved(channel_east) $moved(margin_west) $moved(margin_east)]

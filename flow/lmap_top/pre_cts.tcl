# The port registers of lanes 2 and 3 sit at the mouths of the horizontal
# channel, 850 um north of the strip. Left on the register tree they stretch
# its box over the partitions, whose inner nodes then land in the channel and
# send the tree's wires through the channels twice. They are moved to a net of
# their own here, which gets its own tree from a root in the strip once the
# main tree is built (post_cts.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [lindex $::env(LMAP_PARTITION_PLACES) 2]
set clock_net [$block findNet clk]
set north_net [odb::dbNet_create $block clk_north]
$north_net setSigType CLOCK
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
    continue
  }
  if {[[$inst getBBox] yMin] / double($dbu) > $strip_top} {
    $iterm disconnect
    $iterm connect $north_net
    incr moved
  }
}

# the root stands in the strip at the foot of the vertical channel, a load of
# the clk net, so the tree builder balances it as a branch
set part_width [expr {[[[ord::get_db] findMaster lmap_part] getWidth] / double($dbu)}]
set root_x [expr {[lindex $::env(LMAP_PARTITION_PLACES) 1] + $part_width + 2.0}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LMAP_CLOCK_BUFFER)] clk_north_root]
$root setLocation [expr {int($root_x * $dbu)}] [expr {int(($strip_top - 20.0) * $dbu)}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $north_net
utl::info FLW 864 "$moved registers north of the strip moved to clk_north"

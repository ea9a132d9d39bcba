# aclk serves only the strip, so its tree comes out about 2.7 ns shorter than
# the clk tree, which is balanced to the partitions' insertion delay. The two
# are a synchronous pair, so aclk is delayed at its root by a chain of the
# tree's own buffer until its mean latency at the registers matches clk's.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

source $::env(LMAP_FLOW)/lmap_top/clock_repair.tcl
clock_partition_drivers cts
estimate_parasitics -placement

source $::env(LMAP_FLOW)/lmap_top/clock_feeds.tcl
set feeds {clk_part_trunk_0 clk_trunk_west_0 clk_trunk_east_0}
foreach root {clk_margin_west_root clk_margin_east_root} {
  if {[[ord::get_db_block] findInst $root] ne "NULL"} {
    lmap_margin_leaves $root
    lappend feeds $root
  }
}
estimate_parasitics -placement
lmap_tap_feeds [lrange $feeds 0 0] [lmap_partition_mean {u_part0 u_part1}] $feeds
lmap_lift_partitions {u_part0 u_part1} $::lmap_feed_mean
lmap_tap_feeds [lrange $feeds 1 end] [lmap_strip_median [lindex $::env(LMAP_PARTITION_PLACES) 2]] $feeds 1200.0

# The channel groups' registers are sparse, and the tree builder's lowest
# level drove some of them over 900 um of the channel. The far half of such a
# leaf net gets a buffer of its own, with 40 ps left for routing below the
# 190 ps that the typical corner's 150 ps comes to here. Only register loads
# are moved, since a split above a buffer delays a whole subtree.
eco_clock_fanout cts
eco_clock_slew cts 0.15 1
eco_clock_slew cts_again 0.15 1
estimate_parasitics -placement

proc lmap_mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[sta::sta_to_db_inst [$pin instance]] getMaster] ne "NULL"
        && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target [lmap_mean_latency clk]
set latency [lmap_mean_latency aclk]
set pin_box [[lindex [[$block findNet aclk] getBTerms] 0] getBBox]
set chain_x [expr {[$pin_box xMin] / double($dbu)}]
set stages 0
utl::info FLW 860 [format "mean latency before balancing: clk %.3f ns, aclk %.3f ns" $target $latency]
while {$target - $latency > 0.05 && $stages < 60} {
  insert_buffer -net aclk -buffer_cell $::env(LMAP_CLOCK_BUFFER) \
    -location [list $chain_x [expr {10.0 + 3.78 * ($stages % 40)}]] \
    -buffer_name aclk_balance_$stages -net_name aclk_balance_$stages
  estimate_parasitics -placement
  set latency [lmap_mean_latency aclk]
  incr stages
}
utl::info FLW 861 [format "aclk delayed by %d stages of %s: mean latency clk %.3f ns, aclk %.3f ns" \
  $stages $::env(LMAP_CLOCK_BUFFER) $target $latency]
if {$target - $latency > 0.05} {
  utl::error FLW 862 "aclk could not be balanced to clk in 60 stages"
}

source $::env(LMAP_FLOW)/lmap_top/balance_leaves.tcl

source $::env(LMAP_FLOW)/common/post_cts.tcl

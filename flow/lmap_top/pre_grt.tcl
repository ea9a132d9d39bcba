# diodes at the partitions' pins before the wires exist, then the routing layers
source $::env(LMAP_FLOW)/common/block_antennas.tcl
set ::lmap_diodes [lmap_block_antennas partition_antenna $::env(LMAP_ANTENNA_OFFSET)]
global_connect
detailed_placement
check_placement
utl::info FLW 870 "[llength $::lmap_diodes] diodes beside the partitions' inputs and the gates they drive"
source $::env(LMAP_FLOW)/lmap_top/route_layers.tcl

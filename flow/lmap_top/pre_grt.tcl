source $::env(LMAP_FLOW)/lmap_top/partition_antennas.tcl
source $::env(LMAP_FLOW)/lmap_top/route_layers.tcl

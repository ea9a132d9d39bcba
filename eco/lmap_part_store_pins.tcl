# store pin edits of the partition ECO for the layout of e9728c5, where they
# stand in flow/lmap_part/eco_edits.tcl after its procs; the build does not
# source this file

set bist_enable [eco_net u_map_store.u_macro/A_BIST_EN]
eco_insert sg13g2_buf_4 $bist_enable \
  {u_map_store.u_macro/A_BIST_EN u_map_store.u_macro/B_BIST_EN} eco_slew
foreach pin {u_demap_store.u_macro/A_MEN u_demap_store.u_macro/B_MEN} {
  set net [eco_net $pin]
  set loads [lmap load [get_pins -of_objects [get_nets $net] -filter "direction==input"] { get_full_name $load }]
  eco_insert sg13g2_dlygate4sd1_1 $net $loads eco_slew
}
set driver [get_cells -of_objects [get_pins -of_objects [get_nets [eco_net u_demap_store.u_macro/B_BIST_ADDR[5]]] -filter "direction==output"]]
eco_resize [get_full_name $driver] sg13g2_buf_4


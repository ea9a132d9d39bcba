foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# the model takes the tree's latency as its own and leaves the source's to the user
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEWS_DESIGN) -cell_name $::env(VIEWS_DESIGN) $::env(VIEWS_LIB)

# The parasitics go in ahead of the constraints, since the port budgets count
# from the mean clock arrival that the constraints measure, at every corner.
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)

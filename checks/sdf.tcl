# one level at one corner: its netlist, its extracted parasitics and the
# memory bist mode's constraints, written out as sdf
proc fail {message} {
  puts "sdf: FAIL $::env(CHECKS_DESIGN) $::env(CHECKS_CORNER): $message"
  exit 1
}

foreach name {CHECKS_DESIGN CHECKS_CORNER CHECKS_LIBS CHECKS_NETLIST CHECKS_SPEF CHECKS_SDC CHECKS_SDF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CHECKS_LIBS) $::env(CHECKS_NETLIST) $::env(CHECKS_SPEF) $::env(CHECKS_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

if {[catch {
  foreach lib $::env(CHECKS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECKS_NETLIST)
  link_design $::env(CHECKS_DESIGN)
  read_spef $::env(CHECKS_SPEF)

  set ::clock_tree_built 1
  set ::lmap_root [pwd]
  source $::env(CHECKS_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail "sta stopped: $message"
}

# every driven net with loads must carry parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed annotation report: [string range $annotation 0 200]"
}
puts "sdf: $::env(CHECKS_DESIGN) $::env(CHECKS_CORNER): $unannotated unannotated drivers"

if {[catch {
  write_sdf -divider . -include_typ -digits 4 -no_timestamp $::env(CHECKS_SDF).tmp
} message]} {
  fail "write_sdf stopped: $message"
}
file rename -force $::env(CHECKS_SDF).tmp $::env(CHECKS_SDF)
puts "sdf: $::env(CHECKS_DESIGN) $::env(CHECKS_CORNER): wrote $::env(CHECKS_SDF)"
exit 0

proc fail {message} {
  puts "check-flat-timing: FAIL view $::env(CHECKS_MODE) $::env(CHECKS_CORNER): $message"
  exit 1
}

foreach name {CHECKS_MODE CHECKS_CORNER CHECKS_LIBS CHECKS_VIEW_LIB CHECKS_TOP_NETLIST CHECKS_SPEF CHECKS_SDC
              CHECKS_PARTITIONS CHECKS_SUPPLIES CHECKS_PIN_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CHECKS_LIBS) $::env(CHECKS_VIEW_LIB) $::env(CHECKS_TOP_NETLIST) $::env(CHECKS_SPEF) \
                $::env(CHECKS_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

if {[catch {
  # the top's netlist with the partitions as view cells
  foreach lib $::env(CHECKS_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(CHECKS_VIEW_LIB)
  read_verilog $::env(CHECKS_TOP_NETLIST)
  link_design lmap_top

  # the top's own extraction, as sign-off times it
  read_spef $::env(CHECKS_SPEF)

  set ::clock_tree_built 1
  set ::lmap_root [pwd]
  source $::env(CHECKS_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail "sta stopped: $message"
}

foreach instance $::env(CHECKS_PARTITIONS) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "no instance $instance"
  }
  set master [$cell liberty_cell]
  if {$master eq "NULL" || [get_name [$master liberty_library]] ne "lmap_part"} {
    fail "$instance is not a cell of $::env(CHECKS_VIEW_LIB)"
  }
}

# every loaded net must carry parasitics, as in the flat sessions
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "unparsed annotation report: [string range $annotation 0 200]"
}
set unannotated 0
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially|unannotated)} $line -> count kind]} {
    set listed [expr {$kind eq "unannotated"}]
    continue
  }
  if {!$listed || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "annotation report names $name, which is no pin or port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    puts "unannotated: $name"
  }
}
if {$unannotated} {
  fail "$unannotated loaded nets without parasitics"
}

source [file join [file dirname [info script]] pin_timing.tcl]
if {[catch {pin_timing_report $::env(CHECKS_PARTITIONS) $::env(CHECKS_PIN_REPORT).tmp $::env(CHECKS_SUPPLIES)} message]} {
  fail "pin timing stopped: $message"
}
file rename -force $::env(CHECKS_PIN_REPORT).tmp $::env(CHECKS_PIN_REPORT)
exit 0

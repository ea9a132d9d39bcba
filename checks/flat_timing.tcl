# one mode at one corner, since with several corners loaded a generated
# clock's latency mixes them
proc fail {message} {
  puts "check-flat-timing: FAIL $::env(CHECKS_MODE) $::env(CHECKS_CORNER): $message"
  exit 1
}

foreach name {CHECKS_MODE CHECKS_CORNER CHECKS_LIBS CHECKS_PART_NETLIST CHECKS_TOP_NETLIST
              CHECKS_SPEF CHECKS_SDC CHECKS_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CHECKS_LIBS) $::env(CHECKS_PART_NETLIST) $::env(CHECKS_TOP_NETLIST) \
                $::env(CHECKS_SPEF) $::env(CHECKS_SDC)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

if {[catch {
  # netlists of both levels, linked at the top
  foreach lib $::env(CHECKS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECKS_PART_NETLIST)
  read_verilog $::env(CHECKS_TOP_NETLIST)
  link_design lmap_top

  # both levels' parasitics, joined at the partition pins by spef_stitch.py
  read_spef $::env(CHECKS_SPEF)

  # the constraints see a built tree, as at sign-off
  set ::clock_tree_built 1
  set ::lmap_root [pwd]
  source $::env(CHECKS_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail "sta stopped: $message"
}

# every loaded net must carry parasitics; dummy clock loads and unused
# inputs drive nothing and are left out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "unparsed annotation report: [string range $annotation 0 200]"
}
set unannotated 0
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially} $line]} {
    set listed 0
    continue
  }
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set listed 1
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
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "unannotated: $name"
    }
  }
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

set report [open $::env(CHECKS_REPORT).tmp w]
puts $report [format "mode %s corner %s setup_wns %.4f setup_tns %.4f hold_wns %.4f hold_tns %.4f unannotated %d" \
  $::env(CHECKS_MODE) $::env(CHECKS_CORNER) $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
close $report

# worst paths beside the figures
with_output_to_variable worst {
  report_checks -path_delay max -group_path_count 3 -format end -digits 3
  report_checks -path_delay min -group_path_count 3 -format end -digits 3
  report_checks -path_delay max -digits 3 -fields {slew cap fanout}
  report_checks -path_delay min -digits 3 -fields {slew cap fanout}
}
set paths [open $::env(CHECKS_REPORT).paths w]
puts $paths $worst
close $paths

# clock arrival at every register and macro clock pin, for check-clock
if {[info exists ::env(CHECKS_CLOCK_REPORT)] && $::env(CHECKS_CLOCK_REPORT) ne ""} {
  set sinks [sta::all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} {
        lappend sinks $pin
      }
    }
  }
  set arrivals [open $::env(CHECKS_CLOCK_REPORT).tmp w]
  puts $arrivals "pin\tclock\tedge\tearly_ns\tlate_ns"
  foreach pin [lsort -unique $sinks] {
    set vertex [lindex [$pin vertices] 0]

    # the edge that the cell's clock arcs start from, rise where it has none
    set active rise
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set active [[lindex [$arc timing_arcs] 0] from_edge_name]
      }
    }
    $arcs finish

    foreach edge [list $active] {
      set times [dict create min {} max {}]
      foreach side {min max} {
        set iterator [$vertex path_iterator $edge $side]
        while {[$iterator has_next]} {
          set path [$iterator next]
          if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} {
            continue
          }
          set time [expr {[$path arrival] * 1e9}]
          if {[dict exists $times $side $clock]} {
            set time [tcl::mathfunc::$side $time [dict get $times $side $clock]]
          }
          dict set times $side $clock $time
        }
        $iterator finish
      }
      dict for {clock late} [dict get $times max] {
        if {![dict exists $times min $clock]} {
          continue
        }
        puts $arrivals [format "%s\t%s\t%s\t%.4f\t%.4f" [get_full_name $pin] $clock $edge \
          [dict get $times min $clock] $late]
      }
    }
  }
  close $arrivals
  file rename -force $::env(CHECKS_CLOCK_REPORT).tmp $::env(CHECKS_CLOCK_REPORT)
}

# worst paths through the partition pins, for the comparison with the views
if {[info exists ::env(CHECKS_PIN_REPORT)] && $::env(CHECKS_PIN_REPORT) ne ""} {
  foreach name {CHECKS_PARTITIONS CHECKS_SUPPLIES} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  source [file join [file dirname [info script]] pin_timing.tcl]
  if {[catch {pin_timing_report $::env(CHECKS_PARTITIONS) $::env(CHECKS_PIN_REPORT).tmp $::env(CHECKS_SUPPLIES)} message]} {
    fail "pin timing stopped: $message"
  }
  file rename -force $::env(CHECKS_PIN_REPORT).tmp $::env(CHECKS_PIN_REPORT)
}

file rename -force $::env(CHECKS_REPORT).tmp $::env(CHECKS_REPORT)
exit 0

# The tck handshake and status must be held as one clock's paths in the test modes,
# and hold into and out of aclk must carry 0.45 ns. Registers go by their output nets.
set mode $::env(MODE_NAME)
set root [expr {[info exists ::env(MODE_ROOT)] ? $::env(MODE_ROOT) : "."}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
read_verilog $::env(MODE_NETLIST)
link_design lmap_top
set ::lmap_root $root
read_sdc [file join $root constraints/lmap_top/$mode.sdc]

# The flow's minimum delay must count both trees as the test modes do, so each clock
# gets a latency of its own here, which a delay that ignores latency would drop.
set probe_latency {clk 0.30 aclk 0.20 tck 0.10}
if {$mode eq "flow"} {
  dict for {clock latency} $probe_latency {
    set_clock_latency $latency [get_clocks $clock]
  }
}

set failures 0
set checked 0
proc fail {text} {
  puts "check-mode-constraints: FAIL $::mode $text"
  incr ::failures
}

# registers
set outputs [dict create]
foreach pin [all_registers -output_pins] {
  dict set outputs [get_full_name $pin] 1
}

proc register {net} {
  set found [get_nets -quiet $net]
  if {[llength $found] != 1} {
    error "no net $net in the netlist"
  }
  set drivers [get_pins -quiet -of_objects $found -filter "direction == output"]
  if {[llength $drivers] != 1 || ![dict exists $::outputs [get_full_name $drivers]]} {
    error "$net is not driven by one register"
  }
  return [get_cells -of_objects $drivers]
}

proc data_pin {net} {
  set pin [get_pins -quiet -of_objects [register $net] -filter "lib_pin_name == D"]
  if {[llength $pin] != 1} {
    error "the register of $net has no D pin"
  }
  return $pin
}

# strict reading of one full_clock_expanded path
proc report_rows {arguments} {
  sta::redirect_string_begin
  report_checks {*}$arguments -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set rows {}
  set half arrival
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner): } $line]} {
      continue
    }
    if {[regexp {^\s+(-?[0-9]+\.[0-9]{3})\s+(-?[0-9]+\.[0-9]{3})\s+(?:[v^] )?(\S.*)$} $line -> delay time what]} {
      lappend rows [list $half $what $delay $time]
      continue
    }
    if {[regexp {^\s+(-?[0-9]+\.[0-9]{3})\s+(?:[v^] )?(\S.*)$} $line -> time what]} {
      if {$what eq "data arrival time" && $half eq "arrival"} {
        set half required
      } elseif {$what eq "data required time"} {
        set half slack
      }
      lappend rows [list $half $what {} $time]
      continue
    }
    error "unparsed line in the report: '$line'"
  }
  if {![llength $rows]} {
    error "empty report for $arguments"
  }
  return $rows
}

proc rows_named {rows half pattern} {
  set found {}
  foreach row $rows {
    if {[string match $half [lindex $row 0]] && [string match $pattern [lindex $row 1]]} {
      lappend found $row
    }
  }
  return $found
}

proc one_row {rows half pattern} {
  set found [rows_named $rows $half $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] rows '$pattern' in the $half part"
  }
  return [lindex $found 0]
}

proc near {value expected} {
  expr {$value ne "" && abs($value - $expected) < 0.0005}
}

# OpenSTA can crash on a path end kept across a later report, so only its figures are kept
proc path_facts {side arguments corner} {
  set paths [find_timing_paths -path_delay $side {*}$arguments -corner $corner]
  if {[llength $paths] != 1} {
    return [dict create found [llength $paths]]
  }
  set path [lindex $paths 0]
  return [dict create found 1 slack [expr {[$path slack] * 1e9}] path_delay [$path is_path_delay] \
    launch [get_name [get_property $path startpoint_clock]] capture [get_name [get_property $path endpoint_clock]] \
    startpoint [get_full_name [get_property $path startpoint]] endpoint [get_full_name [get_property $path endpoint]]]
}

# tck handshake and status: name, from, first stage, launching and capturing clock
set pairs {
  request     run_request       u_mbist_sequencer.u_request_sync.meta tck clk
  acknowledge run_acknowledge   u_tap.u_acknowledge_sync.meta          clk tck
  done        mbist_done        u_tap.u_status_sync.meta[0]            clk tck
  pass        mbist_pass        u_tap.u_status_sync.meta[1]            clk tck
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pairs fail\[$bit\] mbist_fail\[$bit\] u_tap.u_status_sync.meta\[[expr {$bit + 2}]\] clk tck
}
set crossing_bound [get_property [get_clocks clk] period]

foreach {name from to launch capture} $pairs {
  if {[catch {
    set start [register $from]
    set end [data_pin $to]
  } message]} {
    fail "$name: $message"
    continue
  }
  set between [list -from $start -to $end]
  foreach corner {slow fast} {
    set label "$corner $name ($from to $to)"
    if {[catch {
      set hold [path_facts min $between $corner]
      set setup [path_facts max $between $corner]
      if {[dict get $setup found] != 1} {
        error "no setup path"
      }
      set setup_rows [report_rows [list -path_delay max {*}$between -corner $corner]]
      switch $mode {
        shift -
        capture {
          if {[dict get $hold found] != 1} {
            error "no hold check (an exception removes it)"
          }
          if {[dict get $hold path_delay] || [dict get $setup path_delay]} {
            error "a minimum or maximum delay replaces the clock relation"
          }
          if {[dict get $hold launch] ne $launch || [dict get $hold capture] ne $capture} {
            error "hold is not timed from $launch to $capture"
          }
          if {abs([dict get $hold slack]) > 1e6} {
            error "hold slack is not finite"
          }
          set hold_rows [report_rows [list -path_delay min {*}$between -corner $corner]]
          if {[llength [rows_named $hold_rows * *_delay]]} {
            error "the hold report has a path delay row"
          }
          set launched [one_row $hold_rows arrival "clock $launch (rise edge)"]
          set captured [one_row $hold_rows required "clock $capture (rise edge)"]
          if {![near [lindex $launched 3] 0.0] || ![near [lindex $captured 3] 0.0]} {
            error "hold is not checked on the same edge"
          }
          set launched [one_row $setup_rows arrival "clock $launch (rise edge)"]
          set captured [one_row $setup_rows required "clock $capture (rise edge)"]
          set period [get_property [get_clocks $capture] period]
          if {![near [lindex $launched 3] 0.0] || ![near [lindex $captured 3] $period]} {
            error "setup is not checked one period on"
          }
          puts [format "check-mode-constraints: %s %s hold %.3f ns, %s to %s on one edge" \
            $mode $label [dict get $hold slack] $launch $capture]
        }
        func -
        mbist -
        flow {
          if {![dict get $setup path_delay]} {
            error "setup is not under the crossing bound"
          }
          set bound [one_row $setup_rows required max_delay]
          if {![near [lindex $bound 3] $crossing_bound]} {
            error "setup bound is [lindex $bound 3] ns, not $crossing_bound"
          }
          if {$mode eq "flow"} {
            if {[dict get $hold found] != 1} {
              error "no hold check (an exception removes it)"
            }
            set hold_rows [report_rows [list -path_delay min {*}$between -corner $corner]]
            set minimum [one_row $hold_rows required min_delay]
            if {![dict get $hold path_delay] || ![near [lindex $minimum 3] 0.0]} {
              error "hold is not a minimum delay of 0"
            }
            set launched [lindex [one_row $hold_rows arrival "clock network delay*"] 2]
            set captured [lindex [one_row $hold_rows required "clock network delay*"] 2]
            if {![near $launched [dict get $probe_latency $launch]] || ![near $captured [dict get $probe_latency $capture]]} {
              error "hold does not count the latencies of $launch and $capture"
            }
            puts [format "check-mode-constraints: %s %s hold %.3f ns against a minimum delay of 0, setup under %.3f ns" \
              $mode $label [dict get $hold slack] $crossing_bound]
          } else {
            if {[dict get $hold found]} {
              error "hold is checked"
            }
            puts [format "check-mode-constraints: %s %s no hold check, setup under %.3f ns" \
              $mode $label $crossing_bound]
          }
        }
        default {
          error "unknown mode"
        }
      }
      incr ::checked
    } message]} {
      fail "$label: $message"
    }
  }
}

# aclk uncertainty on hold
if {$mode in {func mbist flow}} {
  foreach {launch capture} {clk aclk aclk clk aclk aclk} {
    set data [get_pins -of_objects [all_registers -clock $capture -cells] -filter "lib_pin_name == D"]
    set between [list -from [all_registers -clock $launch -clock_pins] -to $data]
    foreach corner {slow fast} {
      set label "$corner hold $launch to $capture"
      if {[catch {
        set hold [path_facts min $between $corner]
        if {[dict get $hold found] != 1} {
          error "no hold path"
        }
        set rows [report_rows [list -path_delay min -from [get_pins [dict get $hold startpoint]] \
          -to [get_pins [dict get $hold endpoint]] -corner $corner]]
        one_row $rows arrival "clock $launch (rise edge)"
        one_row $rows required "clock $capture (rise edge)"
        one_row $rows required "library hold time"
        set uncertainty [lindex [one_row $rows required "*clock uncertainty"] 2]
        if {![near $uncertainty 0.45]} {
          error "clock uncertainty $uncertainty ns, not 0.450"
        }
        puts "check-mode-constraints: $mode $label: $uncertainty ns of uncertainty ([dict get $hold endpoint])"
        incr ::checked
      } message]} {
        fail "$label: $message"
      }
    }
  }
}

if {$failures} {
  puts "check-mode-constraints: FAIL $mode: $failures failed, $checked passed"
  exit 1
}
if {!$checked} {
  puts "check-mode-constraints: FAIL $mode: nothing checked"
  exit 1
}
puts "check-mode-constraints: PASS $mode: $checked passed"

# leaf pins that the paths through a pin reach: the loads on the far side of
# a hierarchical pin, a view's input pin itself or the loads of its output
proc pin_timing_loads {pin} {
  set instance [get_full_name [$pin instance]]
  set inward [expr {[get_property $pin direction] eq "input"}]
  set loads {}
  if {[$pin is_hierarchical]} {
    set term [$pin term]
    if {$term eq "NULL"} {
      return $loads
    }
    set net [$term net]
  } else {
    set net [$pin net]
    if {$inward && $net ne "NULL"} {
      return [list $pin]
    }
  }
  if {$net eq "NULL"} {
    return $loads
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {[$load is_hierarchical] || ![$load is_load]} {
      continue
    }
    if {[string match $instance/* [get_full_name $load]] == $inward} {
      lappend loads $load
    }
  }
  $pins finish
  return $loads
}

# One block for each pin and side: a tab-separated head line (pin, direction,
# side, worst slack in ns, path count, far-side load count, clock flag), the
# json of the worst path of each path group and a line "end". The head keeps
# the slack at full precision, the json at four digits.
proc pin_timing_report {instances file supplies} {
  set stream [open $file w]
  zlib push gzip $stream
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      error "no instance $instance"
    }
    set pins [get_pins -of_objects $cell]
    if {![llength $pins]} {
      error "$instance has no pins"
    }
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]

      # a view's supply pins carry no timing and no net
      if {![$pin is_hierarchical] && [get_property $pin lib_pin_name] in $supplies} {
        if {[$pin net] ne "NULL"} {
          error "supply pin $name is connected"
        }
        foreach side {max min} {
          puts $stream [join [list $name supply $side inf 0 0 0] "\t"]
          puts $stream "end"
        }
        continue
      }

      set loads [pin_timing_loads $pin]
      set clock 0
      foreach load $loads {
        if {[sta::is_clock $load]} {
          set clock 1
        }
      }
      foreach side {max min} {
        set ends [find_timing_paths -through $pin -path_delay $side]
        set worst inf
        foreach end $ends {
          set slack [expr {[$end slack] * 1e9}]
          if {$worst eq "inf" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne "inf"} {
          set worst [format %.6f $worst]
        }

        # with_output_to_variable would run the report out of this scope and drop its errors
        sta::set_report_path_format json
        sta::redirect_string_begin
        set failed [catch {sta::report_path_ends $ends} message]
        set paths [sta::redirect_string_end]
        sta::set_report_path_format full
        if {$failed} {
          error "report of the paths through $name: $message"
        }
        puts $stream [join [list $name $direction $side $worst [llength $ends] [llength $loads] $clock] "\t"]
        puts -nonewline $stream $paths
        puts $stream "end"
      }
    }
  }
  close $stream
}

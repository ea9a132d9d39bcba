foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# clk at the top trunk's drive, which adds about 22 ps of latency inside at the
# slow corner against an ideal edge
set_input_transition $::env(VIEWS_CLOCK_TRANSITION) [get_ports clk]

# the model takes the tree's latency as its own and leaves the source's to the user
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lmap_part -cell_name lmap_part $::env(VIEWS_RAW_LIB)
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# check arcs with on-chip variation
# write_timing_model sets the derating factors aside, so its setup and hold arcs
# leave out the 5% on the partition's own data paths and capture clock, and it
# takes every input at a transition of zero. Each arc is measured again here from
# an ideal clk edge, at each transition of the table, as the model defines it:
# data arrival less capture latency plus the check for setup, the reverse for hold.
set transitions $::env(VIEWS_TRANSITIONS)
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs

proc measure_arcs {out pass transition} {
  foreach port $::inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
                       -endpoint_path_count 1] {
          if {[$end is_unconstrained] || ![$end is_check]} {
            continue
          }
          set arrival [expr {[$end data_arrival_time] * 1e9}]
          set latency [expr {[$end target_clk_delay] * 1e9}]
          set check [expr {[$end margin] * 1e9}]
          set margin [expr {$side eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check}]
          if {$worst eq "" || $margin > $worst} {
            set worst $margin
          }
        }
        if {$worst ne ""} {
          puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%.5f" $pass $name $edge \
            [expr {$side eq "max" ? "setup" : "hold"}] $transition $worst]
        }
      }
    }
  }
}

set out [open $::env(VIEWS_ARCS).tmp w]
puts $out "pass\tpin\tedge\tcheck\ttransition_ns\tmargin_ns"
foreach transition $transitions {
  set_input_transition $transition $inputs
  measure_arcs $out derated $transition
}

# the model's own conditions, which check_arcs.py compares with the model
unset_timing_derate
set_input_transition 0 $inputs
measure_arcs $out model 0
close $out
file rename -force $::env(VIEWS_ARCS).tmp $::env(VIEWS_ARCS)

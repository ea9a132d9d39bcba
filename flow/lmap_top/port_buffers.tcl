# The scan chains are stitched after the flow has buffered the ports, so the
# ports of a chain that needs no hold repair (the tck chain) meet a flop
# directly. Each port whose net reaches a cell other than a buffer, a delay
# cell, a diode or a tie cell gets an sg13g2_buf_4 beside its pin.
proc eco_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] == 0} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_(buf|dlygate|antennanp|tie)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {max(4.0, ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
    set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set iterm [lindex [$net getITerms] 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    eco_unroute [list $net]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr added
  }
  utl::info FLW 888 "$added ports given a buffer of their own"
}


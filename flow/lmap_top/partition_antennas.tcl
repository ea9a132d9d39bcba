# The partition's abstract has no antenna values, so the router's antenna
# repair cannot see a gate inside a partition behind an input pin, nor the
# partition's driver behind an output pin. A diode is placed beside each
# partition input and beside every top gate that a partition output drives,
# before the wires exist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc lmap_place_diode {block diode net x y} {
  upvar count count
  set inst [odb::dbInst_create $block $diode partition_antenna_$count]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} {
    continue
  }
  set bottom [[$part getBBox] yMin]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lmap_place_diode $block $diode $net [$box xMin] [expr {$bottom - 8 * $dbu}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || ![$load isInputSignal]} {
          continue
        }
        set box [$inst getBBox]
        lmap_place_diode $block $diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
global_connect
detailed_placement
check_placement
utl::info FLW 870 "$count diodes beside partition pins and the gates they drive"

# Diodes at the edges of hardened blocks: the SRAMs in a partition, the
# partitions at the top.
#
# A block's abstract holds none of the metal and gates inside it, and the SRAM's
# LEF counts only its own pin stub, so check_antennas and repair_antennas cannot
# see a gate inside a block behind an input pin, nor a block's driver behind an
# output pin. The ratio in the GDS counts a diffusion only from the metal that
# joins it, so each such pin and gate gets a diode of its own, which the router
# reaches on the lowest metals:
# - beside each input pin of a block, just outside the block's edge (and its
#   halo) nearest the pin;
# - beside each gate that a block's output drives.
# Clock nets are left out, as the tree's own buffers stand beside their loads.
#
# lmap_block_antennas gives a net only the diodes it is short of: each diode
# already on the net stands for the pin or gate nearest it, and the rest get
# new ones. It therefore serves before global routing and again after an ECO
# that puts a block's pin or a gate it drives on a new net, however far the
# legaliser moved the earlier diodes. It returns the names of the new diodes;
# they are placed unlegalised and without supplies, so global_connect and
# detailed_placement have to follow.

proc lmap_block_antennas {prefix offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set gap [expr {int($offset * $dbu)}]

  # the places that need a diode, net by net, in the order of the blocks' pins
  set sites [dict create]
  set nets [dict create]
  foreach part [$block getInsts] {
    if {![[$part getMaster] isBlock]} {
      continue
    }
    set outline [$part getBBox]
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$net getName]
      dict set nets $name $net
      if {[$iterm isInputSignal]} {
        # just outside the edge nearest the pin
        set box [$iterm getBBox]
        set px [$box xCenter]
        set py [$box yCenter]
        set edges [list \
          [list [expr {$py - [$outline yMin]}] $px [expr {[$outline yMin] - $gap}]] \
          [list [expr {[$outline yMax] - $py}] $px [expr {[$outline yMax] + $gap}]] \
          [list [expr {$px - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $py] \
          [list [expr {[$outline xMax] - $px}] [expr {[$outline xMax] + $gap}] $py]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
        dict lappend sites $name [list $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock] || ![$load isInputSignal]
              || [[$inst getMaster] getName] eq [$diode getName]} {
            continue
          }
          set box [$inst getBBox]
          dict lappend sites $name [list [$box xMin] [$box yMin]]
        }
      }
    }
  }

  set added {}
  set count 0
  dict for {name places} $sites {
    set net [dict get $nets $name]
    # each diode on the net, in name order, stands for the nearest place
    # that no other diode stands for
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq [$diode getName]} {
        lappend diodes [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
      }
    }
    set free {}
    for {set index 0} {$index < [llength $places]} {incr index} {
      lappend free $index
    }
    foreach entry [lsort -index 0 $diodes] {
      lassign $entry dname dx dy
      set best -1
      foreach index $free {
        lassign [lindex $places $index] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      if {$best >= 0} {
        set free [lsearch -all -inline -not -exact $free $best]
      }
    }
    foreach index $free {
      lassign [lindex $places $index] x y
      while {[$block findInst ${prefix}_$count] ne "NULL"} {
        incr count
      }
      lappend added [lmap_place_diode $block $diode $net ${prefix}_$count $x $y]
    }
  }
  return $added
}

proc lmap_place_diode {block diode net name x y} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $name
}

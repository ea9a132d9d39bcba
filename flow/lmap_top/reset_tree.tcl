# The core reset reaches about 4,200 registers from one gate, and the
# placer's and the resizer's buffering strings it into chains up to 13 buffers
# deep, whose long nets break the slew limit. Each reset net with more than
# 64 register loads is rebuilt here as a tree, before the resizer runs: the
# loads are cut across their longer side, in proportion, into as few groups
# as a tree of fanout eight and least depth allows, and each buffer
# stands on the load nearest to its group's centre, so that it is never placed
# over a partition. A leaf drives at most seven, leaving room for the diode
# that antenna repair may add. Nets take a suffix, since a net named as an
# instance breaks the written netlist.
proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# loads below a net through buffers, and the buffers passed
proc reset_loads {net} {
  set loads {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[reset_is_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $loads $buffers]
}

proc reset_split {loads parts} {
  if {$parts <= 1 || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 3 $loads]]
  set first [expr {($parts + 1) / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $parts))}]
  return [concat [reset_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [reset_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc reset_build {net loads level name} {
  set block [ord::get_db_block]
  if {[llength $loads] <= 7} {
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set span 7
  while {$span * 8 < [llength $loads]} {
    set span [expr {$span * 8}]
  }
  set parts [expr {([llength $loads] + $span - 1) / $span}]
  set index 0
  foreach group [reset_split $loads $parts] {
    set sx 0.0
    set sy 0.0
    foreach load $group {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set spot [lindex $group 0]
    foreach load $group {
      if {abs([lindex $load 1] - $cx) + abs([lindex $load 2] - $cy)
          < abs([lindex $spot 1] - $cx) + abs([lindex $spot 2] - $cy)} {
        set spot $load
      }
    }
    set cell [expr {[llength $group] <= 7 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_${level}_$index]
    $buffer setLocation [expr {int([lindex $spot 1])}] [expr {int([lindex $spot 2])}]
    $buffer setPlacementStatus PLACED
    set below [odb::dbNet_create $block ${name}_${level}_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    incr ::reset_buffers
    reset_build $below $group [expr {$level + 1}] ${name}_${level}_$index
    incr index
  }
}

set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  while {[set driver [reset_driver $net]] ne "" && [reset_is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr roots [$net getName]
}

set tree 0
foreach name [lsort [dict keys $roots]] {
  if {[dict get $roots $name] <= 64} {
    continue
  }
  set net [$block findNet $name]
  lassign [reset_loads $net] loads buffers
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      set below [$iterm getNet]
      $iterm disconnect
      if {$below ne "NULL" && $below ne $net && [llength [$below getITerms]] == 0 && [llength [$below getBTerms]] == 0} {
        odb::dbNet_destroy $below
      }
    }
    odb::dbInst_destroy $buffer
  }
  set ::reset_buffers 0
  reset_build $net $loads 0 reset_tree_$tree
  utl::info FLW 875 [format "%s: %d loads rebuilt as a tree of %d buffers (%d buffers of the chains removed)" \
    $name [llength $loads] $::reset_buffers [llength $buffers]]
  incr tree
}

# =============================================================================
# fill.tcl : keep the fill cells that no new cell needs
# =============================================================================

# Every fill cell with its master, place and orientation
proc save_fill {fill_masters} {
  set fills {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $fill_masters $master_name] >= 0} {
      lassign [$inst getLocation] x y
      lappend fills [list [$inst getName] $master_name $x $y [$inst getOrient]]
    }
  }
  return $fills
}

# After remove_fillers and legalization, the saved fill cells return with
# their names and places where no cell now lies, and the rest of the gaps
# are filled afresh. Returns the names of the fill cells left out.
proc restore_fill {fills fill_masters prefix} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Occupied spans of each row, from every placed cell
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y list} $spans {
    dict set spans $y [lsort -integer -index 0 $list]
  }

  set db [ord::get_db]
  set left_out {}
  foreach fill $fills {
    lassign $fill name master_name x y orient
    set master [$db findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $spans $y]} {
      set list [dict get $spans $y]
      set low 0
      set high [llength $list]
      while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $list $middle 0] < $x2} {
          set low [expr {$middle + 1}]
        } else {
          set high $middle
        }
      }
      # Spans are at most a macro wide, so a few to the left suffice
      for {set index [expr {$low - 1}]} {$index >= 0 && $index >= $low - 8} {incr index -1} {
        if {[lindex $list $index 1] > $x} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      lappend left_out $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $prefix $fill_masters
  return $left_out
}

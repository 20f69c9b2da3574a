# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

set flow_dir flow
set ::env(FLOW_DIR) $flow_dir
if {![info exists ::env(DESIGN)]} {
  set ::env(DESIGN) angelica_seq
}
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/$::env(DESIGN)/setup.tcl

set failures 0

proc pass {name detail} {
  puts "PASS $name: $detail"
}

proc fail {name detail} {
  puts "FAIL $name: $detail"
  incr ::failures
}

proc note {name detail} {
  puts "NOTE $name: $detail"
}

proc box_um {box} {
  return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

read_libraries
read_db [flow_env CHECK_DB]
set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
puts "check_floorplan: [flow_env CHECK_DB]"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# The outline is sized for the target, so a figure far under it means that
# the die is larger than the design needs.
set utilization [utilization_percent]
set lowest [expr {$utilization_target - 6.0}]
if {$utilization > $utilization_target} {
  fail utilization [format "%.2f %% is over the target of %.1f %%" $utilization $utilization_target]
} elseif {$utilization < $lowest} {
  fail utilization [format "%.2f %% is under %.1f %%, the outline is too large" $utilization $lowest]
} else {
  pass utilization [format "%.2f %% against %.1f %%" $utilization $utilization_target]
}

# -----------------------------------------------------------------------------
# Macro slots and orientation
# -----------------------------------------------------------------------------

# The chip has eleven SRAMs. A level with another count sets sram_count.
set macro_failures $failures
set srams [insts_of_master $sram_master]
if {![info exists sram_count]} {
  set sram_count 11
}
if {[llength $srams] != $sram_count} {
  fail sram_count "[llength $srams] SRAMs, $sram_count expected"
} else {
  pass sram_count "$sram_count SRAMs"
}

set slotted {}
foreach strip $macro_strips {
  lassign $strip strip_name slots
  set rows [dict create]
  foreach slot $slots {
    lassign $slot pattern side row
    if {[catch {sram_matching $pattern} inst]} {
      fail macro_slot $inst
      continue
    }
    set name [$inst getName]
    lappend slotted $name
    set expected [expr {$row eq "upper" ? "R0" : "MX"}]
    set orient [$inst getOrient]
    if {$orient ne $expected} {
      fail macro_orientation "$name is $orient in the $row row of strip $strip_name, $expected expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail macro_status "$name is [$inst getPlacementStatus], not fixed"
    }
    dict lappend rows $row [list $name [box_um [$inst getBBox]]]
  }

  # The rows face each other across the channel.
  if {[dict exists $rows upper] && [dict exists $rows lower]} {
    set lower_top 0
    foreach item [dict get $rows lower] {
      set lower_top [expr {max($lower_top, [lindex $item 1 3])}]
    }
    set upper_bottom 1e9
    foreach item [dict get $rows upper] {
      set upper_bottom [expr {min($upper_bottom, [lindex $item 1 1])}]
    }
    set channel [expr {$upper_bottom - $lower_top}]
    if {$channel < $channel_height - 1.0} {
      fail macro_channel [format "strip %s has a channel of %.2f um, %.1f um expected" $strip_name $channel $channel_height]
    } else {
      pass macro_channel [format "strip %s channel %.2f um" $strip_name $channel]
    }
  }
}
foreach inst $srams {
  if {[$inst getName] ni $slotted} {
    fail macro_slot "[$inst getName] has no slot in the strips"
  }
}
if {$failures == $macro_failures} {
  pass macro_orientation "upper rows R0, lower rows MX, all fixed"
}

# -----------------------------------------------------------------------------
# Keep-outs and halos
# -----------------------------------------------------------------------------

set keepout_failures $failures
set keepouts {}
foreach inst $srams {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  if {![box_inside $box [list $core_x0 $core_y0 $core_x1 $core_y1]]} {
    fail macro_core "$name lies outside the core"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail macro_halo "$name has no halo"
    set sides {0 0 0 0}
  } else {
    set sides [list [dbu [$halo xMin]] [dbu [$halo yMin]] [dbu [$halo xMax]] [dbu [$halo yMax]]]
  }
  foreach side $sides {
    if {$side < $macro_halo} {
      fail macro_halo "$name has a halo of $sides um, $macro_halo um expected on every side"
      break
    }
  }
  lassign $box x0 y0 x1 y1
  lappend keepouts [list $name [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                                     [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]
}

foreach first $keepouts {
  foreach second $keepouts {
    if {[lindex $first 0] < [lindex $second 0] && [boxes_overlap [lindex $first 1] [lindex $second 1]]} {
      lassign [lindex $first 1] ax0 ay0 ax1 ay1
      lassign [lindex $second 1] bx0 by0 bx1 by1
      # Halos may touch, bodies may not.
      if {$ax0 + $macro_halo < $bx1 - $macro_halo && $bx0 + $macro_halo < $ax1 - $macro_halo &&
          $ay0 + $macro_halo < $by1 - $macro_halo && $by0 + $macro_halo < $ay1 - $macro_halo} {
        fail macro_overlap "[lindex $first 0] overlaps [lindex $second 0]"
      }
    }
  }
}

foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  foreach keepout $keepouts {
    if {[boxes_overlap $box [lindex $keepout 1]]} {
      fail row_keepout "row [$row getName] enters the halo of [lindex $keepout 0]"
    }
  }
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[boxes_overlap $box [lindex $keepout 1]]} {
      incr intruders
      if {$intruders <= 5} {
        fail cell_keepout "[$inst getName] stands in the halo of [lindex $keepout 0]"
      }
    }
  }
}
if {$intruders > 5} {
  fail cell_keepout "$intruders cells stand in SRAM halos"
}

# Every cell of a region stands in one of its boxes.
set region_count 0
foreach region [$block getRegions] {
  incr region_count
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [box_um $box]
  }
  set outside 0
  set members [$region getRegionInsts]
  foreach inst $members {
    set inside 0
    set cell [box_um [$inst getBBox]]
    foreach box $boxes {
      if {[box_inside $cell $box]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  if {[llength $members] == 0} {
    fail region "[$region getName] holds no cells"
  } elseif {$outside > 0} {
    fail region "$outside of [llength $members] cells of [$region getName] stand outside it"
  }
}
if {$region_count == 0} {
  fail region "the design has no placement regions"
}
if {$failures == $keepout_failures} {
  pass keepouts "halos of $macro_halo um, no row or cell in them, $region_count regions kept"
}

# -----------------------------------------------------------------------------
# Pad order and pin sides
# -----------------------------------------------------------------------------

set pad_failures $failures
set placed_pads {}
foreach edge {south east north west} {
  set pads {}
  foreach entry [dict get $pad_order $edge] {
    if {[catch {pad_of_entry $entry} inst]} {
      fail pad_order $inst
      continue
    }
    lappend placed_pads [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    switch $edge {
      south { set on_side [expr {$y1 <= $core_y0}]; set along $x0 }
      east  { set on_side [expr {$x0 >= $core_x1}]; set along $y0 }
      north { set on_side [expr {$y0 >= $core_y1}]; set along [expr {-$x0}] }
      west  { set on_side [expr {$x1 <= $core_x0}]; set along [expr {-$y0}] }
    }
    if {!$on_side} {
      fail pad_side "$entry ([$inst getName]) is not on the $edge edge"
    }
    lappend pads [list $entry $along $x0 $y0 $x1 $y1]

    # A signal port sits on its own pad's bond pad side.
    set bterm [$block findBTerm $entry]
    if {$bterm ne "NULL" && $bterm ne ""} {
      set pin [$bterm getBBox]
      lassign [box_um $pin] px0 py0 px1 py1
      switch $edge {
        south { set ok [expr {$py1 <= $y0 + 1.0}] }
        east  { set ok [expr {$px0 >= $x1 - 1.0}] }
        north { set ok [expr {$py0 >= $y1 - 1.0}] }
        west  { set ok [expr {$px1 <= $x0 + 1.0}] }
      }
      if {!$ok} {
        fail pin_side "port $entry is not on the outer side of its pad"
      }
    }
  }

  # Order along the edge, counted counter-clockwise.
  set sorted [lsort -real -index 1 $pads]
  set expected [lrange [dict get $pad_order $edge] 0 end]
  set found {}
  foreach item $sorted {
    lappend found [lindex $item 0]
  }
  if {$found ne $expected} {
    fail pad_order "$edge edge reads {$found}"
  }

  # Neighbouring pads never abut, so a filler stands between them.
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    lassign [lindex $sorted [expr {$i - 1}]] a_name a_along ax0 ay0 ax1 ay1
    lassign [lindex $sorted $i] b_name b_along bx0 by0 bx1 by1
    if {$edge in {south north}} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    } else {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    }
    if {$gap <= 0.0} {
      fail pad_gap "$a_name and $b_name abut on the $edge edge"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && [string match u_pad_* [$inst getName]] && [$inst getName] ni $placed_pads} {
    fail pad_order "[$inst getName] is not in the pad order"
  }
}
if {$failures == $pad_failures} {
  pass pad_order "86 pads in order on their edges, ports outside, fillers between"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
set layer_failures $failures
if {$top_layer ne "TopMetal1"} {
  fail routing_layers "signals end on $top_layer, TopMetal1 expected"
}
set block_top [$block getMaxRoutingLayer]
set block_bottom [$block getMinRoutingLayer]
set expected_top [[$tech findLayer TopMetal1] getRoutingLevel]
set expected_bottom [[$tech findLayer $bottom_layer] getRoutingLevel]
if {$block_top != $expected_top || $block_bottom != $expected_bottom} {
  fail routing_layers "the database routes on levels $block_bottom to $block_top, $expected_bottom to $expected_top expected"
}
# TopMetal1 keeps all its tracks, since it is the only upright layer over
# the SRAMs
foreach {layer share} {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.0} {
  if {![dict exists $layer_adjustments $layer] || [dict get $layer_adjustments $layer] != $share} {
    fail routing_layers "the adjustment of $layer is not $share"
  }
}

# TopMetal2 carries power only.
set top_metal2 [$tech findLayer TopMetal2]
set signal_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 6} {
    if {[$decoder getLayer] eq $top_metal2} {
      incr signal_wires
      break
    }
  }
}
if {$signal_wires > 0} {
  fail routing_layers "$signal_wires signal nets have wires on TopMetal2"
}
if {$failures == $layer_failures} {
  pass routing_layers "signals on $signal_layers with the set adjustments, TopMetal2 free of signals"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source $flow_dir/lib/scan_check.tcl
check_scan_chains [file exists [flow_env SCAN_DIR flow/scan]/stitch.tcl]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FAIL check_floorplan: $failures failures"
  exit 1
}
puts "PASS check_floorplan: all checks passed"

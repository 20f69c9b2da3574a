# =============================================================================
# insert.tcl : place spare cell groups in the routed database
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl
source eco/fill.tcl

read_libraries
read_db [flow_env ECO_START]
read_timing_setup 1
read_routing_setup

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

# Kind, master, count. Every input is tied, outputs stay open.
set group_cells {
  flop  sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_1   4
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_1     2
  mux2  sg13g2_mux2_1    1
  aoi21 sg13g2_a21oi_1   1
  oai21 sg13g2_o21ai_1   1
  buf   sg13g2_buf_2     1
  tielo sg13g2_tielo     3
  tiehi sg13g2_tiehi     2
}

# Tie cell of each input, at most eight loads a tie cell (the kit's fanout
# limit). The flip-flops sit in reset with their clock low.
set tie_plan {
  tielo_0 {flop_0 D flop_0 SCD flop_0 SCE flop_0 RESET_B flop_0 CLK flop_1 D flop_1 SCD flop_1 SCE}
  tielo_1 {flop_1 RESET_B flop_1 CLK nor2_0 A nor2_0 B nor2_1 A nor2_1 B mux2_0 A0 mux2_0 A1}
  tielo_2 {mux2_0 S aoi21_0 A1 aoi21_0 A2 aoi21_0 B1 oai21_0 A1 oai21_0 A2 oai21_0 B1 buf_0 A}
  tiehi_0 {nand2_0 A nand2_0 B nand2_1 A nand2_1 B nand2_2 A nand2_2 B nand2_3 A nand2_3 B}
  tiehi_1 {inv_0 A inv_1 A}
}

set pitch    [expr {200 * $dbu}]
set reach    [expr {250 * $dbu}]
set halo     [expr {round($macro_halo * $dbu)}]

# -----------------------------------------------------------------------------
# State before the change
# -----------------------------------------------------------------------------

set fill_cells_before [save_fill $fill_cells]
set start_places [dict create]
set registers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[lsearch -exact $fill_cells $master_name] >= 0} {
    continue
  }
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] $master_name]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
  } elseif {[string match sg13g2_*df* $master_name]} {
    lappend registers $inst
  }
}
puts "eco: [dict size $start_places] cells, [llength $registers] registers and [llength $fill_cells_before] fill cells in the routed database"

remove_fillers

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc in_macro {x y} {
  foreach box $::macros {
    if {$x >= [$box xMin] - $::halo && $x <= [$box xMax] + $::halo &&
        $y >= [$box yMin] - $::halo && $y <= [$box yMax] + $::halo} {
      return 1
    }
  }
  return 0
}

# Grid points over the core, where no macro lies
set sites {}
lassign $core_box core_x0 core_y0 core_x1 core_y1
for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {incr y $pitch} {
  for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {incr x $pitch} {
    if {![in_macro $x $y]} {
      lappend sites [list $x $y grid]
    }
  }
}
set grid_sites [llength $sites]

proc nearest_site {x y} {
  set best -1
  foreach site $::sites {
    lassign $site site_x site_y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Registers out of reach of the grid get a group of their own, at the
# register itself, in the channels between the SRAMs and beside them.
while {1} {
  set farthest {}
  set farthest_distance 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set distance [nearest_site $x $y]
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest [list $x $y]
    }
  }
  if {$farthest_distance <= $reach} {
    break
  }
  lappend sites [list {*}$farthest register]
}
puts "eco: $grid_sites grid sites and [expr {[llength $sites] - $grid_sites}] sites at registers out of reach"

# -----------------------------------------------------------------------------
# Cells and tie nets
# -----------------------------------------------------------------------------

set added {}
set tie_nets {}
set site_table {}
set index 0
foreach site $sites {
  lassign $site site_x site_y origin
  set prefix spare_$index
  set x $site_x
  set row_height [expr {round(3.78 * $dbu)}]
  set y [expr {$core_y0 + (($site_y - $core_y0) / $row_height) * $row_height}]
  foreach {kind master_name count} $group_cells {
    set master [$db findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend added $inst
    }
  }
  foreach {tie loads} $tie_plan {
    set tie_inst [$block findInst ${prefix}_$tie]
    set net [odb::dbNet_create $block ${prefix}_${tie}_out]
    [$tie_inst findITerm [expr {[string match tiehi* $tie] ? "L_HI" : "L_LO"}]] connect $net
    foreach {cell pin} $loads {
      [[$block findInst ${prefix}_$cell] findITerm $pin] connect $net
    }
    lappend tie_nets $net
  }
  lappend site_table [list $prefix $origin $site_x $site_y]
  incr index
}
puts "eco: $index spare groups, [llength $added] cells, [llength $tie_nets] tie nets"

# -----------------------------------------------------------------------------
# Legalization with every placed cell locked
# -----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
    incr moved
    puts "eco: cell $name moved, resized or removed"
  }
}
if {$moved > 0} {
  error "eco: $moved cells of revision 2 changed"
}

# Largest move of a spare from its group's site
set displacement 0
foreach entry $site_table {
  lassign $entry prefix origin site_x site_y
  foreach inst $added {
    if {[string match ${prefix}_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
      if {$distance > $displacement} {
        set displacement $distance
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

set removed_fill [restore_fill $fill_cells_before $fill_cells ECO2_FILL_]
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO2_FILL_* [$inst getName]]} {
    incr new_fill
  }
}
global_connect

# -----------------------------------------------------------------------------
# Reach of the groups
# -----------------------------------------------------------------------------

# Distance from every register to the nearest flip-flop of a group, after
# legalization
set spare_flops {}
foreach inst $added {
  if {[string match *_flop_* [$inst getName]]} {
    lappend spare_flops [$inst getLocation]
  }
}
set reach_worst 0
set reach_register ""
foreach inst $registers {
  lassign [$inst getLocation] x y
  set best -1
  foreach place $spare_flops {
    lassign $place spare_x spare_y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  if {$best > $reach_worst} {
    set reach_worst $best
    set reach_register [$inst getName]
  }
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

set out [open [result_path spare_cells.tsv] w]
puts $out "group\torigin\tinstance\tmaster\tx_um\ty_um"
foreach entry $site_table {
  lassign $entry prefix origin
  foreach inst $added {
    if {[string match ${prefix}_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $prefix $origin [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
close $out

set out [open [result_path eco_cells.txt] w]
foreach inst $added {
  puts $out [$inst getName]
}
close $out

set out [open [result_path eco_nets.txt] w]
foreach net $tie_nets {
  puts $out [$net getName]
}
close $out

set spare_area 0
foreach inst $added {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set out [open [report_path 6_1_cells.figures] w]
puts $out [format "%-28s %10d" spare_groups $index]
puts $out [format "%-28s %10d" grid_groups $grid_sites]
puts $out [format "%-28s %10d" cells_added [llength $added]]
puts $out [format "%-28s %10.1f" spare_area_um2 $spare_area]
puts $out [format "%-28s %10d" cells_moved $moved]
puts $out [format "%-28s %10.1f" largest_displacement_um [expr {double($displacement) / $dbu}]]
puts $out [format "%-28s %10.1f" register_reach_um [expr {double($reach_worst) / $dbu}]]
puts $out [format "%-28s %10d" fill_removed [llength $removed_fill]]
puts $out [format "%-28s %10d" fill_added $new_fill]
puts $out [format "%-28s %10d" nets_touched [llength $tie_nets]]
close $out
puts "eco: [llength $added] cells added, [llength $removed_fill] fill cells removed, $new_fill fill cells added"
puts "eco: farthest register $reach_register, [format %.1f [expr {double($reach_worst) / $dbu}]] um from a spare flip-flop"

save_stage 6_1_cells

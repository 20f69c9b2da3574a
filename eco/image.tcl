# =============================================================================
# image.tcl : picture of the area that the ECO changed
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The new cells, from the list that the ECO stages wrote, are highlighted
# over the placed cells with the wires left out
set x1 {}
set in [open $::env(ECO_CELLS)]
while {[gets $in name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  if {$x1 eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  }
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
  gui::highlight_inst $name 0
}
close $in
set margin [expr {40 * $units}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  {expr {double($value) / $units}}]
puts "eco image: area $area um"

save_image -area $area -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
exit

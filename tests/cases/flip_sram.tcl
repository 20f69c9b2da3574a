# =============================================================================
# flip_sram.tcl : placed database with one SRAM turned the wrong way
# =============================================================================

# check_floorplan must refuse this database: the DAC A bank in the upper west
# slot faces up (MX), away from its channel.
set platform_dir $::env(PLATFORM_DIR)
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform_dir/lef/$lef.lef
}
read_db $::env(CHECK_DB)

set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_wave_a[./]u_bank_0[./]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set flipped $inst
  }
}
if {$flipped eq ""} {
  error "flip_sram: no DAC A bank 0 SRAM in $::env(CHECK_DB)"
}
set location [$flipped getLocation]
$flipped setPlacementStatus PLACED
$flipped setOrient MX
$flipped setLocation {*}$location
$flipped setPlacementStatus FIRM
puts "flip_sram: [$flipped getName] is now [$flipped getOrient]"
write_db $::env(FLIPPED_DB)

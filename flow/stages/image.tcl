# =============================================================================
# image.tcl : layout picture of a stage's DEF
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist
             RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(DEF_FILE)

# Supply and signal wires hide the cells at this scale.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)

# =============================================================================
# handoff.tcl : hand-off views of the final layout, one corner a session
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

# One corner is loaded alone, since a timing view written with several
# corners loaded takes the slow corner's clock-to-output at the fast one.
set corner [flow_env HANDOFF_CORNER]
set out_dir [flow_env HANDOFF_DIR]
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db [result_path 6_final.odb]
set ::clock_tree_built 1
read_sdc [flow_env SDC_FILE]
set_propagated_clock [all_clocks]

# Parasitics of this corner's extraction rules
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/[flow_env DESIGN]_$corner.spef

write_timing_model $out_dir/[flow_env DESIGN]_$corner.lib

# Views that do not depend on the corner come from the slow session
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/[flow_env DESIGN].lef
  write_verilog $out_dir/[flow_env DESIGN].v
  write_sdc $out_dir/[flow_env DESIGN].sdc
}

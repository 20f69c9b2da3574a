# =============================================================================
# final.tcl : finish the metal-only change and write its views
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl
source eco/extract.tcl

open_stage 6_2_route 1

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Extraction drops the router's patches, so the views are written first.
save_stage 6_final

extract_parasitics -for_timing -ext_model_file $rc_rules
write_spef [result_path 6_final.spef]
write_sdc [result_path 6_final.sdc]
report_stage_timing 6_final slow
report_stage_figures 6_final slow

# Worst paths through the spares of the change, on parasitics extracted and
# scaled by corner as the sign-off does
eco_extract [result_path 6_final_signoff_rc.spef]
set spares {}
set in [open [result_path eco_cells.txt]]
while {[gets $in name] >= 0} {
  lappend spares $name
}
close $in
set out [report_path 6_final_eco_paths.timing]
report_checks -path_delay max -corner slow -through [get_cells $spares] -group_path_count 8 -endpoint_path_count 1 -digits 3 > $out
report_checks -path_delay min -corner fast -through [get_cells $spares] -group_path_count 8 -endpoint_path_count 1 -digits 3 >> $out

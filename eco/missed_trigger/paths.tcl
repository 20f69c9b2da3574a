# =============================================================================
# paths.tcl : worst paths through the spares on the sign-off's parasitics
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 6_final 1

# Spares of the change
set spares {}
set in [open [result_path eco_cells.txt]]
while {[gets $in name] >= 0} {
  lappend spares $name
}
close $in

set folder [flow_env SIGNOFF_PARASITICS]
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $folder/$file.spef
}
report_checks -path_delay max -corner slow -through [get_cells $spares] -group_path_count 8 -endpoint_path_count 1 \
  -digits 3 -format end > [report_path 6_final_signoff_paths.timing]
report_checks -path_delay min -corner fast -through [get_cells $spares] -group_path_count 8 -endpoint_path_count 1 \
  -digits 3 -format end >> [report_path 6_final_signoff_paths.timing]
report_checks -path_delay max -corner slow -through [get_cells $spares] -group_path_count 8 -endpoint_path_count 1 \
  -digits 3 >> [report_path 6_final_signoff_paths.timing]
report_checks -path_delay min -corner fast -through [get_cells $spares] -group_path_count 8 -endpoint_path_count 1 \
  -digits 3 >> [report_path 6_final_signoff_paths.timing]

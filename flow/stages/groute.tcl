# =============================================================================
# groute.tcl : global route stage, routes and timing repair
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 4_cts 1
source_hook groute

global_route -congestion_report_file [report_path 5_1_groute_congestion.rpt]
estimate_parasitics -global_routing

# Repairs on the routes reroute only what they touch.
global_route -start_incremental
repair_stage_timing
detailed_placement
global_route -end_incremental -congestion_report_file [report_path 5_1_groute_congestion.rpt]

estimate_parasitics -global_routing
report_stage_timing 5_1_groute slow
report_stage_figures 5_1_groute slow [report_path 5_1_groute_congestion.rpt]
write_guides [result_path 5_1_groute.guide]
save_stage 5_1_groute

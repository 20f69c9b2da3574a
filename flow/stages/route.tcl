# =============================================================================
# route.tcl : detailed route stage
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 5_1_groute 1
read_guides [result_path 5_1_groute.guide]
source_hook route

# Fill cells go in ahead of the router, which then routes clean around them.
# Decap cells are left out because they break rule M1.b.
filler_placement $fill_cells
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [report_path 5_route_drc.rpt]

check_antennas -report_file [report_path 5_route_antennas.rpt]

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_timing 5_route slow
report_stage_figures 5_route slow
save_stage 5_route

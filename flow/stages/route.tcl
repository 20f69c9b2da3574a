# =============================================================================
# route.tcl : detailed route stage
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 5_1_groute 1
source_hook route

# Fill cells go in ahead of the router, which then routes clean around them.
# Decap cells are left out because they break rule M1.b.
filler_placement $fill_cells
global_connect

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [report_path 5_route_drc.rpt] \
  -verbose              1

# Markers in the router's report, one "violation type" line each.
proc router_markers {file} {
  set markers 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $in
  return $markers
}

set markers  [router_markers [report_path 5_route_drc.rpt]]
set antennas [check_antennas -report_file [report_path 5_route_antennas.rpt]]
puts "flow: $markers router markers, $antennas antenna violations"

# The router's patches live only in the database until extraction drops
# them, so the stage is written first.
save_stage 5_route

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_timing 5_route slow
report_stage_figures 5_route slow
set out [open [report_path 5_route.figures] a]
puts $out [format "%-28s %10d" router_markers $markers]
puts $out [format "%-28s %10d" antenna_violations $antennas]
close $out

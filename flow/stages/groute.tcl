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

# A route without overflow stores no congestion markers and writes the old
# ones, such as the placement's estimate left, into its report. They are
# cleared before the route that counts.
proc clear_congestion {report} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $report
}

proc congestion_markers {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  return [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
}

set congestion_report [report_path 5_1_groute_congestion.rpt]
clear_congestion $congestion_report
global_route
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Diodes go in on the global routes, so that the detailed router starts from
# a legal placement. What bridges can cure is left to the detailed router.
set diode_cell     sg13g2_antennanp
set antenna_margin 10

global_route -start_incremental
set diodes [repair_antennas $diode_cell -ratio_margin $antenna_margin]
detailed_placement
global_route -end_incremental
global_connect
puts "flow: $diodes antenna diodes"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Repairs on the routes reroute only what they touch.
global_route -start_incremental
repair_stage_timing
detailed_placement
global_route -end_incremental
check_placement -verbose

# -----------------------------------------------------------------------------
# Final route
# -----------------------------------------------------------------------------

# The incremental updates reroute the nets near a repair in a few passes and
# can leave a gcell edge or two over capacity, so the final netlist is routed
# once more in full, with the rounds of rerouting not cut short.
clear_congestion $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report

# Without overflow no report is written either, so the stage writes one.
set marker_count [congestion_markers]
if {$marker_count == 0 && ![file exists $congestion_report]} {
  set out [open $congestion_report w]
  puts $out "global route: no gcell edge over its adjusted capacity, 0 congestion markers"
  close $out
} elseif {![file exists $congestion_report]} {
  error "flow: $marker_count congestion markers but no report from the global route"
}
puts "flow: $marker_count congestion markers after global route"

estimate_parasitics -global_routing
report_stage_timing 5_1_groute slow
report_stage_figures 5_1_groute slow $congestion_report
write_guides [result_path 5_1_groute.guide]
save_stage 5_1_groute

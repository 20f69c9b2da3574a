# =============================================================================
# cts.tcl : clock tree stage, tree and timing repair
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 3_place
source_hook cts

# The regions have placed the units. Clock buffers and repair cells belong to
# none, and the legalizer would keep them out of every region, far from their
# sinks, so the regions are dropped from here on.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

source $flow_dir/[flow_env DESIGN]/clock.tcl
report_cts -out_file [report_path 4_cts_tree.rpt]

estimate_parasitics -placement
repair_stage_timing
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > [report_path 4_cts_skew.rpt]
report_stage_timing 4_cts slow
report_stage_figures 4_cts slow
save_stage 4_cts

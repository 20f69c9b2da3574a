# =============================================================================
# floorplan.tcl : floorplan stage, netlist to power grid
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

read_libraries
read_verilog [flow_env NETLIST]
link_design $design_name
read_timing_setup

source $flow_dir/[flow_env DESIGN]/floorplan.tcl
source_hook floorplan

# Scan flops are swapped once the floorplan stands, before the grid.
source_if_present [flow_env SCAN_DIR]/swap.tcl

source $flow_dir/[flow_env DESIGN]/pdn.tcl

report_design_area
save_stage 2_floorplan

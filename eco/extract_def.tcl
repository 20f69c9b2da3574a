# =============================================================================
# extract_def.tcl : parasitics of a DEF as another tool reads it
# =============================================================================

# The DEF is read afresh, as the sign-off reads it, so that a net whose
# wiring a reader cannot join shows up split in the SPEF.
set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def [flow_env DEF_FILE]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef [flow_env SPEF_FILE]

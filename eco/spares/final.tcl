# =============================================================================
# final.tcl : finish the spare cell database and write its views
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 6_2_route 1

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Spares drive nothing and clock nothing
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spares
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_*_tie*_out [$net getName]])} {
      error "eco: input [$inst getName]/[$mterm getName] is not tied"
    }
    if {[$mterm getIoType] eq "OUTPUT" && ![string match *_tie* [$inst getName]] && $net ne "NULL"} {
      error "eco: output [$inst getName]/[$mterm getName] drives [$net getName]"
    }
  }
}
puts "eco: $spares spare cells with every input tied and no output used"

# Extraction drops the router's patches, so the views are written first.
save_stage 6_final

extract_parasitics -for_timing -ext_model_file $rc_rules
write_spef [result_path 6_final.spef]
write_sdc [result_path 6_final.sdc]
report_stage_timing 6_final slow
report_stage_figures 6_final slow

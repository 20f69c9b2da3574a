# =============================================================================
# place.tcl : placement stage, global to detailed
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/anchors.tcl
source $flow_dir/lib/regions.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 2_floorplan
source_hook place

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Pin registers stand at the core edge in front of their pads, and DOUT
# registers below their SRAM pins. They are moved before the chains are
# stitched, so that the chains take their final places.
proc place_anchored_registers {} {
  foreach {edge unit} {east u_core/u_edge_a/* south u_core/u_edge_b/* west u_core/u_edge_p/*} {
    set ports {}
    foreach entry [dict get $::pad_order $edge] {
      if {[regexp {^(dac|pat)_} $entry]} {
        lappend ports $entry
      }
    }
    place_pin_registers $edge $ports $unit $::pin_inset
  }
  place_sram_registers $::sram_master $::dout_offset
  adopt_into_regions
}
place_anchored_registers

# Scan chains are stitched by location once the flops have places.
if {[source_if_present [flow_env SCAN_DIR]/stitch.tcl]} {
  global_placement -timing_driven -incremental -density $place_density
  place_anchored_registers
}

# -----------------------------------------------------------------------------
# Congestion estimate
# -----------------------------------------------------------------------------

# Global route writes its report only where an edge overflows, so an old
# report goes first and an empty one is written when none comes.
set congestion_report [report_path 3_place_congestion.rpt]
file delete -force $congestion_report
estimate_parasitics -placement
global_route -allow_congestion -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
  set out [open $congestion_report w]
  puts $out "global route: no gcell edge over its adjusted capacity"
  close $out
}

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# Repair leaves the nets of ports under case analysis alone, which would keep
# every scan enable and test mode load on one net. They are freed for the
# repair and held again after it.
set test_inputs [get_ports $test_ports]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs
adopt_into_regions

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_stage_timing 3_place slow
report_stage_figures 3_place slow $congestion_report
save_stage 3_place

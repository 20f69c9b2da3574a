# =============================================================================
# eco.tcl : repair stage on the routed database
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/trim.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl
source $flow_dir/[flow_env DESIGN]/eco.tcl

open_stage 5_route 1
source_hook eco

# -----------------------------------------------------------------------------
# Parasitics and the cells that stay
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept [$inst getName]
  }
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------

# Nets whose pins change are found by their pin count before and after
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Changes of the design's own, where its settings give them
if {[info procs design_eco] ne ""} {
  design_eco
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# A stage hook may add options of the router's own
if {![info exists eco_hold_options]} {
  set eco_hold_options {}
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options

# Cells that were there stay where they are, so only new and resized cells
# move in legalization. Repair may have removed some of them.
set locked {}
foreach name $kept {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "flow: $rerouted nets rerouted by the repairs"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route of the touched nets
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [report_path 5_2_eco_drc.rpt]

set markers 0
set in [open [report_path 5_2_eco_drc.rpt]]
while {[gets $in line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $in
set antennas [check_antennas -report_file [report_path 5_2_eco_antennas.rpt]]
puts "flow: $markers router markers, $antennas antenna violations after the repairs"

save_stage 5_2_eco

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_timing 5_2_eco slow
report_stage_figures 5_2_eco slow
set out [open [report_path 5_2_eco.figures] a]
puts $out [format "%-28s %10d" router_markers $markers]
puts $out [format "%-28s %10d" antenna_violations $antennas]
puts $out [format "%-28s %10d" nets_rerouted $rerouted]
close $out

# =============================================================================
# repair.tcl : size and buffer the new cells on extracted parasitics
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl
source eco/fill.tcl

open_stage 6_2_route 1
set block [ord::get_db_block]

# Margins as for the 1.1 repair on the routed database, with setup margin
# for the estimate of the new wires
set eco_slew_margin  10
set eco_cap_margin   10
set eco_setup_margin 2.0
set eco_hold_margin  0.15

set new_cells [dict create]
set in [open [result_path eco_cells.txt]]
while {[gets $in name] >= 0} {
  dict set new_cells $name 1
}
close $in

# -----------------------------------------------------------------------------
# Parasitics and the cells held
# -----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rc_rules

# The 1.1 cells and nets are held, and so are the new registers and the
# buffers of the clock, reset, scan enable and fanout, which the ECO placed
# by rule. Repair sizes and buffers the copied gates and their nets alone.
set fill_before [save_fill $fill_cells]
set held_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $new_cells $name] || [string match *_buffer_* $name] || [string match *seq_pc* $name]} {
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]] && ![$net isSpecial]} {
    lappend held_nets $net
  }
}

remove_fillers
global_route -start_incremental

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Repairs
# -----------------------------------------------------------------------------

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Sizing alone. With the windows timed over the duty-cycle bound the pattern
# pins stand below this margin, and buffering of the copied nets then added
# 50 cells for total slack on endpoints that met timing (run D3).
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells that were not new before the repair stay locked in legalization
set locked {}
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name] && [dict exists $masters_before $name] && \
      [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[dict exists $new_cells $name] || ![dict exists $masters_before $name]} {
    lappend movable $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set unchanged_new {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name] && [dict exists $masters_before $name] && \
      [dict get $masters_before $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set added 0
set resized 0
set out [open [result_path eco_cells.txt] a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    puts $out $name
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    if {![dict exists $new_cells $name]} {
      error "eco: repair resized the 1.1 cell $name"
    }
    incr resized
  }
}
close $out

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
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -end_incremental
puts "eco: repair added $added cells and resized $resized new cells; $rerouted nets rerouted"

# -----------------------------------------------------------------------------
# Fill and detailed route
# -----------------------------------------------------------------------------

set removed_fill [llength [restore_fill $fill_before $fill_cells ECO1_FILL_REPAIR_]]
global_connect

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [report_path 6_3_repair_drc.rpt]

set antennas [check_antennas -report_file [report_path 6_3_repair_antennas.rpt]]
set markers 0
set in [open [report_path 6_3_repair_drc.rpt]]
while {[gets $in line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $in
puts "eco: $markers router markers, $antennas antenna violations after the repair"

save_stage 6_3_repair

set out [open [report_path 6_3_repair.figures] w]
puts $out [format "%-28s %10d" repair_cells_added $added]
puts $out [format "%-28s %10d" repair_cells_resized $resized]
puts $out [format "%-28s %10d" fill_removed $removed_fill]
puts $out [format "%-28s %10d" nets_rerouted $rerouted]
puts $out [format "%-28s %10d" router_markers $markers]
puts $out [format "%-28s %10d" antenna_violations $antennas]
close $out

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage_timing 6_3_repair slow
report_stage_figures 6_3_repair slow

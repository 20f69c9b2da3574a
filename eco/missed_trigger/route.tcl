# =============================================================================
# route.tcl : route the nets of the metal-only change
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

open_stage 6_1_cells 1
set block [ord::get_db_block]

set touched {}
set in [open [result_path eco_nets.txt]]
while {[gets $in name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in the database"
  }
  lappend touched $net
}
close $in

# -----------------------------------------------------------------------------
# Incremental global route
# -----------------------------------------------------------------------------

# The incremental router follows the nets that change while it runs, so each
# touched net loses its wires and has one pin connected again inside the
# window. The other nets keep their wires.
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
puts "eco: [llength $touched] nets rerouted"

# -----------------------------------------------------------------------------
# Detailed route and antennas
# -----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [report_path 6_2_route_drc.rpt]

# Antenna repair would add diodes, which a metal-only change cannot.
set antennas [check_antennas -report_file [report_path 6_2_route_antennas.rpt]]
if {$antennas > 0} {
  error "eco: $antennas antenna violations, which only new diodes would mend"
}
set rounds 0

set markers 0
set in [open [report_path 6_2_route_drc.rpt]]
while {[gets $in line] >= 0} {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $in
puts "eco: $markers router markers, $antennas antenna violations after $rounds repair rounds"

save_stage 6_2_route

set out [open [report_path 6_2_route.figures] w]
puts $out [format "%-28s %10d" nets_rerouted [llength $touched]]
puts $out [format "%-28s %10d" router_markers $markers]
puts $out [format "%-28s %10d" antenna_violations $antennas]
puts $out [format "%-28s %10d" antenna_rounds $rounds]
close $out

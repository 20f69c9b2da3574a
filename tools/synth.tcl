# ============================================================================
# synth.tcl : flat synthesis of the chip with gatesyn
# ============================================================================

# Arguments from tools.mk
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top      angelica_seq

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The slow standard cells come first, since the first library sets the units,
# and the SRAM macros of the level's design file last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro_lib $::env(MACRO_LIBS) {
  read_liberty $macro_lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Pads are only instantiated, and the platform bars three cells of its own.
# Scan flops are left to the scan swap after the floorplan, so that every
# register maps to a plain flop first.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files

# Logic is optimised across the unit borders as in a flat build, and each
# cell is then named by the unit that holds it, which the floorplan's
# regions and the reports below go by
set_keep_hierarchy -all -across

# Registers keep their source names and none is merged or dropped for being
# constant, so that equivalence and the RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates of synthesis are the scan gate, whose test enable the scan
# swap ties to scan_en
set_clock_gating -cells sg13g2_slgcp_1

read_sdc $sdc_file

# The estimate of the layout reads the gain lanes' partial-product sums as
# met and builds them as ripple adders, which then miss the clock by 0.8 ns
# once the wires are timed. Synthesis therefore aims 2 ns short of clk_core.
set_clock_uncertainty -setup [expr {0.03 * [get_property [get_clocks clk_core] period] + 2.0}] [get_clocks clk_core]

# The forwarded buses run from their pin registers straight into the pads,
# and their windows rest on the delay cells that the layout puts behind each
# clock inverter, which synthesis cannot see. Their paths are left to the
# layout so that they do not set the aim of clk_sample.
set_false_path -to [get_ports {dac_a_data[*] dac_a_marker dac_b_data[*] dac_b_marker pat_data[*]}]

# Logic cells that the RTL places by hand reach the layout as written: the
# forwarded clock inverters, the scan muxes with their ties, and any mux
# that selects a reset for test mode. Built of gates, such a mux would keep
# a path from both arms under case analysis.
set placed [get_cells -hierarchical -filter "ref_name =~ sg13g2_inv_* || ref_name =~ sg13g2_mux2_* || ref_name =~ sg13g2_tie*"]
set inverters [lsearch -all -inline -glob [lmap cell $placed {get_full_name $cell}] *u_clock_invert*]
set scan_cells [lsearch -all -inline -glob [lmap cell $placed {get_full_name $cell}] u_scan_mux_*]
if {[llength $inverters] != 3 || [llength $scan_cells] != 12} {
  error "expected 3 forwarded clock inverters and 6 scan muxes with ties, found [llength $inverters] and [llength $scan_cells]"
}
set_dont_touch $placed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist -flat -paths $out_dir/1_synth.v
write_register_record -flat $out_dir/1_synth.registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt

# Worst setup slack for each clock at its registers and ports, with ideal
# clocks and estimated wires. The forwarded clocks are left to the layout.
set report [open $out_dir/synth_slack.txt w]
puts $report [format "%-12s %10s  %s" clock slack_ns endpoint]
foreach clock [get_clocks *] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set name  [get_name $clock]
  set worst 1e30
  set where -
  set ends [concat [all_registers -clock $name -data_pins] [all_outputs]]
  foreach pin $ends {
    if {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $name] < 0 && [get_property $pin is_port]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  puts $report [format "%-12s %10s  %s" $name [expr {$worst < 1e29 ? [format %.3f $worst] : "none"}] $where]
}
close $report
report_checks -group_count 8 > $out_dir/synth_paths.txt

# Cells, registers and area by unit, from the instance names
array set tally {}
foreach cell [get_cells *] {
  set name  [string trimleft [get_full_name $cell] \\]
  set parts [split $name /.]
  set depth [expr {[lindex $parts 0] eq "u_core" ? 2 : 1}]
  if {[string match {u_lane_*} [lindex $parts 2]] || [string match {u_realign_*} [lindex $parts 2]] || [lindex $parts 2] eq "u_trigger"} {
    set depth 3
  }
  set unit  angelica_seq
  if {[llength $parts] > $depth} {
    set unit [join [lrange $parts 0 $depth-1] .]
  } elseif {[lindex $parts 0] eq "u_core"} {
    set unit u_core
  }
  set kind  [expr {[string match {*$_DFF*} $name] ? "registers" : "logic"}]
  if {[get_property $cell is_macro] || [string match sg13g2_IOPad* [get_property $cell ref_name]]} {
    set kind macros
  }
  foreach key [list $unit,cells $unit,$kind total,cells total,$kind] {
    incr tally($key)
  }
  foreach key [list $unit,area total,area] {
    set tally($key) [expr {([info exists tally($key)] ? $tally($key) : 0.0) + [get_property $cell area]}]
  }
}
set report [open $out_dir/synth_units.txt w]
puts $report [format "%-24s %8s %10s %8s %12s" unit cells registers macros area_um2]
set names [lsort -unique [lmap key [array names tally] {lindex [split $key ,] 0}]]
foreach unit [concat [lsearch -all -inline -not $names total] total] {
  set row {}
  foreach key {cells registers macros area} {
    lappend row [expr {[info exists tally($unit,$key)] ? $tally($unit,$key) : 0}]
  }
  puts $report [format "%-24s %8d %10d %8d %12.1f" $unit {*}$row]
}
close $report

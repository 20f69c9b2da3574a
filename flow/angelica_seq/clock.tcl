# =============================================================================
# clock.tcl : Angelica-SEQ clock tree settings and build
# =============================================================================

# -----------------------------------------------------------------------------
# Tree cells and clusters
# -----------------------------------------------------------------------------

# The Liberty fanout limit of 8 also binds the tree, so no leaf buffer may
# drive more than 8 sinks.
set_cts_config \
  -buf_list                     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                     sg13g2_buf_16 \
  -sink_clustering_size         $max_fanout \
  -sink_clustering_max_diameter 60

# The tree would trade skew for slack unless bounded. 0.15 ns keeps the skew
# at the SRAMs' DOUT registers inside the read budget.
clock_tree_synthesis -max_skew 0.15

set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Forwarded clocks
# -----------------------------------------------------------------------------

# Each forwarded clock leaves the local sample-clock leaf through its edge's
# inverter. Delay cells go between the inverter and the pad, one at a time,
# until the delay behind the inverter reaches the target.
estimate_parasitics -placement
foreach {pattern port target} $forwarded_clocks {
  set inverters [insts_matching $pattern]
  if {[llength $inverters] != 1} {
    error "clock: $pattern selects [llength $inverters] cells, not one"
  }
  set inverter [get_cells [[lindex $inverters 0] getName]]
  set inverter_output [get_pins -of_objects $inverter -filter "direction == output"]
  set pad_input [get_pins [[pad_of_port $port] getName]/c2p]
  set start [get_property $inverter_output arrival_max_rise]
  set delay 0.0
  for {set count 0} {$count < 12} {incr count} {
    set delay [expr {[get_property $pad_input arrival_max_rise] - $start}]
    if {$delay >= $target} {
      break
    }
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pad_input \
      -buffer_name ${port}_delay -net_name ${port}_delay]
    set_dont_touch $cell
    estimate_parasitics -placement
  }
  puts [format "clock: %s has %d delay cells, %.3f ns behind its inverter" $port $count $delay]
}

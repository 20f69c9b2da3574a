# ============================================================================
# common.sdc : derates, board, design rules and clock crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

# Every input is driven through its pad from the board, every output pad
# drives 10 pF, the load at which the data windows are specified.
set_input_transition -min 0.5 [all_inputs]
set_input_transition -max 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

set core_period   [get_property [get_clocks clk_core]   period]
set sample_period [get_property [get_clocks clk_sample] period]
set spi_period    [get_property [get_clocks spi_sclk]   period]

# clk_core and clk_sample are unrelated. Every signal between them passes a
# two-flop synchronizer (Gray pointers, toggles, the stream reset handshake)
# or is held data that such a synchronizer qualifies (FIFO words and tags,
# settings, status). The bound of the shorter period keeps the bits of each
# Gray pointer within one count and every held word settled before its
# qualifier arrives.
set stream_bound [expr {min($core_period, $sample_period)}]
set_max_delay -ignore_clock_latency $stream_bound -from [get_clocks clk_core]   -to [get_clocks clk_sample]
set_max_delay -ignore_clock_latency $stream_bound -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# spi_sclk and clk_core are unrelated. Requests and responses are held words
# behind synchronized toggles. The SPI half's write path reset comes from a
# clk_core register and is released only while spi_sclk is stopped or no
# request is issued. One clk_core period bounds them in both directions.
set spi_bound [expr {min($core_period, $spi_period)}]
set_max_delay -ignore_clock_latency $spi_bound -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $spi_bound -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]

# No functional path joins spi_sclk and clk_sample. The one path between them
# runs from spi_mosi, chain 4's scan input, into the scan data pin of that
# chain's first flop in the sample domain. The flop's own mux lies inside the
# cell, where the case analysis of scan_en cannot reach, so the path stays
# timed in func mode. It carries data only in shift mode, so it keeps the
# bound of one shift period and no hold check.
set shift_bound 40.0
set_max_delay -ignore_clock_latency $shift_bound -from [get_clocks spi_sclk] -to [get_clocks clk_sample]
set_max_delay -ignore_clock_latency $shift_bound -from [get_clocks clk_sample] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks spi_sclk]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The layout sources this file again after the clock tree with
# ::clock_tree_built set, from where the clocks are propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# setup.tcl : speed grade settings for every stage
# =============================================================================

# The speed grade is the chip's layout at its own clocks. It reads the
# chip's settings and changes only those below.
source [file join [file dirname [info script]] .. angelica_seq setup.tcl]

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------

# At 7.74 ns the 512 x 64 read into its DOUT registers keeps about 0.1 ns
# with the tree balanced. Each SRAM's clock pin is hung higher in the tree,
# so that A_CLK leads its DOUT registers' clock by this much at the slow
# corner, in ns.
set sram_clock_lead   {0.3 0.6}

# -----------------------------------------------------------------------------
# Output data paths
# -----------------------------------------------------------------------------

# Data pads that get one delay cell in front of them, and the buffer that
# takes other loads off their path
set output_data_ports {dac_a_data* dac_a_marker dac_b_data* dac_b_marker pat_data*}
set side_buffer       sg13g2_buf_2

# pat_data[5:0] pass the scan output multiplexer, which holds them 0.45 ns
# longer at the slow corner. With the full delay cell their hold margin
# stood at 0.69 to 1.06 ns and their setup at -0.24 to +0.06 ns (run FS2),
# so they get the shorter cell.
set muxed_delay_cell  sg13g2_dlygate4sd1_1

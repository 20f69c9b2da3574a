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

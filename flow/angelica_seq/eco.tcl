# =============================================================================
# eco.tcl : the chip's repairs on the routed database
# =============================================================================

# The first sign-off of run R3 left, on the routed layout, three pins over
# the slew limit behind one nand4 that drives a 1 mm wire to the mux stage's
# clock gate in the DAC A engine (2.514 ns against 2.507 ns), and one SRAM
# address pin 3 ps short of hold at the fast corner. Both are mended on the
# routed database, with only new and resized cells placed and the touched
# nets routed again. The repair's own parasitics read the SRAM pin at +0.1
# ns, where the sign-off's extraction read -3 ps, so hold is repaired to a
# margin of 0.15 ns here.
set eco_hold_margin   0.15
set eco_slew_margin   10
set eco_cap_margin    10

# -----------------------------------------------------------------------------
# Forwarded clock trims
# -----------------------------------------------------------------------------

# The data windows are timed over the high time that the interface
# specification allows, and the clock tree stage's hold repair pads the
# data paths for that before their wires are known. Each forwarded clock
# then gets one delay cell behind its inverter on the routed database, which
# moves its edge back towards the middle of its window (run D1: pattern
# setup -0.007 ns against +0.885 ns of hold at the slow corner).
proc design_eco {} {
  trim_forwarded_clocks
}

# =============================================================================
# eco.tcl : the derivative's repairs on the routed database
# =============================================================================

# Margins of the repairs on the routed database, as on the chip: the
# repair's own parasitics read SRAM input hold about 0.1 ns above the
# sign-off's extraction, so hold is repaired to 0.15 ns here.
set eco_hold_margin   0.15
set eco_slew_margin   10
set eco_cap_margin    10

# -----------------------------------------------------------------------------
# Forwarded clock pins in step
# -----------------------------------------------------------------------------

# The forwarded clocks leave different leaves of the tree. The three pins
# must switch together at both corners, or a trigger that falls between
# their edges is counted at different edges. The ports of forwarded_trims
# get one more cell behind their inverter, on the routed database, so that
# the tree and every other wire stay as they are.
proc design_eco {} {
  trim_forwarded_clocks
}

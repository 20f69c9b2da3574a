# =============================================================================
# eco.tcl : the derivative's repairs on the routed database
# =============================================================================

# Margins of the repairs on the routed database, as on the chip: the
# repair's own parasitics read SRAM input hold about 0.1 ns above the
# sign-off's extraction, so hold is repaired to 0.15 ns here.
set eco_hold_margin   0.15
set eco_slew_margin   10
set eco_cap_margin    10

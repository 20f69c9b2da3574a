# =============================================================================
# eco.tcl : repair stage of the chip and derivative, router options
# =============================================================================

# Without this option the hold repair also reworks endpoints that already
# meet its margin, and a buffer that it puts on a register output shared by a
# scan input and a data pad delays the pad as well. The pattern window then
# kept -0.006 ns of setup at the slow corner (run D2), against +0.196 ns with
# the option (run D3). The derivative takes this hook as well (pattern setup
# +0.019 ns without it in run D1, +0.126 ns with it in run D3).
set eco_hold_options {-hold_missed_only}

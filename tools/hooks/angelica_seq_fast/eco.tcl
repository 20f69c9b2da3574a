# =============================================================================
# eco.tcl : speed grade repair stage, router options
# =============================================================================

# Without this option the hold repair also pads endpoints that already meet
# the margin (247 buffers on 1 endpoint under it, run FH2). The margin of
# the speed grade is derived from the sign-off's extraction, so no endpoint
# is padded beyond it.
set eco_hold_options {-hold_missed_only}

# =============================================================================
# eco.tcl : speed grade repairs on the routed database
# =============================================================================

# The speed grade takes the chip's repairs on the routed database as it stands.
source [file join [file dirname [info script]] .. angelica_seq eco.tcl]

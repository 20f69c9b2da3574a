# =============================================================================
# pdn.tcl : speed grade power grid
# =============================================================================

# The speed grade takes the chip's power grid as it stands.
source [file join [file dirname [info script]] .. angelica_seq pdn.tcl]

# =============================================================================
# floorplan.tcl : speed grade floor plan
# =============================================================================

# The speed grade takes the chip's floor plan as it stands.
source [file join [file dirname [info script]] .. angelica_seq floorplan.tcl]

# =============================================================================
# pdn.tcl : compact derivative core ring, straps and SRAM grid
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

# Ring in the 40 um between core and pads: 6 + 10 + 5 + 10 = 31 um. Lines
# wider than 5 um on TopMetal2 keep 5 um apart where they run side by side
# for more than 50 um (the kit's rule TM2.bR), so the two rings stand 5 um
# apart on both layers.
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} \
  -widths 10.0 -spacings 5.0 -core_offsets 6.0 -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Vertical TopMetal1 straps in two fields, west and east of the spine, so
# that its vertical buses keep the TopMetal1 tracks above it. The SRAMs block
# Metal1 to Metal4, so over the rows TopMetal1 holds the only vertical
# signal tracks. A strap every 120 um leaves it 95 % of them and still puts
# six straps across each SRAM for its Metal5 grid.
set strap_pitch   240.0
set strap_width   6.0
set strap_gap     20.0
set west_field    [expr {$spine_x0 - $strap_gap - $core_x0}]
set east_offset   [expr {$spine_x1 + $strap_gap - $core_x0}]
set east_field    [expr {$core_x1 - $spine_x1 - $strap_gap}]

# -number_of_straps counts VDD and VSS pairs.
set west_pairs    [expr {int(($west_field - $strap_width - $strap_pitch / 2.0) / $strap_pitch) + 1}]
set east_pairs    [expr {int(($east_field - $strap_width - $strap_pitch / 2.0) / $strap_pitch) + 1}]
set west_offset   [expr {$west_field - $strap_width - ($west_pairs - 1) * $strap_pitch - $strap_pitch / 2.0}]

add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $west_offset -number_of_straps $west_pairs -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $east_offset -number_of_straps $east_pairs -extend_to_core_ring

add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -pitch 150.0 -offset 40.0 \
  -extend_to_core_ring

# Each rail meets a strap in a via stack through Metal2 to Metal5, which
# would block the upright tracks under the whole strap. Two columns of cuts
# carry the rail's current and leave most of them free.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# Metal5 straps cross the SRAMs' upright Metal4 pins, on both masters. The
# short VDD! pins lie along the bottom edge of either master (the first
# 38.8 um), and every SRAM stands in R0, so the set starts with a VDD strap
# at 10 um.
define_pdn_grid -name sram_R0 -voltage_domains CORE -macro \
  -cells $sram_master -orient R0 -grid_over_boundary
add_pdn_stripe -grid sram_R0 -layer Metal5 -width 4.0 -pitch 60.0 -offset 10.0 \
  -starts_with POWER
add_pdn_connect -grid sram_R0 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_R0 -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# floorplan.tcl : Angelica-SEQ die, pad ring, SRAM strips and regions
# =============================================================================

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width    [dbu [$site getWidth]]
set row_height    [dbu [$site getHeight]]

# Rows and sites count from the die's corner, so the core edges are moved
# inwards onto whole sites and rows.
set core_x0       [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0       [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1       [expr {floor(($die_size - $core_margin) / $site_width) * $site_width}]
set core_y1       [expr {floor(($die_size - $core_margin) / $row_height) * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name

# The platform's tracks miss the cells' grid on the lower layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
read_routing_setup

# -----------------------------------------------------------------------------
# Pad ring
# -----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          $io_offset

# place_pads fills each row from left to right and from bottom to top, so
# the north and west edges, which the order counts the other way, turn round.
foreach {edge row reverse} {south IO_SOUTH 0 east IO_EAST 0 north IO_NORTH 1 west IO_WEST 1} {
  set pads {}
  foreach entry [dict get $pad_order $edge] {
    lappend pads [[pad_of_entry $entry] getName]
  }
  if {$reverse} {
    set pads [lreverse $pads]
  }
  place_pads -row $row -mode uniform $pads
}

place_corners $io_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# The ports go onto the bond pads.
place_bondpad -bond $bondpad_master u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# -----------------------------------------------------------------------------
# SRAM strips
# -----------------------------------------------------------------------------

set sram_cell     [[ord::get_db] findMaster $sram_master]
set sram_width    [dbu [$sram_cell getWidth]]
set sram_height   [dbu [$sram_cell getHeight]]
set strip_height  [expr {2 * $sram_height + $channel_height}]

# The spine is centred, and what the core has beyond two SRAMs, the spine
# and two edge bands is shared out as margins on either side.
set core_width    [expr {$core_x1 - $core_x0}]
set core_height   [expr {$core_y1 - $core_y0}]
set side_margin   [expr {($core_width - 2 * $edge_band - 2 * $sram_width - $spine_width) / 2.0}]
set west_x        [expr {$core_x0 + $edge_band + $side_margin}]
set spine_x0      [expr {$west_x + $sram_width}]
set spine_x1      [expr {$spine_x0 + $spine_width}]
set east_x        $spine_x1

# Macros stand on whole sites and rows.
proc snap_to_grid {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set strip_y       [expr {$core_y0 + $edge_band + $edge_gap}]
set strip_boxes   [dict create]
foreach strip $macro_strips {
  lassign $strip strip_name slots
  set lower_y     [snap_to_grid $strip_y $core_y0 $row_height]
  set upper_y     [snap_to_grid [expr {$lower_y + $sram_height + $channel_height}] $core_y0 $row_height]
  set top_y       [expr {$upper_y + $sram_height}]
  dict set strip_boxes $strip_name [list $lower_y [expr {$lower_y + $sram_height}] $upper_y $top_y]

  foreach slot $slots {
    lassign $slot pattern side row
    set inst [sram_matching $pattern]
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set x [snap_to_grid $x $core_x0 $site_width]
    if {$row eq "upper"} {
      place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
  }
  set strip_y [expr {$top_y + $stream_band}]
}

foreach inst [insts_of_master $sram_master] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: SRAM [$inst getName] has no slot in the strips"
  }
}

# -----------------------------------------------------------------------------
# Placement regions
# -----------------------------------------------------------------------------

# Boxes as {x0 y0 x1 y1} in um. A stream's region is its strip's channel and
# the band above the strip.
proc channel_boxes {strip_name} {
  lassign [dict get $::strip_boxes $strip_name] lower_y0 lower_y1 upper_y0 upper_y1
  set west [list $::west_x $lower_y1 $::spine_x0 $upper_y0]
  set east [list $::east_x $lower_y1 [expr {$::east_x + $::sram_width}] $upper_y0]
  return [list $west $east]
}

# The band above a strip, west and east of the spine.
proc band_above {strip_name} {
  lassign [dict get $::strip_boxes $strip_name] lower_y0 lower_y1 upper_y0 upper_y1
  set y1 [expr {$upper_y1 + $::stream_band}]
  set x0 [expr {$::core_x0 + $::edge_band}]
  set x1 [expr {$::core_x1 - $::edge_band}]
  return [list [list $x0 $upper_y1 $::spine_x0 $y1] [list $::spine_x1 $upper_y1 $x1 $y1]]
}

lassign [dict get $strip_boxes north] north_lower_y0 north_lower_y1 north_upper_y0 north_upper_y1
lassign [dict get $strip_boxes dac_a] dac_a_lower_y0 dac_a_lower_y1 dac_a_upper_y0 dac_a_upper_y1
lassign [dict get $strip_boxes dac_b] dac_b_lower_y0 dac_b_lower_y1 dac_b_upper_y0 dac_b_upper_y1
set band_x0       [expr {$core_x0 + $edge_band}]
set band_x1       [expr {$core_x1 - $edge_band}]

# The north band holds the pattern logic west of the spine and the SPI slave
# and register file east of it, below their pads.
set north_band_y0 $north_upper_y1
# Pads at the ends of the south edge face the core corners, which the south
# band shares with the east and west bands: it takes their lower halves.
set half_band     [expr {$core_y0 + $edge_band / 2.0}]
set region_boxes [dict create \
  edge_south [list [list $core_x0 $core_y0 $core_x1 $half_band] \
                   [list $band_x0 $half_band $band_x1 [expr {$core_y0 + $edge_band}]]] \
  edge_east  [list [list $band_x1 $half_band $core_x1 $core_y1]] \
  edge_west  [list [list $core_x0 $half_band $band_x0 $core_y1]] \
  stream_b   [concat [channel_boxes dac_b] [band_above dac_b]] \
  stream_a   [concat [channel_boxes dac_a] [band_above dac_a]] \
  stream_p   [concat [lrange [channel_boxes north] 0 0] \
                     [list [list $band_x0 $north_band_y0 $spine_x0 $core_y1]]] \
  sequencer  [concat [lrange [channel_boxes north] 1 1] \
                     [list [list $east_x $north_lower_y0 [expr {$east_x + $sram_width}] $north_lower_y1]]] \
  hub        [list [list $spine_x0 $dac_b_upper_y1 $spine_x1 [expr {$dac_a_upper_y1 + $stream_band}]]] \
  control    [list [list $spine_x1 $north_band_y0 $band_x1 $core_y1]]]

set region_members {
  edge_south {u_core/u_edge_b/*}
  edge_east  {u_core/u_edge_a/*}
  edge_west  {u_core/u_edge_p/*}
  stream_b   {u_core/u_wave_b/* u_core/u_fifo_b/*}
  stream_a   {u_core/u_wave_a/* u_core/u_fifo_a/*}
  stream_p   {u_core/u_pattern/* u_core/u_fifo_p/*}
  sequencer  {u_core/u_seq/*}
  hub        {u_core/u_hub/*}
  control    {u_core/u_spi/* u_core/u_bridge/* u_core/u_regs/*}
}

set block [ord::get_db_block]
foreach {region_name patterns} $region_members {
  set region [odb::dbRegion_create $block $region_name]
  foreach box [dict get $region_boxes $region_name] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  }
  set count 0
  foreach pattern $patterns {
    foreach inst [insts_matching $pattern] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      $region addInst $inst
      incr count
    }
  }
  puts "floorplan: region $region_name holds $count cells"
}

# -----------------------------------------------------------------------------
# Rows and halos
# -----------------------------------------------------------------------------

# IHP needs no well taps, so rows are only cut round the SRAMs. The halo
# keeps cells clear of the macro edges, so the channel pins can be reached.
foreach inst [insts_of_master $sram_master] {
  set h [um $macro_halo]
  $inst setHalo $h $h $h $h
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

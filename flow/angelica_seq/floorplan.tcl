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

# Signals keep to TopMetal1 and below, ports too, so each signal port moves
# from the bond pad's TopMetal2 to its TopMetal1, which the pad also holds.
set port_layer [[ord::get_db_tech] findLayer TopMetal1]
set moved_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus $status
  }
  incr moved_ports
}
puts "floorplan: $moved_ports signal ports on TopMetal1"

# -----------------------------------------------------------------------------
# SRAM strips
# -----------------------------------------------------------------------------

set sram_cell     [[ord::get_db] findMaster $sram_master]
set sram_width    [dbu [$sram_cell getWidth]]
set sram_height   [dbu [$sram_cell getHeight]]
set strip_height  [expr {2 * $sram_height + $channel_height}]

# The spine is centred, and what the core has beyond two SRAMs, the spine
# and two edge bands is left as margins on either side. The spine's edges
# are moved out onto the global router's gcell grid: a gcell cut by an SRAM
# edge keeps only part of its tracks, and the wires that round the SRAM
# corners into the bands need all of them.
set core_width    [expr {$core_x1 - $core_x0}]
set core_height   [expr {$core_y1 - $core_y0}]
set core_centre   [expr {($core_x0 + $core_x1) / 2.0}]
set spine_x0      [expr {floor(($core_centre - $spine_width / 2.0) / $gcell_size) * $gcell_size}]
set spine_x1      [expr {ceil(($core_centre + $spine_width / 2.0) / $gcell_size) * $gcell_size}]
set west_x        [expr {$spine_x0 - $sram_width}]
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

# Boxes as {x0 y0 x1 y1} in um. Wires between a strip's channel and its band
# can cross the upper SRAM row only on TopMetal1, so each unit keeps to one
# side of it. The channel holds the DOUT registers and the bank mux, and the
# band above the strip the gain lanes and the rest of the engine.
proc channel_boxes {strip_name} {
  lassign [dict get $::strip_boxes $strip_name] lower_y0 lower_y1 upper_y0 upper_y1
  set west [list $::west_x $lower_y1 $::spine_x0 $upper_y0]
  set east [list $::east_x $lower_y1 [expr {$::east_x + $::sram_width}] $upper_y0]
  return [list $west $east]
}

# A FIFO's region crosses the spine at its band's height and reaches as far
# into the band on either side as makes up fifo_area. The stream keeps the
# rest of the band, and the spine beside the strip stays free for the
# buses that run down it and the buffers that they turn into the channel
# with.
proc fifo_reach {} {
  return [expr {max(0.0, ($::fifo_area / $::stream_band - $::spine_width) / 2.0)}]
}

proc fifo_boxes {strip_name} {
  lassign [dict get $::strip_boxes $strip_name] lower_y0 lower_y1 upper_y0 upper_y1
  set reach [fifo_reach]
  return [list [list [expr {$::spine_x0 - $reach}] $upper_y1 \
                     [expr {$::spine_x1 + $reach}] [expr {$upper_y1 + $::stream_band}]]]
}

proc band_above {strip_name} {
  lassign [dict get $::strip_boxes $strip_name] lower_y0 lower_y1 upper_y0 upper_y1
  set y1    [expr {$upper_y1 + $::stream_band}]
  set reach [fifo_reach]
  set x0    [expr {$::core_x0 + $::edge_band}]
  set x1    [expr {$::core_x1 - $::edge_band}]
  return [list [list $x0 $upper_y1 [expr {$::spine_x0 - $reach}] $y1] \
               [list [expr {$::spine_x1 + $reach}] $upper_y1 $x1 $y1]]
}

lassign [dict get $strip_boxes north] north_lower_y0 north_lower_y1 north_upper_y0 north_upper_y1
lassign [dict get $strip_boxes dac_a] dac_a_lower_y0 dac_a_lower_y1 dac_a_upper_y0 dac_a_upper_y1
lassign [dict get $strip_boxes dac_b] dac_b_lower_y0 dac_b_lower_y1 dac_b_upper_y0 dac_b_upper_y1
set band_x0       [expr {$core_x0 + $edge_band}]
set band_x1       [expr {$core_x1 - $edge_band}]

# The north band holds the pattern logic west of the spine and the SPI slave
# and register file east of it, below their pads. The pattern FIFO takes as
# much of the band west of the spine as makes up fifo_area. The spine there
# stays free, since the SPI buses turn down into it from the east.
set north_band_y0 $north_upper_y1
set pattern_fifo_x0 [expr {$spine_x0 - $fifo_area / ($core_y1 - $north_band_y0)}]

# Pads at the ends of the south edge face the core corners, which the south
# band shares with the east and west bands: it takes their lower halves.
set half_band     [expr {$core_y0 + $edge_band / 2.0}]
set region_boxes [dict create \
  edge_south [list [list $core_x0 $core_y0 $core_x1 $half_band] \
                   [list $band_x0 $half_band $band_x1 [expr {$core_y0 + $edge_band}]]] \
  edge_east  [list [list $band_x1 $half_band $core_x1 $core_y1]] \
  edge_west  [list [list $core_x0 $half_band $band_x0 $core_y1]] \
  fifo_b     [fifo_boxes dac_b] \
  fifo_a     [fifo_boxes dac_a] \
  fifo_p     [list [list $pattern_fifo_x0 $north_band_y0 $spine_x0 $core_y1]] \
  channel_b  [channel_boxes dac_b] \
  channel_a  [channel_boxes dac_a] \
  channel_p  [lrange [channel_boxes north] 0 0] \
  stream_b   [band_above dac_b] \
  stream_a   [band_above dac_a] \
  stream_p   [list [list $band_x0 $north_band_y0 $pattern_fifo_x0 $core_y1]] \
  sequencer  [concat [lrange [channel_boxes north] 1 1] \
                     [list [list $east_x $north_lower_y0 [expr {$east_x + $sram_width}] $north_lower_y1]]] \
  hub        [list [list $spine_x0 [expr {$dac_b_upper_y1 + $stream_band}] $spine_x1 $dac_a_lower_y1]] \
  control    [list [list $spine_x1 $north_band_y0 $band_x1 $core_y1]]]

# -----------------------------------------------------------------------------
# Bus stations
# -----------------------------------------------------------------------------

# Each long bus's station registers get a region of their own, cut out of the
# boxes round it. Its area is the registers' cell area over the placement
# density, counted at the scan twin's size, since the swap follows.
proc station_area {pattern} {
  set area 0.0
  foreach inst [insts_matching $pattern] {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return [expr {$area / $::place_density}]
}

# A box of the given area and width round a centre, on whole rows and sites
# and moved inside the given limits.
proc station_box {x y area width limits} {
  lassign $limits lx0 ly0 lx1 ly1
  set width  [expr {min($width, $lx1 - $lx0)}]
  set height [expr {ceil($area / $width / $::row_height) * $::row_height}]
  set x0 [expr {min(max($x - $width / 2.0, $lx0), $lx1 - $width)}]
  set y0 [expr {min(max($y - $height / 2.0, $ly0), $ly1 - $height)}]
  set x0 [expr {$::core_x0 + ceil(($x0 - $::core_x0) / $::site_width) * $::site_width}]
  set y0 [expr {$::core_y0 + ceil(($y0 - $::core_y0) / $::row_height) * $::row_height}]
  return [list $x0 $y0 [expr {min($x0 + $width, $lx1)}] [expr {min($y0 + $height, $ly1)}]]
}

# The parts of a box that a hole leaves
proc subtract_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set parts {}
  if {$hy0 > $y0} {
    lappend parts [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend parts [list $x0 $hy1 $x1 $y1]
  }
  set my0 [expr {max($y0, $hy0)}]
  set my1 [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend parts [list $x0 $my0 $hx0 $my1]
  }
  if {$hx1 < $x1} {
    lappend parts [list $hx1 $my0 $x1 $my1]
  }
  return $parts
}

# Span along the edge of the core pins of the pads whose ports match
proc pad_span {edge pattern} {
  set along {}
  foreach entry [dict get $::pad_order $edge] {
    if {[string match $pattern $entry]} {
      lassign [[[pad_of_entry $entry] findITerm c2p] getAvgXY] ok px py
      lappend along [dbu [expr {$edge eq "south" ? $px : $py}]]
    }
  }
  return [list [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]]
}

# The output registers of a stream follow its pads along the whole edge, so
# the second hop is at least half their span wherever the station stands.
# The station goes to the point of its band where the longer of the two hops,
# from the centre of the stream's FIFO region, where the hub's head registers
# stand, and to the farthest pad, is shortest.
proc edge_station_centre {across hub_across hub_along span} {
  lassign $span low high
  set best {}
  for {set along $low} {$along <= $high} {set along [expr {$along + 1.0}]} {
    set first  [expr {abs($across - $hub_across) + abs($along - $hub_along)}]
    set second [expr {max($along - $low, $high - $along)}]
    set hop    [expr {max($first, $second)}]
    if {$best eq {} || $hop < [lindex $best 1]} {
      set best [list $along $hop]
    }
  }
  return [lindex $best 0]
}

# Stream stations stand in the inner half of their edge band, so that the
# outer half stays free for the output registers in front of the pads.
set half_edge     [expr {$edge_band / 2.0}]
set spine_centre  [expr {($spine_x0 + $spine_x1) / 2.0}]
set fifo_a_y      [expr {$dac_a_upper_y1 + $stream_band / 2.0}]
set fifo_b_y      [expr {$dac_b_upper_y1 + $stream_band / 2.0}]
set east_station  [expr {$band_x1 + $half_edge / 2.0}]
set south_station [expr {$core_y0 + $edge_band - $half_edge / 2.0}]
set west_station  [expr {$band_x0 - $half_edge / 2.0}]
set pattern_hub_x [expr {($pattern_fifo_x0 + $spine_x0) / 2.0}]
set pattern_hub_y [expr {($north_band_y0 + $core_y1) / 2.0}]

# The descriptor stations stand at the sequencer's edge next to their sinks,
# since each one's input comes through the queue's read mux, which its output
# feeds back into. A and B share the south edge of the free SRAM slot above
# the DAC A band, and P stands at the spine end of the north channel.
set slot_box      [list $spine_x1 $north_lower_y0 [expr {$spine_x1 + $sram_width}] $north_lower_y1]
set shared_x0     [expr {max($spine_x1, [lindex [lindex [band_above dac_a] 1] 0])}]
set shared_x1     [expr {min($spine_x1 + $sram_width, $band_x1)}]
set shared_centre [expr {($shared_x0 + $shared_x1) / 2.0}]
set north_channel [lindex [channel_boxes north] 1]

# The gain stations stand in the free stretch of the spine beside the middle
# strip, at its end nearest their band, and feed the lanes on both sides.
# The read-back station stands between them, where its hops from the
# channels of all three strips and up to the memory port are about equal.
# The SPI write station stands at the west end of the control band, beside
# the SPI bridge, and its trunk runs down the spine. Placed in the spine
# below the north band instead, it left one to four gcell edges over
# capacity at the corner of the instruction SRAM.
set middle_spine  [list $spine_x0 $dac_a_lower_y1 $spine_x1 $dac_a_upper_y1]
set station_width 80.0

# Bus, centre x and y, width, limits
set station_sites [list \
  dac_a_stream   $east_station [edge_station_centre $east_station $spine_centre $fifo_a_y [pad_span east dac_a_*]] \
                 $half_edge [list $band_x1 $half_band [expr {$band_x1 + $half_edge}] $core_y1] \
  dac_b_stream   [edge_station_centre $south_station $fifo_b_y $spine_centre [pad_span south dac_b_*]] $south_station \
                 $station_width [list $band_x0 $half_band $band_x1 [expr {$core_y0 + $edge_band}]] \
  pattern_stream $west_station [edge_station_centre $west_station $pattern_hub_x $pattern_hub_y [pad_span west pat_*]] \
                 $half_edge [list [expr {$band_x0 - $half_edge}] $half_band $band_x0 $core_y1] \
  descriptors_a  [expr {$shared_centre - $station_width / 2.0}] $north_lower_y0 $station_width $slot_box \
  descriptors_b  [expr {$shared_centre + $station_width / 2.0}] $north_lower_y0 $station_width $slot_box \
  descriptors_p  $spine_x1 [expr {($north_lower_y1 + $north_upper_y0) / 2.0}] $station_width $north_channel \
  gain_a         $spine_centre $dac_a_upper_y1 $station_width $middle_spine \
  gain_b         $spine_centre $dac_a_lower_y1 $station_width $middle_spine \
  spi_write      $spine_x1 $north_band_y0 $station_width [list $spine_x1 $north_band_y0 $band_x1 $core_y1] \
  read_back      $spine_centre [expr {($dac_a_lower_y1 + $dac_a_upper_y1) / 2.0}] $station_width $middle_spine]

set station_members {}
set station_boxes [dict create]
set stations [dict create]
foreach {name source station sink} $long_buses {
  dict set stations $name $station
}
foreach {name x y width limits} $station_sites {
  set station [dict get $stations $name]
  dict unset stations $name
  set box [station_box $x $y [station_area $station] $width $limits]
  foreach {region_name boxes} $region_boxes {
    set parts {}
    foreach region_box $boxes {
      lappend parts {*}[subtract_box $region_box $box]
    }
    dict set region_boxes $region_name $parts
  }
  foreach {other other_box} $station_boxes {
    if {[subtract_box $box $other_box] ne [list $box]} {
      error "floorplan: the stations of $name and $other overlap"
    }
  }
  dict set station_boxes $name $box
  dict set region_boxes station_$name [list $box]
  lappend station_members station_$name [list $station]
  puts [format "floorplan: station of %s at %.1f %.1f %.1f %.1f" $name {*}$box]
}
if {[dict size $stations] > 0} {
  error "floorplan: no station site for [dict keys $stations]"
}

# Synthesis merges each FIFO's read mux into the hub's realign registers,
# so the realign goes with its FIFO, and only its head and handshakes reach
# the hub, which stands in the spine between the two DAC FIFOs. A channel
# region also takes the gates in front of its bank mux registers, which
# synthesis names by their unit or by u_core alone. A cell joins the first
# region that names it.
set region_members {
  edge_south {u_core/u_edge_b/*}
  edge_east  {u_core/u_edge_a/*}
  edge_west  {u_core/u_edge_p/*}
  fifo_b     {u_core/u_fifo_b/* u_core/u_hub/u_realign_b/*}
  fifo_a     {u_core/u_fifo_a/* u_core/u_hub/u_realign_a/*}
  fifo_p     {u_core/u_fifo_p/* u_core/u_hub/u_realign_p/*}
  channel_b  {u_core/u_wave_b/gen_dout* u_core/u_wave_b/mux_word*}
  channel_a  {u_core/u_wave_a/gen_dout* u_core/u_wave_a/mux_word*}
  channel_p  {u_core/u_pattern/gen_dout* u_core/u_pattern/mux_word*}
  stream_b   {u_core/u_wave_b/*}
  stream_a   {u_core/u_wave_a/*}
  stream_p   {u_core/u_pattern/*}
  sequencer  {u_core/u_seq/*}
  hub        {u_core/u_hub/*}
  control    {u_core/u_spi/* u_core/u_bridge/* u_core/u_regs/*}
}
set region_members [concat $station_members $region_members]
set bank_mux_registers {
  channel_b  u_core/u_wave_b/mux_word*
  channel_a  u_core/u_wave_a/mux_word*
  channel_p  u_core/u_pattern/mux_word*
}

# Gates in front of the D pins of the given registers, up to a number of
# levels, whose names match one of the patterns.
proc fanin_gates {registers patterns levels} {
  set expressions {}
  foreach pattern $patterns {
    lappend expressions [path_regexp $pattern]
  }
  set found [dict create]
  set pins {}
  foreach register $registers {
    lappend pins [$register findITerm D]
  }
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach pin $pins {
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || ![$master isCore] || [dict exists $found [$inst getName]]} {
        continue
      }
      set named 0
      foreach expression $expressions {
        if {[regexp -- $expression [$inst getName]]} {
          set named 1
        }
      }
      if {!$named} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set pins $next
  }
  return [dict values $found]
}

set block [ord::get_db_block]
foreach {region_name patterns} $region_members {
  set region [odb::dbRegion_create $block $region_name]
  foreach box [dict get $region_boxes $region_name] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  }
  set insts {}
  foreach pattern $patterns {
    lappend insts {*}[insts_matching $pattern]
  }
  if {[dict exists $bank_mux_registers $region_name]} {
    set pattern [dict get $bank_mux_registers $region_name]
    set unit [join [lrange [split $pattern /] 0 end-1] /]/*
    lappend insts {*}[fanin_gates [insts_matching $pattern] [list $unit u_core/_*] 6]
  }
  set count 0
  foreach inst $insts {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} {
      continue
    }
    $region addInst $inst
    incr count
  }
  puts "floorplan: region $region_name holds $count cells"
}

# -----------------------------------------------------------------------------
# SPI write data
# -----------------------------------------------------------------------------

# The write data reaches A_DIN of all eleven SRAMs, and each bit's pins stand
# at one x in every strip. Its buffer trees ran straight down these columns
# over the SRAMs, on TopMetal1 alone. Each bit therefore gets a buffer in
# each half of each channel, held at the spine end, which feeds that half's
# pins along the channel, so that the trunk runs down the spine.
proc place_on_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[um $y] < [$box yMin] || [um $y] >= [$box yMax] || [um $x] < [$box xMin] || [um $x] >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$row_x + (([um $x] - $row_x) / $site) * $site}] $row_y
    $inst setPlacementStatus FIRM
    return
  }
  error "floorplan: no row at $x $y for [$inst getName]"
}

set din_buffer_cell sg13g2_buf_4
set din_bits        64
set din_columns     4
set din_pitch       4.8
set din_buffers     0
set din_insts       {}
foreach strip $macro_strips {
  lassign $strip strip_name slots
  lassign [dict get $strip_boxes $strip_name] lower_y0 lower_y1 upper_y0 upper_y1
  set rows_y0 [expr {$lower_y1 + $macro_halo + $row_height}]
  foreach side {west east} {
    set srams {}
    foreach slot $slots {
      lassign $slot pattern slot_side row
      if {$slot_side eq $side} {
        lappend srams [[sram_matching $pattern] getName]
      }
    }
    if {[llength $srams] == 0} {
      continue
    }
    for {set bit 0} {$bit < $din_bits} {incr bit} {
      set column [expr {$bit % $din_columns}]
      set y [expr {$rows_y0 + ($bit / $din_columns) * $row_height}]
      if {$side eq "west"} {
        set x [expr {$spine_x0 - ($column + 1) * $din_pitch}]
      } else {
        set x [expr {$spine_x1 + $column * $din_pitch + $site_width}]
      }
      set pins {}
      foreach sram $srams {
        lappend pins [get_pins "$sram/A_DIN\\\[$bit\\\]"]
      }
      set buffer [insert_buffer -buffer_cell $din_buffer_cell -load_pins $pins \
        -buffer_name din_${strip_name}_${side}_$bit -net_name din_${strip_name}_${side}_$bit]
      set inst [$block findInst [get_name $buffer]]
      place_on_row $inst $x $y
      lappend din_insts $inst
      incr din_buffers
    }
  }
}
puts "floorplan: $din_buffers write data buffers in the channels"

# Synthesis shared each bit's eleven pins between its register and a
# buffer, so that every bit ran down the spine twice. The channel buffers
# leave the register six loads, and the splitting buffers go.
set splitters [dict create]
foreach inst $din_insts {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set source [$driver getInst]
  if {[string match sg13g2_buf_* [[$source getMaster] getName]] && $source ni $din_insts} {
    dict set splitters [$source getName] 1
  }
}
if {[dict size $splitters] > 0} {
  remove_buffers {*}[dict keys $splitters]
}
puts "floorplan: [dict size $splitters] write data splitting buffers removed"
foreach inst $din_insts {
  set_dont_touch [get_cells [$inst getName]]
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

# =============================================================================
# floorplan.tcl : compact derivative die, pad ring, SRAM rows and regions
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
# SRAM rows
# -----------------------------------------------------------------------------

# Macros stand on whole sites and rows.
proc snap_to_grid {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [dbu [$master getWidth]] [dbu [$master getHeight]]]
}

set core_height   [expr {$core_y1 - $core_y0}]
set band_x0       [expr {$core_x0 + $edge_band}]
set band_x1       [expr {$core_x1 - $edge_band}]

# Both masters are 784.48 um wide. The SRAMs stand one halo inside the edge
# bands, and their inner edges, the spine's, are moved in onto the global
# router's gcell grid: a gcell cut by an SRAM edge keeps only part of its
# tracks, and the wires that round the SRAM corners need all of them.
set sram_width    [lindex [master_size [sram_matching [lindex [lindex $macro_strips 0 1] 0 0]]] 0]
set spine_x0      [expr {ceil(($band_x0 + $macro_halo + $sram_width) / $gcell_size) * $gcell_size}]
set spine_x1      [expr {floor(($band_x1 - $macro_halo - $sram_width) / $gcell_size) * $gcell_size}]
set spine_width   [expr {$spine_x1 - $spine_x0}]
set spine_centre  [expr {($spine_x0 + $spine_x1) / 2.0}]
set west_x        [snap_to_grid [expr {$spine_x0 - $sram_width}] $core_x0 $site_width]
set east_x        [snap_to_grid $spine_x1 $core_x0 $site_width]

# Each row is as tall as its taller SRAM. The three stream bands share the
# height that the south band, the rows and the north band leave.
set row_sizes [dict create]
set rows_total 0.0
foreach strip $macro_strips {
  lassign $strip strip_name slots
  set tallest 0.0
  foreach slot $slots {
    set tallest [expr {max($tallest, [lindex [master_size [sram_matching [lindex $slot 0]]] 1])}]
  }
  dict set row_sizes $strip_name $tallest
  set rows_total [expr {$rows_total + $tallest}]
}
set band_count    [llength $macro_strips]
set stream_band   [expr {floor(($core_height - $edge_band - $north_band - $rows_total) / $band_count / $row_height) * $row_height}]
puts [format "floorplan: spine %.2f um wide, stream bands %.2f um high" $spine_width $stream_band]

# A shorter SRAM is aligned with the top of its row, so that the room below
# it joins the band that its pins face.
set band_y0       [expr {$core_y0 + $edge_band}]
set strip_boxes   [dict create]
foreach strip $macro_strips {
  lassign $strip strip_name slots
  set row_y       [snap_to_grid [expr {$band_y0 + $stream_band}] $core_y0 $row_height]
  set row_top     [expr {$row_y + [dict get $row_sizes $strip_name]}]
  foreach slot $slots {
    lassign $slot pattern side row
    set inst [sram_matching $pattern]
    set height [lindex [master_size $inst] 1]
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y [snap_to_grid [expr {$row_top - $height}] $core_y0 $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set strip_boxes $strip_name $side [list $x $y [expr {$x + $sram_width}] [expr {$y + $height}]]
  }
  dict set strip_boxes $strip_name band [list $band_y0 $row_y]
  dict set strip_boxes $strip_name row [list $row_y $row_top]
  set band_y0     $row_top
}
set north_band_y0 $band_y0

foreach inst [insts_of_master $sram_master] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: SRAM [$inst getName] has no slot in the rows"
  }
}

# -----------------------------------------------------------------------------
# Placement regions
# -----------------------------------------------------------------------------

# Boxes as {x0 y0 x1 y1} in um. Each row's band lies below it. The channel,
# the top of the band under each SRAM, holds the DOUT registers, the bank
# mux and the SRAM input drivers. A FIFO's region crosses the spine below
# the channels and reaches as far into the band on either side as makes up
# fifo_area. The stream keeps the rest of the band. The spine beside the
# channels and the rows stays free for the buses that run down it and the
# buffers that they turn into the channels with.
proc band_of {strip_name} {
  return [dict get $::strip_boxes $strip_name band]
}

proc channel_boxes {strip_name} {
  lassign [band_of $strip_name] y0 y1
  set boxes {}
  foreach side {west east} {
    if {[dict exists $::strip_boxes $strip_name $side]} {
      lassign [dict get $::strip_boxes $strip_name $side] x0 sram_y0 x1 sram_y1
      lappend boxes [list $x0 [expr {$sram_y0 - $::channel_height}] $x1 $sram_y0]
    }
  }
  return $boxes
}

proc fifo_reach {strip_name} {
  lassign [band_of $strip_name] y0 y1
  set height [expr {$y1 - $y0 - $::channel_height}]
  return [expr {max(0.0, ($::fifo_area / $height - $::spine_width) / 2.0)}]
}

proc fifo_boxes {strip_name} {
  lassign [band_of $strip_name] y0 y1
  set reach [fifo_reach $strip_name]
  return [list [list [expr {$::spine_x0 - $reach}] $y0 \
                     [expr {$::spine_x1 + $reach}] [expr {$y1 - $::channel_height}]]]
}

proc stream_boxes {strip_name sides} {
  lassign [band_of $strip_name] y0 y1
  set reach [fifo_reach $strip_name]
  set boxes {}
  if {"west" in $sides} {
    lappend boxes [list $::band_x0 $y0 [expr {$::spine_x0 - $reach}] [expr {$y1 - $::channel_height}]]
  }
  if {"east" in $sides} {
    lappend boxes [list [expr {$::spine_x1 + $reach}] $y0 $::band_x1 [expr {$y1 - $::channel_height}]]
  }
  return $boxes
}

# The instruction SRAM, shorter than the pattern SRAM beside it, leaves the
# sequencer the east half of the pattern band and the room below itself.
lassign [band_of north] pattern_band_y0 pattern_band_y1
lassign [dict get $strip_boxes north east] imem_x0 imem_y0 imem_x1 imem_y1
lassign [dict get $strip_boxes dac_a row] dac_a_row_y0 dac_a_row_y1
lassign [dict get $strip_boxes dac_b row] dac_b_row_y0 dac_b_row_y1
set pattern_reach [fifo_reach north]
set sequencer_lower [list [expr {$spine_x1 + $pattern_reach}] $pattern_band_y0 $band_x1 \
                          [expr {$pattern_band_y1 - $channel_height}]]
set sequencer_upper [list $spine_x1 [expr {$pattern_band_y1 - $channel_height}] $band_x1 $imem_y0]

# The hub stands in the spine at the core's centre, beside the lower half of
# the DAC A row, between FIFO A below and FIFO P above.
set lower_spine  [list $spine_x0 $dac_b_row_y0 $spine_x1 $dac_b_row_y1]
set middle_spine [list $spine_x0 $dac_a_row_y0 $spine_x1 $dac_a_row_y1]
set hub_box      [list $spine_x0 $dac_a_row_y0 $spine_x1 [expr {($dac_a_row_y0 + $dac_a_row_y1) / 2.0}]]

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
  fifo_p     [fifo_boxes north] \
  channel_b  [channel_boxes dac_b] \
  channel_a  [channel_boxes dac_a] \
  channel_p  [lrange [channel_boxes north] 0 0] \
  stream_b   [stream_boxes dac_b {west east}] \
  stream_a   [stream_boxes dac_a {west east}] \
  stream_p   [stream_boxes north {west}] \
  sequencer  [list $sequencer_lower $sequencer_upper] \
  hub        [list $hub_box] \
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

proc fifo_centre_y {strip_name} {
  lassign [band_of $strip_name] y0 y1
  return [expr {($y0 + $y1 - $::channel_height) / 2.0}]
}

# Stream stations stand in the inner half of their edge band, so that the
# outer half stays free for the output registers in front of the pads.
set half_edge     [expr {$edge_band / 2.0}]
set east_station  [expr {$band_x1 + $half_edge / 2.0}]
set south_station [expr {$core_y0 + $edge_band - $half_edge / 2.0}]
set west_station  [expr {$band_x0 - $half_edge / 2.0}]

# The descriptor stations stand at the sequencer's edge next to their sinks,
# since each one's input comes through the queue's read mux, which its output
# feeds back into. A and B share the south edge of the sequencer, the side
# of the DAC engines, and P stands at its spine end, facing the pattern
# engine across the spine.
lassign $sequencer_lower shared_x0 shared_y0 shared_x1 shared_y1
set shared_x1     [expr {min($shared_x1, $imem_x1)}]
set shared_centre [expr {($shared_x0 + $shared_x1) / 2.0}]

# The gain stations stand at the two ends of the spine beside the DAC B
# row, each next to its band, and feed the lanes on both sides. The
# read-back station stands in the spine beside the DAC A row, above the
# hub, where its hops from the channels of all three bands and on to the
# memory port are about equal. The SPI write station stands at the west
# end of the control region, beside the SPI bridge, and its trunk runs down
# the spine.
set station_width 80.0

# Bus, centre x and y, width, limits
set station_sites [list \
  dac_a_stream   $east_station [edge_station_centre $east_station $spine_centre [fifo_centre_y dac_a] [pad_span east dac_a_*]] \
                 $half_edge [list $band_x1 $half_band [expr {$band_x1 + $half_edge}] $core_y1] \
  dac_b_stream   [edge_station_centre $south_station [fifo_centre_y dac_b] $spine_centre [pad_span south dac_b_*]] $south_station \
                 $station_width [list $band_x0 $half_band $band_x1 [expr {$core_y0 + $edge_band}]] \
  pattern_stream $west_station [edge_station_centre $west_station $spine_centre [fifo_centre_y north] [pad_span west pat_*]] \
                 $half_edge [list [expr {$band_x0 - $half_edge}] $half_band $band_x0 $core_y1] \
  descriptors_a  [expr {$shared_centre - $station_width / 2.0 - $site_width}] $shared_y0 $station_width $sequencer_lower \
  descriptors_b  [expr {$shared_centre + $station_width / 2.0 + $site_width}] $shared_y0 $station_width $sequencer_lower \
  descriptors_p  $spine_x1 [expr {([lindex $sequencer_upper 1] + $imem_y0) / 2.0}] $station_width $sequencer_upper \
  gain_a         $spine_centre $dac_b_row_y1 $station_width $lower_spine \
  gain_b         $spine_centre $dac_b_row_y0 $station_width $lower_spine \
  spi_write      $spine_x1 $north_band_y0 $station_width [list $spine_x1 $north_band_y0 $band_x1 $core_y1] \
  read_back      $spine_centre [expr {$dac_a_row_y1 - ($dac_a_row_y1 - $dac_a_row_y0) / 4.0}] $station_width $middle_spine]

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
# the hub. A channel region also takes the gates in front of its bank mux
# registers, which synthesis names by their unit or by u_core alone. The
# pattern engine has one bank and no bank mux, so its channel takes its
# DOUT and mux registers alone. A cell joins the first region that names it.
set region_members {
  edge_south {u_core/u_edge_b/*}
  edge_east  {u_core/u_edge_a/*}
  edge_west  {u_core/u_edge_p/*}
  fifo_b     {u_core/u_fifo_b/* u_core/u_hub/u_realign_b/*}
  fifo_a     {u_core/u_fifo_a/* u_core/u_hub/u_realign_a/*}
  fifo_p     {u_core/u_fifo_p/* u_core/u_hub/u_realign_p/*}
  channel_b  {u_core/u_wave_b/gen_dout* u_core/u_wave_b/mux_word*}
  channel_a  {u_core/u_wave_a/gen_dout* u_core/u_wave_a/mux_word*}
  channel_p  {u_core/u_pattern/dout_word* u_core/u_pattern/mux_word*}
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
# Rows and halos
# -----------------------------------------------------------------------------

# IHP needs no well taps, so rows are only cut round the SRAMs. The halo
# keeps cells clear of the macro edges, so the channel pins can be reached.
# The rows are cut before any cell is fixed on them, since a row that holds
# one stays whole, through the SRAMs beside it.
foreach inst [insts_of_master $sram_master] {
  set h [um $macro_halo]
  $inst setHalo $h $h $h $h
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# SPI write data
# -----------------------------------------------------------------------------

# The write data reaches A_DIN of all six SRAMs, and each bit's pins stand
# at one x in every row. Its buffer trees would run straight down these
# columns over the SRAMs, on TopMetal1 alone. Each bit therefore gets a
# buffer in each half of each channel, held at the spine end below the DOUT
# registers, which feeds that SRAM's pin along the channel, so that the
# trunk runs down the spine. The buffers stand in two columns of 32 rows,
# since the wires that leave four columns of 16 along the channel left a
# gcell edge over capacity at the spine end.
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
set din_columns     2
set din_pitch       4.8
set din_buffers     0
set din_insts       {}
foreach strip $macro_strips {
  lassign $strip strip_name slots
  foreach slot $slots {
    lassign $slot pattern side row
    set sram [[sram_matching $pattern] getName]
    lassign [dict get $strip_boxes $strip_name $side] sram_x0 sram_y0 sram_x1 sram_y1
    set rows_y1 [expr {$sram_y0 - $macro_halo - 3 * $row_height}]
    for {set bit 0} {$bit < $din_bits} {incr bit} {
      set column [expr {$bit % $din_columns}]
      set y [expr {$rows_y1 - ($bit / $din_columns) * $row_height}]
      if {$side eq "west"} {
        set x [expr {$spine_x0 - ($column + 1) * $din_pitch}]
      } else {
        set x [expr {$spine_x1 + $column * $din_pitch + $site_width}]
      }
      set buffer [insert_buffer -buffer_cell $din_buffer_cell -load_pins [get_pins "$sram/A_DIN\\\[$bit\\\]"] \
        -buffer_name din_${strip_name}_${side}_$bit -net_name din_${strip_name}_${side}_$bit]
      set inst [$block findInst [get_name $buffer]]
      place_on_row $inst $x $y
      lappend din_insts $inst
      incr din_buffers
    }
  }
}
puts "floorplan: $din_buffers write data buffers in the channels"

# Synthesis shared each bit's six pins between its register and a buffer,
# so that every bit ran down the spine twice. The channel buffers leave the
# register six loads, and the splitting buffers go.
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

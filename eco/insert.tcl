# =============================================================================
# insert.tcl : copy the changed cones into the routed database
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/query.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl
source [flow_env ECO_PATCH]
source eco/fill.tcl

read_libraries
read_db [flow_env ECO_START]
read_timing_setup 1
read_routing_setup
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set prefix eco1_

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the routed database"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# State before the change
# -----------------------------------------------------------------------------

set fill_cells_before [save_fill $fill_cells]
set start_places [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master_name] < 0} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] $master_name]
  }
}
puts "eco: [dict size $start_places] cells and [llength $fill_cells_before] fill cells in the routed 1.1 database"

remove_fillers

# -----------------------------------------------------------------------------
# Nets and cells of the cones
# -----------------------------------------------------------------------------

# A register that the cones read is either a 1.1 register or one of the new
# ones, whose output net is made with it.
set new_nets [dict create]
proc cone_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $::prefix[escaped $name]]
      }
      return [dict get $::new_nets $name]
    }
    leaf {
      set net [[eco_iterm [eco_inst $name] $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      return $net
    }
    default {
      error "eco: a cone reads $kind $name, which this stage does not connect"
    }
  }
}

# Names keep their brackets escaped, as in the 1.1 database, so that the
# netlist, the DEF and the parasitics name the same objects.
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set added {}
foreach register $eco_registers {
  lassign $register name master_name pins references
  set inst [odb::dbInst_create $block [eco_master [dict get $scan_twins $master_name]] [escaped $name]]
  set net [odb::dbNet_create $block $prefix[escaped [regsub {\$_[A-Z0-9_]+_$} $name {}]]]
  [eco_iterm $inst Q] connect $net
  lappend added $inst
}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [eco_master $master_name] $prefix[escaped $name]]
  dict for {pin reference} $pins {
    [eco_iterm $inst $pin] connect [cone_net $reference]
  }
  lappend added $inst
}

foreach register $eco_registers {
  lassign $register name master_name pins references
  set inst [eco_inst $name]
  dict for {pin reference} $pins {
    if {$pin ne "Q"} {
      [eco_iterm $inst $pin] connect [cone_net $reference]
    }
  }
}

# The changed register inputs leave their 1.1 gates unloaded
set changed_nets [dict create]
foreach sink $eco_sinks {
  lassign $sink name pin reference
  set iterm [eco_iterm [eco_inst $name] $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $reference]
  dict set changed_nets [$old_net getName] 1
}
puts "eco: [llength $eco_cells] cone cells, [llength $eco_registers] registers, [llength $eco_sinks] register inputs moved"

# -----------------------------------------------------------------------------
# Fanout of the 1.1 nets that the cones read
# -----------------------------------------------------------------------------

# Where the new loads take a 1.1 net over the fanout limit, they move to a
# new buffer on that net, which also takes one 1.1 load where the net would
# still be over the limit.
set read_buffers {}
set read_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" && ![string match $prefix* [$net getName]]} {
      dict lappend read_nets [$net getName] $iterm
    }
  }
}
set group 0
dict for {net_name new_loads} $read_nets {
  set net [$block findNet $net_name]
  if {[load_count $net] <= $max_fanout} {
    continue
  }
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [lsearch -exact $new_loads $iterm] < 0} {
      lappend old_loads $iterm
    }
  }
  set moving $new_loads
  if {[llength $old_loads] + 1 > $max_fanout} {
    lappend moving [lindex $old_loads end]
  }
  while {[llength $moving] > 0} {
    set chunk [lrange $moving 0 [expr {$max_fanout - 1}]]
    set moving [lrange $moving $max_fanout end]
    set name ${prefix}fanout_buffer_$group
    set buffer [odb::dbInst_create $block [eco_master sg13g2_buf_2] $name]
    set out [odb::dbNet_create $block ${name}_out]
    foreach iterm $chunk {
      $iterm disconnect
      $iterm connect $out
    }
    [eco_iterm $buffer A] connect $net
    [eco_iterm $buffer X] connect $out
    lappend read_buffers $buffer
    dict set changed_nets $net_name 1
    puts "eco: $name takes [llength $chunk] loads of $net_name"
    incr group
  }
  if {[load_count $net] > $max_fanout} {
    error "eco: $net_name still has [load_count $net] loads"
  }
}
set added [concat $added $read_buffers]

# -----------------------------------------------------------------------------
# Places next to the loads
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects to, repeated
# until the new cells settle among each other.
# The new registers go by their loads alone: their outputs feed the read
# path, which has the least slack, while their inputs leave a whole clock
# for the way from the sequencer.
set places [dict create]
foreach inst $added {
  dict set places [$inst getName] {}
}
set register_names [dict create]
foreach register $eco_registers {
  dict set register_names [lindex $register 0] 1
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[dict exists $register_names [$inst getName]] && [[$iterm getMTerm] getName] ne "Q"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        set name [$peer getName]
        if {[dict exists $places $name]} {
          set place [dict get $places $name]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [center_of $peer]
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

foreach inst $added {
  set place [dict get $places [$inst getName]]
  if {$place eq {}} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# -----------------------------------------------------------------------------

# Each comes from the net of a 1.1 register that synthesis clocks and resets
# from the same nets, or from another net of that net's buffer tree, taking
# the nearest with a load to spare.
proc tree_nets {net} {
  set root $net
  while {1} {
    set driver [driver_of $root]
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$cell getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        lappend queue $out
      }
    }
  }
  return $nets
}

proc distance_to {net place} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return -1
  }
  lassign [center_of [$driver getInst]] x y
  return [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
}

# Nearest net of the tree with a load to spare, or NULL
proc nearest_net {nets place {spare 1}} {
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {$spare && [load_count $net] >= $::max_fanout} {
      continue
    }
    set distance [distance_to $net $place]
    if {$distance < 0} {
      continue
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Where the tree has no load to spare near the new registers, a new buffer
# takes over the load of the nearest net that lies closest to them, and
# drives that load and up to seven of the new registers.
set tree_buffers {}
proc attach {pin registers nets reach} {
  set left {}
  foreach inst $registers {
    set place [center_of $inst]
    set net [nearest_net $nets $place]
    if {$net ne "NULL" && [distance_to $net $place] <= $reach} {
      [eco_iterm $inst $pin] connect $net
      puts "eco: [$inst getName] $pin on [$net getName], now [load_count $net] loads"
    } else {
      lappend left $inst
    }
  }
  set group 0
  while {[llength $left] > 0} {
    set chunk [lrange $left 0 [expr {$::max_fanout - 2}]]
    set left [lrange $left [expr {$::max_fanout - 1}] end]
    set sum_x 0
    set sum_y 0
    foreach inst $chunk {
      lassign [center_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set place [list [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]]
    set source [nearest_net $nets $place 0]
    set moved NULL
    set moved_distance 0
    foreach iterm [$source getITerms] {
      if {[[$iterm getMTerm] getName] ne $pin} {
        continue
      }
      lassign [center_of [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$moved eq "NULL" || $distance < $moved_distance} {
        set moved $iterm
        set moved_distance $distance
      }
    }
    if {$moved eq "NULL"} {
      error "eco: [$source getName] has no $pin load to hand over"
    }
    set name $::prefix[string tolower $pin]_buffer_$group
    set buffer [odb::dbInst_create $::block [eco_master $::tree_buffer] $name]
    set out [odb::dbNet_create $::block ${name}_out]
    [eco_iterm $buffer A] connect $source
    [eco_iterm $buffer X] connect $out
    $moved disconnect
    $moved connect $out
    foreach inst $chunk {
      [eco_iterm $inst $pin] connect $out
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    lappend ::tree_buffers $buffer
    dict set ::changed_nets [$source getName] 1
    puts "eco: $name on [$source getName] drives [[$moved getInst] getName]/$pin and [llength $chunk] new registers"
    incr group
  }
}

# Clock leaves: the nets of the tree that drive registers
proc leaf_nets {nets} {
  set leaves {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

set tree_buffer sg13g2_buf_2
set new_registers {}
foreach register $eco_registers {
  lappend new_registers [eco_inst [lindex $register 0]]
}
set reference [eco_inst [lindex [lindex $eco_registers 0 3] 0]]
foreach register $eco_registers {
  if {[lindex $register 3] ne [lindex $eco_registers 0 3]} {
    error "eco: the new registers differ in clock or reset"
  }
}
# Reaches in database units: a clock leaf may lie further off than a new
# buffer would, since a new clock buffer would change the tree.
attach CLK     $new_registers [leaf_nets [tree_nets [[eco_iterm $reference CLK] getNet]]] 400000
attach RESET_B $new_registers [tree_nets [[eco_iterm $reference RESET_B] getNet]] 60000
attach SCE     $new_registers [tree_nets [[eco_iterm $reference SCE] getNet]] 60000
if {[llength [lsearch -all -inline -glob [lmap buffer $tree_buffers {$buffer getName}] *clk_buffer*]] > 0} {
  error "eco: the clock tree has no leaf to spare near the new registers"
}
set added [concat $added $tree_buffers]

# -----------------------------------------------------------------------------
# Scan chain
# -----------------------------------------------------------------------------

# The new registers join the chain link of a clk_core chain nearest to them:
# the link's first register feeds the first new one, the last new one feeds
# the link's second register.
set chain_rows {}
set in [open [flow_env ECO_CHAIN_FLOPS]]
gets $in
while {[gets $in line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $in

set sum_x 0
set sum_y 0
foreach register $eco_registers {
  lassign [center_of [eco_inst [lindex $register 0]]] x y
  incr sum_x $x
  incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $eco_registers]}] [expr {$sum_y / [llength $eco_registers]}]]

set link_index -1
set best_distance 0
for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
  lassign [lindex $chain_rows $index] chain position first_name
  lassign [lindex $chain_rows [expr {$index + 1}]] next_chain next_position second_name
  if {$chain ne $next_chain || $chain > 3} {
    continue
  }
  lassign [center_of [eco_inst [subst -nocommands -novariables $first_name]]] x1 y1
  lassign [center_of [eco_inst [subst -nocommands -novariables $second_name]]] x2 y2
  set distance [expr {abs($x1 - [lindex $middle 0]) + abs($y1 - [lindex $middle 1]) + abs($x2 - [lindex $middle 0]) + abs($y2 - [lindex $middle 1])}]
  if {$link_index < 0 || $distance < $best_distance} {
    set link_index $index
    set best_distance $distance
  }
}
lassign [lindex $chain_rows $link_index] link_chain link_position link_first
lassign [lindex $chain_rows [expr {$link_index + 1}]] link_chain link_next link_second
set first  [eco_inst [subst -nocommands -novariables $link_first]]
set second [eco_inst [subst -nocommands -novariables $link_second]]
set scan_in [[eco_iterm $second SCD] getNet]
if {[[driver_of $scan_in] getInst] ne $first} {
  error "eco: chain link [$first getName] to [$second getName] is not direct"
}

# The new registers in the order of a walk from the link's first register
set order {}
set left {}
foreach register $eco_registers {
  lappend left [eco_inst [lindex $register 0]]
}
set here [center_of $first]
while {[llength $left] > 0} {
  set best_index 0
  set best_distance -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [center_of [lindex $left $index]] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
  }
  set inst [lindex $left $best_index]
  set left [lreplace $left $best_index $best_index]
  lappend order $inst
  set here [center_of $inst]
}

set previous $scan_in
foreach inst $order {
  [eco_iterm $inst SCD] connect $previous
  set previous [[eco_iterm $inst Q] getNet]
}
set second_scd [eco_iterm $second SCD]
$second_scd disconnect
$second_scd connect $previous
dict set changed_nets [$scan_in getName] 1

# Chain tables of the revision
set out [open [result_path scan_chains_flops.tsv] w]
puts $out "chain\tposition\tinstance"
set position 0
set current_chain -1
foreach row $chain_rows {
  lassign $row chain old_position name
  if {$chain != $current_chain} {
    set current_chain $chain
    set position 0
  }
  puts $out "$chain\t$position\t$name"
  incr position
  if {$chain == $link_chain && $old_position == $link_position} {
    foreach inst $order {
      puts $out "$chain\t$position\t[$inst getName]"
      incr position
    }
  }
}
close $out

set in [open [flow_env ECO_CHAINS]]
set out [open [result_path scan_chains.tsv] w]
puts $out [gets $in]
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] == $link_chain} {
    lset fields 4 [expr {[lindex $fields 4] + [llength $order]}]
  }
  puts $out [join $fields "\t"]
}
close $in
close $out
puts "eco: [llength $order] registers stitched into chain $link_chain after [$first getName]"

# -----------------------------------------------------------------------------
# Legalization with every 1.1 cell locked
# -----------------------------------------------------------------------------

proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize

set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
    incr moved
    puts "eco: 1.1 cell $name moved, resized or removed"
  }
}
if {$moved > 0} {
  error "eco: $moved cells of the 1.1 layout changed"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fill cells that no new cell overlaps return with their names and places,
# and the gaps left beside the new cells are filled afresh.
set removed_fill [restore_fill $fill_cells_before $fill_cells ECO1_FILL_]
set restored [expr {[llength $fill_cells_before] - [llength $removed_fill]}]
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr new_fill
  }
}
global_connect

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set out [open [result_path eco_cells.txt] w]
foreach inst $added {
  puts $out [$inst getName]
}
close $out

set out [open [result_path eco_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $out $name
}
close $out

set out [open [report_path 6_1_cells.figures] w]
puts $out [format "%-28s %10d" cone_cells [llength $eco_cells]]
puts $out [format "%-28s %10d" registers_added [llength $eco_registers]]
puts $out [format "%-28s %10d" cells_added [llength $added]]
puts $out [format "%-28s %10d" cells_moved $moved]
puts $out [format "%-28s %10d" fill_removed [llength $removed_fill]]
puts $out [format "%-28s %10d" fill_restored $restored]
puts $out [format "%-28s %10d" fill_added $new_fill]
puts $out [format "%-28s %10d" nets_touched [dict size $changed_nets]]
close $out
puts "eco: [llength $added] cells added, [llength $removed_fill] fill cells removed, $new_fill fill cells added, [dict size $changed_nets] nets touched"

save_stage 6_1_cells

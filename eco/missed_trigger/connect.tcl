# =============================================================================
# connect.tcl : realize the missed trigger flag on spare cells
# =============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/lib/stage.tcl
source $flow_dir/[flow_env DESIGN]/setup.tcl

read_libraries
read_db [flow_env ECO_START]
read_timing_setup 1
read_routing_setup

set block [ord::get_db_block]
set prefix missed_trigger_

# -----------------------------------------------------------------------------
# The patch
# -----------------------------------------------------------------------------

# Each gate of the patch, the spare kind that realizes it, and the source of
# each input: {pin INSTANCE PIN} is the net on a pin of revision 3,
# {gate NAME} the output of another gate of the patch, {register NAME} the
# output of a new register. The functions are those of the RTL patch. The
# register file already holds the write strobe of offset 6 whole, so the
# gate that inverts it takes that net on both inputs.
set patch_gates {
  copy         mux2  {S  {pin u_core.u_stream.missed_toggle$_DFF_PN0_ Q}
                      A0 {pin u_core.u_stream._1357_ Y}
                      A1 {pin u_core.u_stream.u_sync_missed_ack.sync_stage2$_DFF_PN0_ Q}}
  copy_n       inv   {A  {gate copy}}
  event_n      nand2 {A  {pin u_core.u_hub.u_trigger._133_ Y}
                      B  {pin u_core._4937_ Y}}
  keep_n       nand2 {A  {register pending}
                      B  {gate copy_n}}
  pending_next nand2 {A  {gate event_n}
                      B  {gate keep_n}}
  flag_next    mux2  {S  {gate copy}
                      A0 {register flag_hold}
                      A1 {register pending}}
  sync_n       inv   {A  {pin u_core.u_stream.u_sync_missed.sync_stage2$_DFF_PN0_ Q}}
  arrival      mux2  {S  {pin u_core.u_stream.missed_seen$_DFFE_PN0P_ Q}
                      A0 {pin u_core.u_stream.u_sync_missed.sync_stage2$_DFF_PN0_ Q}
                      A1 {gate sync_n}}
  set_n        nand2 {A  {gate arrival}
                      B  {register flag_hold}}
  clear_n      nand2 {A  {pin u_core.u_regs._1200_ Y}
                      B  {pin u_core.u_bridge.bus_write_data[6]$_DFF_PN0_ Q}}
  hold_n       nand2 {A  {register missed_trigger}
                      B  {gate clear_n}}
  error_next   nand2 {A  {gate set_n}
                      B  {gate hold_n}}
  flag_any_n   nor2  {A  {pin u_core.u_regs._1230_ Y}
                      B  {gate error_next}}
  flag_any     inv   {A  {gate flag_any_n}}
  read_n       nand2 {A  {pin eco1_u_core.u_regs._0699_ X}
                      B  {register missed_trigger}}
  strobe_n     nand2 {A  {pin eco1_u_core.u_regs._0641_ Y}
                      B  {pin eco1_u_core.u_regs._0641_ Y}}
  read_6       oai21 {A1 {gate read_n}
                      A2 {gate strobe_n}
                      B1 {pin eco1_u_core.u_regs._0800_ Y}}
  id_n         nand2 {A  {pin eco1_u_core.u_regs._0692_ X}
                      B  {pin eco1_u_core.u_regs._0643_ Y}}
  read_2       oai21 {A1 {gate id_n}
                      A2 {gate strobe_n}
                      B1 {pin eco1_u_core.u_regs._0754_ Y}}
}

# New registers: name in the patched netlist, data input, and a register of
# revision 3 in the same clock and reset domain
set patch_registers {
  pending        u_core.u_stream.missed_pending$_DFF_PN0_      {gate pending_next} u_core.u_stream.missed_hold[0]$_DFFE_PN0P_
  flag_hold      u_core.u_stream.missed_flag_hold$_DFFE_PN0P_  {gate flag_next}    u_core.u_stream.missed_hold[0]$_DFFE_PN0P_
  missed_trigger u_core.u_regs.errors[6]$_DFF_PN0_             {gate error_next}   u_core.u_regs.errors[5]$_DFF_PN0_
}

# Clock domain of each new register
set register_clocks {pending clk_sample flag_hold clk_sample missed_trigger clk_core}

# Pins of revision 3 that move to the patch
set patch_sinks {
  u_core.u_regs.error_flag$_DFF_PN0_      D {gate flag_any}
  u_core.u_regs.read_word[6]$_DFFE_PN0P_  D {gate read_6}
  u_core.u_regs.read_word[2]$_DFFE_PN0P_  D {gate read_2}
}

# ID bit 1 turns to 0: the term of offset 0 in its read mux loses its
# decoder input to a tie-low cell of a spare group.
set patch_ties {
  eco1_u_core.u_regs._0732_ A1
}

# -----------------------------------------------------------------------------
# Database access
# -----------------------------------------------------------------------------

proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in revision 3"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# -----------------------------------------------------------------------------
# State before the change
# -----------------------------------------------------------------------------

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "eco: [dict size $start_places] cells in revision 3, fill included"

# Free spares by kind, from the groups' cell names
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "eco: [llength $insts] spare cells of kind $kind"
}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# Each gate and register goes to the spare nearest the mean of the cells it
# connects to, taken in order, so that a gate follows the gates it reads.
set used [dict create]
set spare_of [dict create]

proc source_place {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin      { return [center_of [find_inst $name]] }
    gate     { return [expr {[dict exists $::spare_of gate:$name] ? [center_of [dict get $::spare_of gate:$name]] : {}}] }
    register { return [expr {[dict exists $::spare_of register:$name] ? [center_of [dict get $::spare_of register:$name]] : {}}] }
  }
  error "eco: unknown source $reference"
}

proc take_spare {kind place} {
  set best NULL
  set best_distance 0
  foreach inst [dict get $::free $kind] {
    if {[dict exists $::used [$inst getName]]} {
      continue
    }
    lassign [center_of $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no spare of kind $kind left"
  }
  dict set ::used [$best getName] 1
  return $best
}

proc mean_place {places} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach place $places {
    if {$place eq {}} {
      continue
    }
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Loads of each gate, for its place: the pins it moves to and the gates
# that read it
set gate_loads [dict create]
foreach {sink pin reference} $patch_sinks {
  dict lappend gate_loads [lindex $reference 1] [center_of [find_inst $sink]]
}

# Registers first, at their data sources in revision 3 or at their loads;
# then the gates in the order of the table.
set register_places [dict create \
  pending        [center_of [find_inst u_core.u_stream.missed_hold\[0\]\$_DFFE_PN0P_]] \
  flag_hold      [center_of [find_inst u_core.u_stream.missed_hold\[0\]\$_DFFE_PN0P_]] \
  missed_trigger [center_of [find_inst u_core.u_regs.errors\[5\]\$_DFF_PN0_]]]
foreach {name netlist_name data reference} $patch_registers {
  dict set spare_of register:$name [take_spare flop [dict get $register_places $name]]
}
foreach {name kind pins} $patch_gates {
  set places {}
  dict for {pin reference} $pins {
    lappend places [source_place $reference]
  }
  if {[dict exists $gate_loads $name]} {
    lappend places {*}[dict get $gate_loads $name]
  }
  set place [mean_place $places]
  if {$place eq {}} {
    error "eco: gate $name connects to nothing placed"
  }
  dict set spare_of gate:$name [take_spare $kind $place]
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set changed_nets [dict create]
set output_nets [dict create]

proc output_net {key} {
  if {![dict exists $::output_nets $key]} {
    set inst [dict get $::spare_of $key]
    set pin [expr {[string match register:* $key] ? "Q" : [lindex [output_pin $inst] 0]}]
    set net [odb::dbNet_create $::block $::prefix[lindex [split $key :] 1]]
    [find_iterm $inst $pin] connect $net
    dict set ::output_nets $key $net
    dict set ::changed_nets [$net getName] 1
  }
  return [dict get $::output_nets $key]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc source_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set net [[find_iterm [find_inst $name] $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    gate     { return [output_net gate:$name] }
    register { return [output_net register:$name] }
  }
}

# A spare input leaves its tie net before it takes its source.
proc connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

foreach {name kind pins} $patch_gates {
  set inst [dict get $spare_of gate:$name]
  dict for {pin reference} $pins {
    connect_input [find_iterm $inst $pin] [source_net $reference]
  }
}

foreach {name netlist_name data reference} $patch_registers {
  set inst [dict get $spare_of register:$name]
  output_net register:$name
  connect_input [find_iterm $inst D] [source_net $data]
}

foreach {sink pin reference} $patch_sinks {
  connect_input [find_iterm [find_inst $sink] $pin] [source_net $reference]
}

# -----------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# -----------------------------------------------------------------------------

# Each comes from the tree of the reference register: the nearest net of
# that tree with a load to spare. Clocks come from leaves only.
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

proc distance_to {net place} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return -1
  }
  lassign [center_of [$driver getInst]] x y
  return [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
}

proc attach {inst pin nets reach} {
  set place [center_of $inst]
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {[load_count $net] >= $::max_fanout} {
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
  if {$best eq "NULL" || $best_distance > $reach} {
    error "eco: no net of the $pin tree within reach of [$inst getName]"
  }
  connect_input [find_iterm $inst $pin] $best
  puts "eco: [$inst getName] $pin on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um off, now [load_count $best] loads"
}

# The root of each tree must be the domain's free-running clock, not a clock
# gate, and the chip reset after its test-mode selection, not the stream
# reset.
proc root_driver {nets} {
  set driver [driver_of [lindex $nets 0]]
  if {$driver eq "NULL"} {
    return none
  }
  return [[[$driver getInst] getMaster] getName]
}
set reset_roots {clk_sample u_core.u_reset_sample.u_test_select.u_mux clk_core u_core.u_reset_core.u_test_select.u_mux}

foreach {name netlist_name data reference} $patch_registers {
  set inst [dict get $spare_of register:$name]
  set reference_inst [find_inst $reference]
  set clock_nets [tree_nets [[find_iterm $reference_inst CLK] getNet]]
  if {[string match *gcp* [root_driver $clock_nets]]} {
    error "eco: the clock of $reference comes from a clock gate"
  }
  set reset_nets [tree_nets [[find_iterm $reference_inst RESET_B] getNet]]
  set reset_driver [driver_of [lindex $reset_nets 0]]
  set reset_root none
  if {$reset_driver ne "NULL"} {
    set reset_root [[$reset_driver getInst] getName]
  }
  if {$reset_root ne [dict get $reset_roots [dict get $register_clocks $name]]} {
    error "eco: the reset of $reference comes from $reset_root, not the chip reset of its domain"
  }
  attach $inst CLK     [leaf_nets $clock_nets] 400000
  attach $inst RESET_B $reset_nets 400000
  attach $inst SCE     [tree_nets [[find_iterm $reference_inst SCE] getNet]] 400000
  puts "eco: $name clocked from the tree of [[lindex $clock_nets 0] getName] ([root_driver $clock_nets]), reset from $reset_root"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each new register joins the link of a chain of its own clock nearest to
# it: the link's first register feeds it, and it feeds the link's second.
set chain_rows {}
set in [open [flow_env ECO_CHAIN_FLOPS]]
gets $in
while {[gets $in line] >= 0} {
  lappend chain_rows [split $line "\t"]
}
close $in
set chain_clocks [dict create]
set in [open [flow_env ECO_CHAINS]]
gets $in
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  dict set chain_clocks [lindex $fields 0] [lindex $fields 1]
}
close $in

set links [dict create]
foreach {name netlist_name data reference} $patch_registers {
  set inst [dict get $spare_of register:$name]
  set place [center_of $inst]
  set clock [dict get $register_clocks $name]
  set link_index -1
  set best_distance 0
  for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
    lassign [lindex $chain_rows $index] chain position first_name
    lassign [lindex $chain_rows [expr {$index + 1}]] next_chain next_position second_name
    if {$chain ne $next_chain || [dict get $chain_clocks $chain] ne $clock || [dict exists $links $index]} {
      continue
    }
    lassign [center_of [find_inst [subst -nocommands -novariables $first_name]]] x1 y1
    lassign [center_of [find_inst [subst -nocommands -novariables $second_name]]] x2 y2
    set distance [expr {abs($x1 - [lindex $place 0]) + abs($y1 - [lindex $place 1]) + abs($x2 - [lindex $place 0]) + abs($y2 - [lindex $place 1])}]
    if {$link_index < 0 || $distance < $best_distance} {
      set link_index $index
      set best_distance $distance
    }
  }
  if {$link_index < 0} {
    error "eco: no $clock chain link for $name"
  }
  dict set links $link_index $name
  lassign [lindex $chain_rows $link_index] chain position first_name
  lassign [lindex $chain_rows [expr {$link_index + 1}]] next_chain next_position second_name
  set first  [find_inst [subst -nocommands -novariables $first_name]]
  set second [find_inst [subst -nocommands -novariables $second_name]]
  set scan_in [[find_iterm $second SCD] getNet]
  if {[[driver_of $scan_in] getInst] ne $first} {
    error "eco: chain link [$first getName] to [$second getName] is not direct"
  }
  connect_input [find_iterm $inst SCD] $scan_in
  connect_input [find_iterm $second SCD] [output_net register:$name]
  puts "eco: $name stitched into chain $chain between [$first getName] and [$second getName]"
}

# Chain files of revision 4
set out [open [result_path scan_chains_flops.tsv] w]
puts $out "chain\tposition\tinstance"
set lengths [dict create]
set position 0
set current -1
for {set index 0} {$index < [llength $chain_rows]} {incr index} {
  lassign [lindex $chain_rows $index] chain old_position name
  if {$chain != $current} {
    set current $chain
    set position 0
  }
  puts $out "$chain\t$position\t$name"
  incr position
  if {[dict exists $links $index]} {
    set register [dict get $links $index]
    puts $out "$chain\t$position\t[[dict get $spare_of register:$register] getName]"
    incr position
  }
  dict set lengths $chain $position
}
close $out
set out [open [result_path scan_chains.tsv] w]
set in [open [flow_env ECO_CHAINS]]
puts $out [gets $in]
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  lset fields 4 [dict get $lengths [lindex $fields 0]]
  puts $out [join $fields "\t"]
}
close $in
close $out

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------

# A pin that turns constant takes the tie-low net of the nearest spare group
# with a load to spare.
foreach {name pin} $patch_ties {
  set iterm [find_iterm [find_inst $name] $pin]
  set place [center_of [find_inst $name]]
  set best NULL
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match spare_*_tielo_*_out [$net getName]] || [load_count $net] >= $max_fanout} {
      continue
    }
    set distance [distance_to $net $place]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  connect_input $iterm $best
  puts "eco: $name/$pin tied low by [$best getName]"
}

# -----------------------------------------------------------------------------
# Nothing placed may change
# -----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] ||
      [dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr changed
    puts "eco: cell $name added, moved or resized"
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  error "eco: the metal-only change altered $changed cells"
}

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

set out [open [result_path spare_use.tsv] w]
puts $out "item\tkind\tspare\tx_um\ty_um\tnetlist_name"
foreach {name kind pins} $patch_gates {
  set inst [dict get $spare_of gate:$name]
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t-" $name $kind [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach {name netlist_name data reference} $patch_registers {
  set inst [dict get $spare_of register:$name]
  lassign [$inst getLocation] x y
  puts $out [format "%s\tflop\t%s\t%.2f\t%.2f\t%s" $name [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $netlist_name]
}
close $out

set out [open [result_path eco_cells.txt] w]
foreach key [dict keys $spare_of] {
  puts $out [[dict get $spare_of $key] getName]
}
close $out

set out [open [result_path eco_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $out $name
  }
}
close $out

set out [open [report_path 6_1_cells.figures] w]
puts $out [format "%-28s %10d" spares_used [dict size $spare_of]]
puts $out [format "%-28s %10d" registers_added 0]
puts $out [format "%-28s %10d" cells_added 0]
puts $out [format "%-28s %10d" cells_moved $changed]
puts $out [format "%-28s %10d" pins_moved [expr {[llength $patch_sinks] / 3 + [llength $patch_ties] / 2}]]
puts $out [format "%-28s %10d" nets_touched [dict size $changed_nets]]
close $out
puts "eco: [dict size $spare_of] spares used, [dict size $changed_nets] nets touched, no cell added or moved"

save_stage 6_1_cells

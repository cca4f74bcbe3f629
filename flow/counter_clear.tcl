source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics of the released layout
# New and rerouted nets fall back to the placement estimate.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/6_final_$corner.spef
}

proc worst_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -format end -digits 4
      }
      set slack ""
      foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} {
          set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
        }
      }
      if {$slack eq ""} {
        utl::error FLW 980 "no $check slack at the $corner corner"
      }
      lappend figures $corner $check $slack
    }
  }
  return $figures
}

set report {}
proc note {line} {
  lappend ::report $line
  utl::info FLW 981 $line
}

foreach {corner check slack} [worst_slacks] {
  note "released layout: $check slack at the $corner corner $slack ns"
}

# released cells
# Every cell of the released layout keeps its master, place and orientation.
# Filler cells are taken out and put back around the new cells.
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# registers by the names that synthesis gave them
set flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set suffix [string first {$_} $name]
  if {$suffix > 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set flops [string range $name 0 [expr {$suffix - 1}]] $inst
  }
}

proc flop {name} {
  if {![dict exists $::flops $name]} {
    utl::error FLW 982 "no register $name in the released layout"
  }
  return [dict get $::flops $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 983 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc q {name} {
  return [pin_net [flop $name] Q]
}

# new cells
# Each cell drives a net of its own name. Cells are placed at the centre of
# the pins that they connect to, and legalised later.
set new_cells {}
set new_nets {}
proc cell {master name output inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_clear_$name]
  if {$inst eq "NULL"} {
    utl::error FLW 984 "cannot create eco_clear_$name"
  }
  # cells and nets share one name space in the netlist
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net ""
  if {$output ne ""} {
    set net [odb::dbNet_create $::block eco_clear_${name}_out]
    [$inst findITerm $output] connect $net
    lappend ::new_nets $net
  }
  lappend ::new_cells $inst
  return $net
}

proc pin_centre {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The D pin of a released register gets the output of a new gate, whose
# inputs are the old D net and the clear.
proc patch_d {register master name inputs} {
  set inst [flop $register]
  set d_term [$inst findITerm D]
  set old [$d_term getNet]
  $d_term disconnect
  set resolved {}
  foreach {pin net} $inputs {
    lappend resolved $pin [expr {$net eq "D" ? $old : $net}]
  }
  set out [cell $master $name [lindex [output_pin $master] 0] $resolved]
  $d_term connect $out
  lappend ::touched_nets $old
}

proc output_pin {master} {
  set pins {}
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set touched_nets {}

# synchronous resets of both domains, as the rtl gates them with test_mode
# Synthesis merged the released multiplexers into other gates, so the clear
# gets its own: the second stage, or the raw reset under test_mode.
set test_mode [[$block findBTerm test_mode] getNet]
# The raw reset is the root of a reset tree, which is dont_touch.
proc sync_reset {domain} {
  set raw [pin_net [flop u_${domain}_reset.sync_stages\[0\]] D]
  set held [$raw isDoNotTouch]
  $raw setDoNotTouch 0
  set out [cell sg13g2_mux2_1 ${domain}_sync_reset X [list \
    A0 [q u_${domain}_reset.sync_stages\[1\]] A1 $raw S $::test_mode]]
  $raw setDoNotTouch $held
  lappend ::touched_nets $raw
  return $out
}
set axi_sync_reset [sync_reset axi]
set core_sync_reset [sync_reset core]

# write of the clear, from the axi slave's buffers
set slave u_registers.u_axi_slave
proc any2 {name a b} {
  return [cell sg13g2_or2_1 $name X [list A $a B $b]]
}
proc matches {name prefix base} {
  set bits {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend bits [q $prefix\[[expr {$base + $bit}]\]]
  }
  set low [cell sg13g2_nor4_1 ${name}_zero_a Y [list A [lindex $bits 3] B [lindex $bits 4] C [lindex $bits 5] D [lindex $bits 6]]]
  set high [cell sg13g2_nor4_1 ${name}_zero_b Y [list A [lindex $bits 7] B [lindex $bits 8] C [lindex $bits 9] D [lindex $bits 1]]]
  set command [cell sg13g2_and4_1 ${name}_command X [list A [lindex $bits 0] B [lindex $bits 2] C $low D $high]]
  set zero_low [cell sg13g2_nor2_1 ${name}_zero_c Y [list A [lindex $bits 0] B [lindex $bits 2]]]
  set id [cell sg13g2_and3_1 ${name}_id X [list A $low B $high C $zero_low]]
  return [list $command $id]
}

set write_pending [cell sg13g2_and2_1 write_pending X [list \
  A [any2 write_address_pending [q $slave.aw_count\[0\]] [q $slave.aw_count\[1\]]] \
  B [any2 write_data_pending [q $slave.w_count\[0\]] [q $slave.w_count\[1\]]]]]
set write_execute [cell sg13g2_nor2b_1 write_execute Y [list A [q $slave.b_valid] B_N $write_pending]]
lassign [matches write_entry_0 $slave.aw_entries 0] write_command_0 write_id_0
lassign [matches write_entry_1 $slave.aw_entries 10] write_command_1 write_id_1
set write_command [cell sg13g2_mux2_1 write_command X [list A0 $write_command_0 A1 $write_command_1 S [q $slave.aw_head]]]
set write_bit [cell sg13g2_mux2_1 write_bit X [list A0 [q $slave.w_data_entries\[0\]] A1 [q $slave.w_data_entries\[32\]] S [q $slave.w_head]]]
set write_strobe [cell sg13g2_mux2_1 write_strobe X [list A0 [q $slave.w_strobe_entries\[0\]] A1 [q $slave.w_strobe_entries\[4\]] S [q $slave.w_head]]]
set command_write [cell sg13g2_and2_1 command_write X [list A $write_execute B $write_command]]
set request_next [cell sg13g2_and4_1 request_next X [list A $axi_sync_reset B $command_write C $write_strobe D $write_bit]]

# reads of COMMAND and ID
set read_pending [any2 read_pending [q $slave.ar_count\[0\]] [q $slave.ar_count\[1\]]]
set read_execute [cell sg13g2_nor2b_1 read_execute Y [list A [q $slave.r_valid] B_N $read_pending]]
lassign [matches read_entry_0 $slave.ar_entries 0] read_command_0 read_id_0
lassign [matches read_entry_1 $slave.ar_entries 10] read_command_1 read_id_1
set read_command [cell sg13g2_mux2_1 read_command X [list A0 $read_command_0 A1 $read_command_1 S [q $slave.ar_head]]]
set read_id [cell sg13g2_mux2_1 read_id X [list A0 $read_id_0 A1 $read_id_1 S [q $slave.ar_head]]]
set command_read [cell sg13g2_and2_1 command_read X [list A $read_execute B $read_command]]
set id_read [cell sg13g2_and2_1 id_read X [list A $read_execute B $read_id]]

# COMMAND answers OKAY, and ID bit 12 marks release 1.1
patch_d $slave.b_response\[1\] sg13g2_nor2b_1 write_response [list A $command_write B_N D]
patch_d $slave.r_response\[1\] sg13g2_nor2b_1 read_response [list A $command_read B_N D]
patch_d $slave.r_data\[12\] sg13g2_or2_1 read_release [list A $id_read B D]

# new registers
# Each is a scan flip-flop on a synchronous reset, so its reset pin is tied
# high as synthesis ties it.
proc register {name} {
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] "$name\$_DFF_P_"]
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Q] connect $net
  set tie [cell sg13g2_tiehi [string map {. _} $name]_tie L_HI {}]
  [$inst findITerm RESET_B] connect $tie
  lappend ::new_cells $inst
  lappend ::new_nets $net
  lappend ::new_registers $inst
  return $inst
}
set new_registers {}

set request [register u_registers.u_register_file.counter_clear_request]
[$request findITerm D] connect $request_next
set clear [register u_registers.counter_clear]
set delayed [register u_readout.u_accept_queue.counter_clear_delayed]
set request_q [pin_net $request Q]
set clear_q [pin_net $clear Q]
set delayed_q [pin_net $delayed Q]
[$clear findITerm D] connect [cell sg13g2_and2_1 clear_next X [list A $core_sync_reset \
  B [cell sg13g2_nor2b_1 clear_edge Y [list A $clear_q B_N $request_q]]]]
[$delayed findITerm D] connect [cell sg13g2_and2_1 delayed_next X [list A $core_sync_reset B $clear_q]]

# counters of the run
# Bits above 0 load 0 on the clear. Bit 0 loads the increment alone, which is
# the old next value with the old bit 0 taken out.
proc clear_counter {register width clear_net} {
  set name [lindex [split $register .] end]
  set bit0 [q $register\[0\]]
  set taken [cell sg13g2_and3_1 ${name}_0_taken X [list A $clear_net B $::core_sync_reset C $bit0]]
  patch_d $register\[0\] sg13g2_xor2_1 ${name}_0 [list A D B $taken]
  for {set bit 1} {$bit < $width} {incr bit} {
    patch_d $register\[$bit\] sg13g2_nor2b_1 ${name}_$bit [list A $clear_net B_N D]
  }
}
set queue u_readout.u_accept_queue
clear_counter $queue.event_count 24 $clear_q
clear_counter $queue.dropped_accepts 32 $delayed_q
clear_counter u_trigger.u_bc_timing.dropped_bcs 16 $clear_q

# event number of a store in the clear's cycle
set store [pin_net [flop $queue.store_q] D]
set keep_number [cell sg13g2_nand2_1 keep_number Y [list A $clear_q B $store]]
for {set bit 0} {$bit < 24} {incr bit} {
  patch_d $queue.record_event\[$bit\] sg13g2_and2_1 record_event_$bit [list A D B $keep_number]
}

# drops since the last store, seen as 0 in the clear's cycle by every reader
# but the scan chain
for {set bit 0} {$bit < 8} {incr bit} {
  set old [q $queue.drops_since_store\[$bit\]]
  set loads {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    lappend loads $iterm
  }
  set masked [cell sg13g2_nor2b_1 drops_$bit Y [list A $clear_q B_N $old]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $masked
  }
  lappend touched_nets $old
}

# clock leaves
# A new register hangs on a leaf of its own clock's tree with no clock gate
# on the way from the root and room under the fanout limit of 8, the nearest
# to the register's loads.
proc clock_path {net} {
  set path {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $path
    }
    lappend path $driver
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" || \
          [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return $path
    }
    set net $input
  }
}

proc gated {path} {
  foreach inst $path {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# clock arrival at the driver of a leaf net, at the slow corner
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  utl::error FLW 995 "leaf [$net getName] has no driver"
}

# The leaves of the registers are full, as the tree builder clusters eight
# sinks a leaf, and those with room feed the SRAMs early. A new leaf buffer
# then joins the nearest parent net of a neighbour's leaf that has room, so
# that it comes out at the arrival of its siblings.
set new_leaves 0
proc new_leaf {inst clock location neighbours} {
  set best ""
  set best_distance 0
  foreach register $neighbours {
    set leaf [pin_net [flop $register] CLK]
    set path [clock_path $leaf]
    if {[llength $path] < 2 || [gated $path]} {
      continue
    }
    set leaf_buffer [lindex $path 0]
    set parent [[$leaf_buffer findITerm A] getNet]
    if {[sinks $parent] >= 8} {
      continue
    }
    set box [$leaf_buffer getBBox]
    set distance [expr {abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 986 "no ungated leaf or parent with room for [$inst getName]"
  }
  incr ::new_leaves
  set buffer [odb::dbInst_create $::block [$best getMaster] eco_clear_clkbuf_leaf_$::new_leaves]
  set net [odb::dbNet_create $::block eco_clear_clknet_leaf_$::new_leaves]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  lappend ::new_nets $net
  lappend ::touched_nets [[$best findITerm A] getNet]
  note "[$inst getName]: new leaf buffer [$buffer getName] ([[$best getMaster] getName]) beside [$best getName] on its parent net"
  return $net
}

# Among the free leaves within 1000 um, the one whose arrival is nearest the
# mean arrival of the registers that the new one talks to is taken.
proc hang_on_leaf {inst clock location neighbours} {
  set target 0.0
  foreach register $neighbours {
    set target [expr {$target + [leaf_arrival [pin_net [flop $register] CLK]]}]
  }
  set target [expr {$target / [llength $neighbours]}]
  set best ""
  set best_error 0
  set best_distance 0
  foreach net [$::block getNets] {
    if {![string match "clknet_leaf_*_$clock" [$net getName]] || [sinks $net] >= 8} {
      continue
    }
    set path [clock_path $net]
    if {[gated $path] || [llength $path] == 0} {
      continue
    }
    set box [[lindex $path 0] getBBox]
    set distance [expr {abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])}]
    if {$distance > 1000000} {
      continue
    }
    set error [expr {abs([leaf_arrival $net] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_error > 0.1} {
    set best [new_leaf $inst $clock $location $neighbours]
    set best_error [expr {abs([leaf_arrival $best] - $target)}]
    set best_distance 0
  }
  [$inst findITerm CLK] connect $best
  set names {}
  foreach cell [clock_path $best] {
    lappend names "[$cell getName] ([[$cell getMaster] getName])"
  }
  note "[$inst getName]: leaf [$best getName], [expr {$best_distance / 1000.0}] um from its place, clock path [join $names { <- }]"
  note "[$inst getName]: leaf arrival [format %.3f [leaf_arrival $best]] ns against [format %.3f $target] ns, the mean of [llength $neighbours] registers it talks to"
  if {$best_error > 0.1} {
    utl::error FLW 996 "[$inst getName] is clocked [format %.3f $best_error] ns away from its neighbours"
  }
}

# scan
# A new register joins the chain of its clock beside the nearest register of
# that chain, between it and the register that follows it, so that the scan
# wires stay short.
set chains_in [open $::env(ECO_CHAINS_IN)]
set chain_header {}
set chain_order [dict create]
set chain_clock [dict create]
foreach line [split [string trimright [read $chains_in]] \n] {
  if {[string match #* $line]} {
    lappend chain_header $line
    continue
  }
  lassign $line chain position clock name
  dict lappend chain_order $chain $name
  dict set chain_clock $chain $clock
}
close $chains_in

# the chain file names registers as synthesis wrote them, the database with
# escaped brackets
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc stitch {inst clock location} {
  set best ""
  set best_distance 0
  dict for {chain names} $::chain_order {
    if {[dict get $::chain_clock $chain] ne $clock} {
      continue
    }
    set index 0
    foreach name $names {
      set box [[$::block findInst [escaped $name]] getBBox]
      set distance [expr {abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $index]
        set best_distance $distance
      }
      incr index
    }
  }
  lassign $best chain index
  set names [dict get $::chain_order $chain]
  set before [$::block findInst [escaped [lindex $names $index]]]
  set before_q [pin_net $before Q]

  # the scan input that follows, or the chain's scan output, and the pin on
  # the way there, through port and hold buffers, that the register drives
  if {$index + 1 < [llength $names]} {
    set after [$::block findInst [escaped [lindex $names [expr {$index + 1}]]]]
    set next_in [$after findITerm SCD]
    set net [$next_in getNet]
    set target [$after getName]
  } else {
    set next_in ""
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set target "scan_out\[$chain\]"
  }
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver eq $before} {
      break
    }
    if {![string match sg13g2_buf* [[$driver getMaster] getName]] && ![string match sg13g2_dly* [[$driver getMaster] getName]]} {
      utl::error FLW 987 "$target is reached from [$before getName] through [$driver getName], not a buffer"
    }
    set next_in [$driver findITerm A]
    set net [$next_in getNet]
  }
  if {$next_in eq "" || [$next_in getNet] ne $before_q} {
    utl::error FLW 988 "$target does not follow [$before getName] in chain $chain"
  }
  $next_in disconnect
  $next_in connect [pin_net $inst Q]
  [$inst findITerm SCD] connect $before_q
  [$inst findITerm SCE] connect [pin_net $before SCE]
  dict set ::chain_order $chain [linsert $names [expr {$index + 1}] [string map {\\ ""} [$inst getName]]]
  lappend ::touched_nets $before_q
  note "[$inst getName]: scan chain $chain, position [expr {$index + 1}] of [expr {[llength $names] + 1}], after [$before getName], [expr {$best_distance / 1000.0}] um away, before $target"
}

# placement of the new cells
# Each new cell goes to the centre of the placed cells it connects to, in
# rounds until every cell has a place, and each new register then to the
# centre of its loads and drivers.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [[$iterm getMTerm] getName] ni {SCD SCE CLK RESET_B}} {
      lappend nets $net
    }
  }
  return $nets
}
set unplaced $new_cells
while {[llength $unplaced] > 0} {
  set left {}
  foreach inst $unplaced {
    set location [pin_centre [signal_nets $inst]]
    if {$location eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    utl::error FLW 989 "[llength $left] new cells have no placed neighbour"
  }
  set unplaced $left
}
foreach inst $new_registers {
  $inst setLocation {*}[pin_centre [signal_nets $inst]]
}
foreach inst $new_cells {
  if {[string match *_tie [$inst getName]]} {
    $inst setLocation {*}[pin_centre [signal_nets $inst]]
  }
}

proc bits {register width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names $register\[$bit\]
  }
  return $names
}
set neighbours [dict create \
  $request [list $slave.aw_count\[0\] $slave.w_count\[0\] $slave.b_valid $slave.aw_head $slave.w_head] \
  $clear [concat [bits $queue.event_count 24] [bits u_trigger.u_bc_timing.dropped_bcs 16] [bits $queue.record_event 24]] \
  $delayed [bits $queue.dropped_accepts 32]]
foreach {inst clock} [list $request axi_clk $clear core_clk $delayed core_clk] {
  set box [$inst getBBox]
  set location [list [$box xMin] [$box yMin]]
  hang_on_leaf $inst $clock $location [dict get $neighbours $inst]
  stitch $inst $clock $location
}
global_connect

global_connect

# Released cells stay LOCKED from here to the end, so that legalisation,
# antenna repair and filling move only new cells.
set released_status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
proc legalise {} {
  detailed_placement
}

global_route -start_incremental
legalise
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/6_final_$corner.spef
}

# electrical repair and timing
# Released cells are marked dont_touch, so repair can only add buffers.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design
foreach corner {slow fast} {
  with_output_to_variable text {
    report_checks -corner $corner -path_delay min -slack_max 0.02 -group_path_count 40 -endpoint_path_count 1 -format end -digits 4
  }
  foreach line [split $text \n] {
    if {[regexp {^\S+.*-?[0-9.]+ \((MET|VIOLATED)\)} $line]} {
      note "hold below 0.02 ns at the $corner corner after the edits: [string trim $line]"
    }
  }
}
# A positive hold margin would pad every released end that meets hold
# narrowly, so hold is repaired only where an end fails, to no margin.
foreach {corner check slack} [worst_slacks] {
  note "after the edits, estimated: $check slack at the $corner corner $slack ns"
  if {$check eq "setup" && $slack < 0.04} {
    repair_timing -setup -setup_margin 0.04 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  }
  if {$check eq "hold" && $slack < 0.0} {
    repair_timing -hold -setup_margin 0.0 -hold_margin 0.0 -skip_buffer_removal
  }
}
legalise

# wires of every net whose pins changed
set rerouted [dict create]
foreach net [concat $touched_nets $new_nets] {
  dict set rerouted [$net getName] $net
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_counter_clear.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_counter_clear_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
set antenna_nets [check_antennas]
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_0_counter_clear_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/6_0_counter_clear_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# released cells unchanged
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $released_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $released_status [$inst getName]]
  }
}
set moved 0
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER* $name]} {
      utl::warn FLW 990 "released cell $name was removed"
      incr moved
    }
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    utl::warn FLW 990 "released cell $name was changed or moved: $state to [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 991 "$moved released cells changed"
}

# clock arrival of each new register against the registers it talks to
foreach inst $new_registers {
  set name [$inst getName]
  set arrival [get_property [get_pins "$name/CLK"] "arrival_max_rise"]
  note "[$inst getName]: clock arrival $arrival ns at the slow corner"
}

set added 0
set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    incr added
    set box [$inst getBBox]
    lappend placed "[$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
  }
}
note "cells added $added, nets rerouted [dict size $rerouted], router violations $violations, antenna nets $antenna_nets"
foreach {corner check slack} [worst_slacks] {
  note "after the eco, estimated: $check slack at the $corner corner $slack ns"
}

set stream [open $::env(REPORTS_DIR)/6_0_counter_clear.rpt w]
puts $stream [join $report \n]
puts $stream "\n# added cells: name master x y (um)"
puts $stream [join $placed \n]
close $stream

set stream [open $::env(ECO_CHAINS_OUT) w]
puts $stream [join $chain_header \n]
dict for {chain names} $chain_order {
  set position 0
  foreach name $names {
    puts $stream "$chain $position [dict get $chain_clock $chain] $name"
    incr position
  }
}
close $stream

if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 993 "$violations router violations and $antenna_nets antenna nets after the counter clear"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 992 "counter clear written"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# mean late latency at the registers of a clock, in ns
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

estimate_parasitics -placement
set core_latency [mean_latency core_clk]

# srams early on the core_clk tree
# Each SRAM clock pin gets a buffer beside it, fed through repeaters from the
# tree buffer whose output lets the pin see the clock about 0.6 ns before the
# registers' mean. That is most of the SRAM input hold at the slow corner, and
# the inputs have more setup slack than that. The tree's early levels lie
# far from the SRAMs, so the feed is estimated at 0.13 ns per 250 um repeater
# stage, measured after legalising, and chosen again with the error found.
set sram_lead 0.6
set sram_target [expr {$core_latency - $sram_lead}]
set tree_buffers {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
      }
      lappend tree_buffers $inst
      lappend next [[$inst getFirstOutput] getNet]
    }
  }
  set frontier $next
}

proc output_arrival {inst} {
  return [get_property [get_pins [$inst getName]/X] arrival_max_rise]
}

proc feed_stages {from to span} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / $span)}]
}

# A tree buffer that already drives eight pins is passed over, to keep the
# kit's fanout limit.
proc choose_source {candidates buffer span wanted} {
  set best ""
  set best_error 1e9
  foreach inst $candidates {
    if {[llength [[[$inst getFirstOutput] getNet] getITerms]] > 8} {
      continue
    }
    set estimate [expr {[output_arrival $inst] + 0.13 * [feed_stages $inst $buffer $span]}]
    set error [expr {abs($estimate - $wanted)}]
    if {$error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  return $best
}

proc build_feed {block master buffer source span name} {
  set input [$buffer findITerm A]
  $input disconnect
  lassign [$source getLocation] from_x from_y
  lassign [$buffer getLocation] to_x to_y
  set stages [feed_stages $source $buffer $span]
  set net [[$source getFirstOutput] getNet]
  set repeaters {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set repeater [odb::dbInst_create $block $master "${name}_$stage"]
    set output [odb::dbNet_create $block "${name}_${stage}_net"]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    $repeater setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] \
      [expr {round($from_y + $share * ($to_y - $from_y))}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set net $output
  }
  $input connect $net
  return $repeaters
}

proc clear_feed {repeaters} {
  foreach repeater $repeaters {
    set output [[$repeater getFirstOutput] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
}

set sram_buffer_master [$db findMaster sg13g2_buf_8]
set span [expr {250.0 * $dbu}]
set offset [expr {round(6.0 * $dbu)}]
set srams {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry clock_pin old_net
  set macro [$clock_pin getInst]
  set outline [$macro getBBox]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set name "sram_clock_buffer_$index"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  if {$pin_y > ([$outline yMin] + [$outline yMax]) / 2} {
    set y [expr {[$outline yMax] + $offset}]
  } else {
    set y [expr {[$outline yMin] - $offset - [$sram_buffer_master getHeight]}]
  }
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED

  set candidates {}
  foreach inst $tree_buffers {
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= 1500 * $dbu} {
      lappend candidates $inst
    }
  }
  set wanted [expr {$sram_target - 0.12}]
  set source [choose_source $candidates $buffer $span $wanted]
  set repeaters [build_feed $block $sram_buffer_master $buffer $source $span $name]
  lappend srams [list $macro $buffer $candidates $source $repeaters $wanted]
  incr index
}

for {set round 0} {$round < 3} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set corrected {}
  foreach entry $srams {
    lassign $entry macro buffer candidates source repeaters wanted
    set pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name == A_CLK"]
    set error [expr {[get_property $pin arrival_max_rise] - $sram_target}]
    if {abs($error) > 0.06} {
      set wanted [expr {$wanted - $error}]
      set source [choose_source $candidates $buffer $span $wanted]
      clear_feed $repeaters
      set repeaters [build_feed $block $sram_buffer_master $buffer $source $span [$buffer getName]]
    }
    lappend corrected [list $macro $buffer $candidates $source $repeaters $wanted]
  }
  set srams $corrected
}
detailed_placement
estimate_parasitics -placement

# axi_clk at the core_clk insertion delay
# The clocks are related and crossing paths are timed edge to edge, so the
# axi_clk tree is delayed at its root by a chain of buffers running south from
# the port until its mean latency meets that of core_clk.
set axi_port [$block findBTerm axi_clk]
set port_box [$axi_port getBBox]
set chain_net [[$axi_port getNet] getName]
set delay_cells 0
while {[mean_latency axi_clk] < $core_latency - 0.05 && $delay_cells < 40} {
  set location [list [expr {[$port_box xMin] / double($dbu)}] \
    [expr {[$port_box yMin] / double($dbu) - 10.0 - 3.78 * $delay_cells}]]
  set delay_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $chain_net \
    -location $location -buffer_name axi_clk_delay -net_name axi_clk_delay]
  set chain_net [get_full_name [get_nets -of_objects [get_pins -of_objects $delay_buffer -filter "direction == output"]]]
  detailed_placement
  estimate_parasitics -placement
  incr delay_cells
}
utl::info FLW 950 "core_clk mean latency [format %.3f $core_latency] ns, axi_clk [format %.3f [mean_latency axi_clk]] ns after $delay_cells delay buffers"

# timing repair behind the tree
# The flow drops SDC_FILE before this step, so the constraints are read again
# from their own variable with the tree marked as built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# rough placement for the chain order
# The pins are fixed by the floorplan, so the flow skips this placement and
# the chains would otherwise be ordered on unplaced cells.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  return [list inst [$output getInst]]
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set iterm [$object findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$object findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A flop whose data comes from a reset pin or a constant is the first stage of
# a reset synchronizer, and no chain may end there.
proc first_stage {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return 0
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [string match *reset_n $object]
    }
    set master [[$object getMaster] getName]
    if {[string match *tie* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set iterm [$object findITerm A]
  }
  return 0
}

# scan flops by clock
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port $inst]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- $clock {
    core_clk { lappend core_flops $entry }
    axi_clk { lappend axi_flops $entry }
    default { utl::error FLW 920 "[$inst getName] is clocked from '$clock'" }
  }
}

# 15 strips of equal count across the core, one for the axi clock
# Each strip runs north in its west half and back south in its east half, so
# both ends of a chain lie near the south edge where the scan pins are.
proc serpentine {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set up [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set core_chains 15
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list core_clk [serpentine [lrange $core_flops $first $last]]]
}
lappend chains [list axi_clk [serpentine $axi_flops]]

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# stitch
set buffer_master [$db findMaster sg13g2_buf_1]
set stream [open $::env(SCAN_CHAIN_FILE) w]
puts $stream "# chain position clock instance"
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  if {[first_stage [lindex $flops end]]} {
    set last [lindex $flops end]
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      set other [lindex $flops $index]
      if {![first_stage $other]} {
        lset flops $index $last
        lset flops end $other
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set position 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop]
    puts $stream "$chain $position $clock [string map {\\ {}} [$flop getName]]"
    incr position
  }

  # The port was tied low through a buffer until now.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0 && [$old_net getITermCount] == 1} {
    set old_driver [[$old_net getFirstOutput] getInst]
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 921 "scan chain $chain on $clock: [llength $flops] flops"
  incr chain
}
close $stream

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match *tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [[$output getNet] getITermCount] == 1 && [[$output getNet] getBTermCount] == 0} {
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# buffer trees of test and reset nets
# Placement buffers these as ordinary nets, in deep chains of small cells.
# Each is rebuilt as a tree of its own: loads in Morton order are taken eight
# at a time under a buffer at their centre, and the buffers of each level are
# grouped the same way up to a root buffer beside the driver.
proc morton {x y} {
  set key 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set key [expr {$key | ((($x >> $bit) & 1) << (2 * $bit)) | ((($y >> $bit) & 1) << (2 * $bit + 1))}]
  }
  return $key
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# loads behind the buffers of a net, with those buffers removed
proc strip_buffers {net pattern} {
  set loads {}
  set old_buffers {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry branch inverted
      foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp $pattern $master_name]} {
          lappend old_buffers $inst
          lappend next [list [[$inst getFirstOutput] getNet] \
            [expr {[string match *inv* $master_name] ? !$inverted : $inverted}]]
        } elseif {$inverted} {
          utl::error FLW 941 "[$inst getName] takes [$net getName] inverted"
        } else {
          lappend loads $iterm
        }
      }
    }
    set frontier $next
  }
  foreach inst $old_buffers {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return [list $loads [llength $old_buffers]]
}

proc build_tree {net loads prefix root_x root_y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set level 0
  set entries {}
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend entries [list [morton [expr {$x / $dbu}] [expr {$y / $dbu}]] $iterm $x $y]
  }
  while {[llength $entries] > 8} {
    set master [$db findMaster [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]]
    set parents {}
    set entries [lsort -integer -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first 8} {
      set group [lrange $entries $first [expr {$first + 7}]]
      set name "${prefix}_${level}_[expr {$first / 8}]"
      set branch [odb::dbNet_create $block "${name}_net"]
      set buffer [odb::dbInst_create $block $master $name]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry key iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend parents [list [morton [expr {$x / $dbu}] [expr {$y / $dbu}]] [$buffer findITerm A] $x $y]
    }
    set entries $parents
    incr level
  }

  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] ${prefix}_root]
  set root_net [odb::dbNet_create $block ${prefix}_root_net]
  foreach entry $entries {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $root_net
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  return $level
}

# scan enable, rooted at the south corridor
set scan_net [[$block findBTerm scan_enable] getNet]
lassign [strip_buffers $scan_net {^sg13g2_(buf|inv)_}] scan_loads removed
set port_box [[$block findBTerm scan_enable] getBBox]
set levels [build_tree $scan_net $scan_loads scan_enable_tree \
  [$port_box xMin] [expr {[$port_box yMax] + round(20 * $dbu)}]]
utl::info FLW 940 "scan_enable: $removed buffers replaced by a tree of $levels levels for [llength $scan_loads] loads"

# resets
# In shift mode core_reset_n and axi_reset_n pass the reset synchronizers to
# every register's clear, within one core_clk period of the port. Each port
# and each clear net gets its own tree, so that the bound holds with margin in
# both revisions whatever the placement.
set reset_nets {}
foreach port {core_reset_n axi_reset_n} {
  set reset_net [[$block findBTerm $port] getNet]
  lassign [strip_buffers $reset_net {^sg13g2_buf_}] reset_loads removed
  set port_box [[$block findBTerm $port] getBBox]
  set levels [build_tree $reset_net $reset_loads reset_tree_$port \
    [$port_box xMin] [expr {[$port_box yMin] - round(20 * $dbu)}]]
  utl::info FLW 942 "$port: $removed buffers replaced by a tree of $levels levels for [llength $reset_loads] loads"
  lappend reset_nets $reset_net
}

# The register clears are traced back through buffers to the nets that
# drive them, the outputs of the reset synchronizers' test_mode selection,
# whichever cells synthesis built it from. Tie cells and the ports are left.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set clear_sources [dict create]
foreach inst [$block getInsts] {
  set clear [$inst findITerm RESET_B]
  if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
    continue
  }
  set net [$clear getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver ne "" && ![regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
    dict set clear_sources [$driver getName] $net
  }
}
if {[dict size $clear_sources] != 2} {
  utl::error FLW 943 "register clears come from [dict size $clear_sources] nets, not 2"
}
set index 0
foreach driver_name [lsort [dict keys $clear_sources]] {
  set reset_net [dict get $clear_sources $driver_name]
  lassign [strip_buffers $reset_net {^sg13g2_buf_}] reset_loads removed
  lassign [[$block findInst $driver_name] getLocation] driver_x driver_y
  set levels [build_tree $reset_net $reset_loads reset_tree_$index $driver_x [expr {$driver_y + round(3.78 * $dbu)}]]
  utl::info FLW 942 "[$reset_net getName]: $removed buffers replaced by a tree of $levels levels for [llength $reset_loads] loads"
  lappend reset_nets $reset_net
  incr index
}

# The flow times the resets only from the synchronizers, where they have a
# cycle to spare, so repair would rebuild these trees for area. They are kept
# as built.
set_dont_touch [get_cells reset_tree_*]
set_dont_touch [get_nets reset_tree_*]
foreach reset_net $reset_nets {
  set_dont_touch [get_nets [$reset_net getName]]
}

# srams off the register tree
# The SRAM clock pins are taken off before the tree is built and hung on it
# afterwards at an earlier point, which both shortens the read path and eases
# hold at the SRAM inputs.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

detailed_placement

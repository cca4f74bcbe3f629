set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan enable tree
# Placement buffered scan_enable as an ordinary net, 18 levels deep and
# mostly in size-1 cells. It is rebuilt as a tree of its own: loads in
# Morton order are taken eight at a time under a buffer at their centre, and
# the buffers of each level are grouped the same way up to the port.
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

set scan_net [[$block findBTerm scan_enable] getNet]
set scan_loads {}
set old_buffers {}
set frontier [list [list $scan_net 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
        lappend old_buffers $inst
        lappend next [list [[$inst getFirstOutput] getNet] \
          [expr {[string match *inv* $master_name] ? !$inverted : $inverted}]]
      } elseif {$inverted} {
        utl::error FLW 941 "[$inst getName] takes scan_enable inverted"
      } else {
        lappend scan_loads $iterm
      }
    }
  }
  set frontier $next
}

foreach inst $old_buffers {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $scan_loads {
  $iterm connect $scan_net
}

set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set level 0
set loads {}
foreach iterm $scan_loads {
  lassign [pin_location $iterm] x y
  lappend loads [list [morton [expr {$x / $dbu}] [expr {$y / $dbu}]] $iterm $x $y]
}
while {[llength $loads] > 8} {
  set master [$db findMaster [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]]
  set parents {}
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name "scan_enable_tree_${level}_[expr {$first / 8}]"
    set net [odb::dbNet_create $block "${name}_net"]
    set buffer [odb::dbInst_create $block $master $name]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load key iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [morton [expr {$x / $dbu}] [expr {$y / $dbu}]] [$buffer findITerm A] $x $y]
  }
  set loads $parents
  incr level
}

# root buffer at the south corridor
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] scan_enable_tree_root]
set root_net [odb::dbNet_create $block scan_enable_tree_root_net]
foreach load $loads {
  set iterm [lindex $load 1]
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_net
[$root findITerm X] connect $root_net
set port_box [[$block findBTerm scan_enable] getBBox]
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + round(20 * $dbu)}]
$root setPlacementStatus PLACED
utl::info FLW 940 "scan_enable: [llength $old_buffers] buffers replaced by a tree of $level levels for [llength $scan_loads] loads"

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

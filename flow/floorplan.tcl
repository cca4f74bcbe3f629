set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# srams by master, derandomizer by instance name
set rings {}
set derandomizers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {[string match -nocase *derand* [$inst getName]]} {
    lappend derandomizers $inst
  } else {
    lappend rings $inst
  }
}
if {[llength $rings] != 10 || [llength $derandomizers] != 2} {
  utl::error FLW 901 "expected 10 ring and 2 derandomizer SRAMs, found [llength $rings] and [llength $derandomizers]"
}
proc sort_by_name {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set rings [sort_by_name $rings]
set derandomizers [sort_by_name $derandomizers]

# four rows of three
# The rows stand flush with the core's ends. The outer rows face their pins
# into a channel that reaches the middle band through the two gaps between the
# SRAMs: narrow passages at the ends overflowed in global routing.
set master [[lindex $rings 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel 98.28
set gap [expr {($core_ux - $core_lx - 3 * $sram_width) / 2.0}]
set columns [list \
  $core_lx \
  [snap [expr {$core_lx + $sram_width + $gap}] $core_lx $site_width] \
  [expr {$core_lx + floor(($core_ux - $core_lx - $sram_width) / $site_width) * $site_width}]]
set rows [dict create \
  south_outer [list $core_ly MX] \
  south_inner [list [expr {$core_ly + $sram_height + $channel}] MX] \
  north_inner [list [expr {$core_uy - 2 * $sram_height - $channel}] R0] \
  north_outer [list [expr {$core_uy - $sram_height}] R0]]

set slots {}
foreach row {south_outer north_outer} {
  foreach column {0 1 2} {
    lappend slots [list $row $column]
  }
}
foreach row {south_inner north_inner} {
  foreach column {0 1} {
    lappend slots [list $row $column]
  }
}
set placements {}
foreach inst $rings slot $slots {
  lappend placements [list $inst {*}$slot]
}
lappend placements [list [lindex $derandomizers 0] south_inner 2]
lappend placements [list [lindex $derandomizers 1] north_inner 2]

foreach placement $placements {
  lassign $placement inst row column
  lassign [dict get $rows $row] y orient
  set x [lindex $columns $column]
  if {$orient eq "MX"} {
    set y [snap $y $core_ly $row_height]
  } else {
    set y [expr {[snap [expr {$y + $sram_height}] $core_ly $row_height] - $sram_height}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "sram %-48s %-11s %s %9.2f %9.2f" [$inst getName] $row $orient $x $y]
}

# channels between the rows
# The channels keep their tracks for the outer rows' wires to the gaps, so
# global placement keeps out of them. The blockages are soft: the ties and
# hold buffers of the outer rows' pins are legalised there.
set south_channel_ly [expr {$core_ly + $sram_height}]
set north_channel_ly [expr {$core_uy - $sram_height - $channel}]
foreach channel_ly [list $south_channel_ly $north_channel_ly] {
  set blockage [odb::dbBlockage_create $block \
    [$core xMin] [expr {round($channel_ly * $dbu)}] \
    [$core xMax] [expr {round(($channel_ly + $channel) * $dbu)}]]
  $blockage setSoft
}

# routing-only gaps
# Every wire of the outer rows and every control pin reaches the middle band
# through the gaps between the SRAMs, on Metal2 and Metal4. Cells there would
# take those tracks for their own pins, so none are placed.
set band_height [expr {2 * $sram_height + $channel}]
set openings [list \
  [expr {[lindex $columns 0] + $sram_width}] [lindex $columns 1] \
  [expr {[lindex $columns 1] + $sram_width}] [lindex $columns 2]]
foreach {opening_lx opening_ux} $openings {
  foreach band_ly [list $core_ly [expr {$core_uy - $band_height}]] {
    odb::dbBlockage_create $block \
      [expr {round($opening_lx * $dbu)}] [expr {round($band_ly * $dbu)}] \
      [expr {round($opening_ux * $dbu)}] [expr {round(($band_ly + $band_height) * $dbu)}]
  }
}

# no wires round the ends of the rows
# Between the core and the die edge the rows leave only 10 um, which global
# routing filled past its capacity, so the vertical layers are closed there.
set tech [ord::get_db_tech]
foreach layer {Metal2 Metal4} {
  foreach {strip_lx strip_ux} [list [$die xMin] [$core xMin] [$core xMax] [$die xMax]] {
    foreach band_ly [list [$die yMin] [expr {round(($core_uy - $band_height) * $dbu)}]] {
      set band_uy [expr {$band_ly == [$die yMin] ? round(($core_ly + $band_height) * $dbu) : [$die yMax]}]
      odb::dbObstruction_create $block [$tech findLayer $layer] $strip_lx $band_ly $strip_ux $band_uy
    }
  }
}

# pin sides
# The tower and readout pins face the middle band between the inner rows, and
# the control and scan pins use the gap between the second and third SRAM of
# the north and south bands.
set middle_ly [expr {$core_ly + 2 * $sram_height + $channel + 20.0}]
set middle_uy [expr {$core_uy - 2 * $sram_height - $channel - 20.0}]
set corridor_lx [expr {[lindex $columns 1] + $sram_width + 10.0}]
set corridor_ux [expr {[lindex $columns 2] - 10.0}]
set sides [list \
  west Metal3 $middle_ly $middle_uy {tower_valid tower_first tower_data*} \
  east Metal3 $middle_ly $middle_uy {readout_data* readout_valid readout_last readout_ready jet_first jet_valid jet_data*} \
  north Metal2 $corridor_lx $corridor_ux {s_axi_aw* s_axi_w* s_axi_b* axi_clk axi_reset_n core_clk core_reset_n l1_accept bc_reset s_axi_ar* s_axi_r*} \
  south Metal2 $corridor_lx $corridor_ux {scan_enable test_mode scan_in* scan_out*}]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set assigned {}
set pin_order {}
foreach {side layer low high patterns} $sides {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port $ports {
      if {[string match $pattern $port] && $port ni $assigned} {
        lappend group $port
        lappend assigned $port
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    if {$side in {west east}} {
      set y [snap $along $die_ly 0.42]
      set x [expr {$side eq "west" ? $die_lx : $die_ux}]
      set size {0.8 0.2}
    } else {
      set x [snap $along $die_lx 0.48]
      set y [expr {$side eq "south" ? $die_ly : $die_uy}]
      set size {0.2 0.8}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    lappend pin_order [list $name $side $layer [format %.3f $x] [format %.3f $y]]
    incr index
  }
}
foreach port $ports {
  if {$port ni $assigned} {
    utl::error FLW 902 "port $port has no side"
  }
}

# pin order for integration
file mkdir [file dirname $::env(PIN_ORDER_FILE)]
set stream [open $::env(PIN_ORDER_FILE) w]
puts $stream "# port side layer x_um y_um"
foreach entry $pin_order {
  puts $stream [join $entry " "]
}
close $stream

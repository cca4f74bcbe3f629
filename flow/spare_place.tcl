source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc save {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  utl::info FLW 940 "saved $name.odb"
}

# fillers out
remove_fillers
save 6_0_1_unfilled

# released cells
# Every released cell is locked until the stage ends. Its status, master,
# place and orientation are kept in a file for the routing step, which
# restores the status and compares the rest.
set status_file [open $::env(RESULTS_DIR)/6_0_release.status w]
foreach inst [$block getInsts] {
  puts $status_file [list [$inst getName] [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
}
close $status_file

# free sites
# Each row's free runs are the sites that no placed cell covers, in site
# units from the row's origin.
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  lappend rows [list $y $x [$row getSpacing] [$row getSiteCount] [$row getOrient] [$site getHeight]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

set covered [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row $rows {
    lassign $row y x0 step count orient height
    if {$y < [$box yMax] && $y + $height > [$box yMin]} {
      dict lappend covered $y [list [$box xMin] [$box xMax]]
    }
  }
}

set free [dict create]
set row_index 0
foreach row $rows {
  lassign $row y x0 step count orient height
  set taken {}
  if {[dict exists $covered $y]} {
    set taken [lsort -integer -index 0 [dict get $covered $y]]
  }
  set runs {}
  set cursor 0
  foreach span $taken {
    lassign $span from to
    set first [expr {($from - $x0) / $step}]
    set last [expr {($to - $x0 + $step - 1) / $step}]
    if {$last <= 0 || $first >= $count} {
      continue
    }
    if {$first > $cursor} {
      lappend runs [list $cursor $first]
    }
    set cursor [expr {max($cursor, $last)}]
  }
  if {$cursor < $count} {
    lappend runs [list $cursor $count]
  }
  dict set free $row_index $runs
  incr row_index
}

# cluster grid
# The middle band between the inner SRAM rows and their halos takes 15 by 7
# clusters, and each channel between the rows of a band 3 a segment, one
# segment under each SRAM column.
set band_x0 [expr {round(10.08 * $dbu)}]
set band_x1 [expr {round(2805.12 * $dbu)}]
set band_y0 [expr {round(355.60 * $dbu)}]
set band_y1 [expr {round(1662.94 * $dbu)}]
set columns 15
set band_rows 7
set clusters {}
for {set row 0} {$row < $band_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$band_x0 + ($band_x1 - $band_x0) * $column / $columns}]
    set x1 [expr {$band_x0 + ($band_x1 - $band_x0) * ($column + 1) / $columns}]
    set y0 [expr {$band_y0 + ($band_y1 - $band_y0) * $row / $band_rows}]
    set y1 [expr {$band_y0 + ($band_y1 - $band_y0) * ($row + 1) / $band_rows}]
    lappend clusters [list [expr {$row + 1}] $column [list $x0 $y0 $x1 $y1] [list $band_x0 $band_y0 $band_x1 $band_y1]]
  }
}
set segment_width [expr {round(784.5 * $dbu)}]
set per_segment 3
foreach {row y0 y1} [list 0 140.14 216.80 [expr {$band_rows + 1}] 1801.74 1878.40] {
  set y0 [expr {round($y0 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set column 0
  foreach start {10.08 1015.20 2020.32} {
    set start [expr {round($start * $dbu)}]
    for {set k 0} {$k < $per_segment} {incr k} {
      set x0 [expr {$start + $segment_width * $k / $per_segment}]
      set x1 [expr {$start + $segment_width * ($k + 1) / $per_segment}]
      lappend clusters [list $row $column [list $x0 $y0 $x1 $y1] [list $band_x0 $y0 $band_x1 $y1]]
      incr column
    }
  }
}
utl::info FLW 941 "[llength $clusters] clusters"

# cluster contents, largest first, as kind, master and count
set mix {
  sdfrbpq sg13g2_sdfrbpq_1 2
  buf sg13g2_buf_8 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  tielo sg13g2_tielo 4
  tiehi sg13g2_tiehi 1
}

# released wires at the cells
# A Metal2 wire or Via1 of a released net over a new cell's pins makes the
# router rewire that net, so each site pays for the wires over it.
set wires [dict create]
exec python3 [file dirname [info script]]/spare_wires.py $::env(RESULTS_DIR)/6_0_release.def $::env(RESULTS_DIR)/6_0_release.wires
set stream [open $::env(RESULTS_DIR)/6_0_release.wires]
foreach line [split [string trimright [read $stream]] \n] {
  dict set wires [lindex $line 0] [lrange $line 1 end]
}
close $stream
set wire_cost [expr {round(1.5 * $dbu)}]
set window 21

proc wires_over {y from to} {
  if {![dict exists $::wires $y]} {
    return 0
  }
  set xs [dict get $::wires $y]
  return [expr {[lsearch -sorted -integer -bisect $xs $to] - [lsearch -sorted -integer -bisect $xs [expr {$from - 1}]]}]
}

# The cheapest free site near the centre within the box, in rows that lie
# wholly inside the box's y range, as a row index and a site. A site costs
# its distance from the centre and the released wires over it, and only
# sites within a window of the nearest one in each run are weighed.
proc nearest_site {centre_x centre_y box width} {
  lassign $box x0 y0 x1 y1
  set best ""
  set best_distance 0
  set index 0
  foreach row $::rows {
    lassign $row y origin step count orient height
    if {$y < $y0 || $y + $height > $y1} {
      incr index
      continue
    }
    set dy [expr {abs($y + $height / 2 - $centre_y)}]
    if {$best ne "" && $dy >= $best_distance} {
      incr index
      continue
    }
    set sites [expr {($width + $step - 1) / $step}]
    set low [expr {max(0, ($x0 - $origin + $step - 1) / $step)}]
    set high [expr {min($count, ($x1 - $origin) / $step)}]
    set want [expr {round(double($centre_x - $width / 2 - $origin) / $step)}]
    foreach run [dict get $::free $index] {
      lassign $run from to
      set from [expr {max($from, $low)}]
      set to [expr {min($to, $high)}]
      if {$to - $from < $sites} {
        continue
      }
      set nearest [expr {min(max($want, $from), $to - $sites)}]
      set first [expr {max($from, $nearest - $::window)}]
      set last [expr {min($to - $sites, $nearest + $::window)}]
      for {set site $first} {$site <= $last} {incr site} {
        set x [expr {$origin + $site * $step}]
        set distance [expr {$dy + abs($x + $width / 2 - $centre_x) + $::wire_cost * [wires_over $y $x [expr {$x + $width}]]}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $index $site $sites]
          set best_distance $distance
        }
      }
    }
    incr index
  }
  return $best
}

proc take {index site sites} {
  set runs {}
  foreach run [dict get $::free $index] {
    lassign $run from to
    if {$site >= $from && $site + $sites <= $to} {
      if {$site > $from} {
        lappend runs [list $from $site]
      }
      if {$site + $sites < $to} {
        lappend runs [list [expr {$site + $sites}] $to]
      }
    } else {
      lappend runs $run
    }
  }
  dict set ::free $index $runs
}

# tie plan
# Five tie cells a cluster keep every tie net within the fanout limit of 8.
# The high net holds the flip-flops out of reset and ties the NAND2 inputs,
# and the low nets take the rest, scan enable and clock included.
set tie_plan {
  high_0 tiehi_0 {sdfrbpq_0 RESET_B sdfrbpq_1 RESET_B nand2_0 A nand2_0 B nand2_1 A nand2_1 B}
  low_0 tielo_0 {sdfrbpq_0 D sdfrbpq_0 SCD sdfrbpq_0 SCE sdfrbpq_0 CLK sdfrbpq_1 D sdfrbpq_1 SCD sdfrbpq_1 SCE sdfrbpq_1 CLK}
  low_1 tielo_1 {inv_0 A inv_1 A nor2_0 A nor2_0 B nor2_1 A nor2_1 B and2_0 A and2_0 B}
  low_2 tielo_2 {or2_0 A or2_0 B xor2_0 A xor2_0 B mux2_0 A0 mux2_0 A1 mux2_0 S buf_0 A}
  low_3 tielo_3 {a21oi_0 A1 a21oi_0 A2 a21oi_0 B1 o21ai_0 A1 o21ai_0 A2 o21ai_0 B1}
}
# placement
# The global router follows every change from here on. A cell that finds no
# run in its own grid cell takes the nearest one in the band or channel of
# its cluster.
global_route -start_incremental

# Each tie cell goes to the free sites nearest the centre of its loads, which
# are placed by then, so that its net stays short.
set tie_loads [dict create]
foreach {net_name tie loads} $tie_plan {
  set cells {}
  foreach {cell pin} $loads {
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  dict set tie_loads $tie $cells
}
proc load_centre {prefix cells} {
  set x 0
  set y 0
  foreach cell $cells {
    set box [[$::block findInst ${prefix}_$cell] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

set spares {}
set outside 0
foreach cluster $clusters {
  lassign $cluster row column box area
  lassign $box x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    for {set n 0} {$n < $count} {incr n} {
      set name spare_${row}_${column}_${kind}_$n
      lassign [list $centre_x $centre_y] target_x target_y
      if {[dict exists $tie_loads ${kind}_$n]} {
        lassign [load_centre spare_${row}_${column} [dict get $tie_loads ${kind}_$n]] target_x target_y
      }
      set spot [nearest_site $target_x $target_y $box $width]
      if {$spot eq ""} {
        set spot [nearest_site $target_x $target_y $area $width]
        if {$spot eq ""} {
          utl::error FLW 942 "no free sites for $name"
        }
        incr outside
        utl::info FLW 943 "$name placed outside its grid cell"
      }
      lassign $spot index site sites
      take $index $site $sites
      lassign [lindex $rows $index] y origin step row_sites orient height
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation [expr {$origin + $site * $step}] $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
    }
  }
}
utl::info FLW 944 "[llength $spares] spare cells placed, $outside of them outside their grid cell"
save 6_0_2_spare_placed

# ties
set tie_nets 0
foreach cluster $clusters {
  lassign $cluster row column
  set prefix spare_${row}_${column}
  foreach {net_name tie loads} $tie_plan {
    set net [odb::dbNet_create $block ${prefix}_$net_name]
    $net setSigType SIGNAL
    set tie_inst [$block findInst ${prefix}_$tie]
    [$tie_inst getFirstOutput] connect $net
    foreach {cell pin} $loads {
      set iterm [[$block findInst ${prefix}_$cell] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        utl::error FLW 945 "${prefix}_$cell/$pin is missing or tied twice"
      }
      $iterm connect $net
    }
    incr tie_nets
  }
}

# every spare input tied
set open 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 946 "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 947 "$open spare inputs are not tied"
}

# Repair in a later stage must leave the spares alone.
foreach inst $spares {
  $inst setDoNotTouch 1
}
global_connect
utl::info FLW 948 "$tie_nets tie nets"
save 6_0_3_spare_tied

# global route of the new nets
# Incremental mode keeps the released nets' guides and routes only the nets
# that changed since it started, the tie nets.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare_cells.rpt
save 6_0_4_spare_global_route

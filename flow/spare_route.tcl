source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_4_spare_global_route.odb 6_0_release.sdc
set block [ord::get_db_block]

proc save {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  utl::info FLW 950 "saved $name.odb"
}

# released cells as they were
set released [dict create]
set status_file [open $::env(RESULTS_DIR)/6_0_release.status]
foreach line [split [string trimright [read $status_file]] \n] {
  dict set released [lindex $line 0] [lrange $line 1 end]
}
close $status_file

set spares {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    if {![string match spare_* [$inst getName]]} {
      utl::error FLW 951 "[$inst getName] is neither released nor a spare"
    }
    lappend spares $inst
  }
}

# detailed route
# Only the tie nets have no wires, so the router routes them and repairs
# what their pins disturb.
set drc_report $::env(REPORTS_DIR)/6_0_spare_cells_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args
save 6_0_5_spare_detail_route

# antennas
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
set antenna_nets [check_antennas]
save 6_0_6_spare_antennas

set violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}

# fillers back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# released cells unchanged
set moved 0
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    if {![string match FILLER* $name]} {
      lappend added $inst
    }
    continue
  }
  lassign [dict get $released $name] status master x y orient
  $inst setPlacementStatus $status
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    utl::warn FLW 952 "released cell $name was changed or moved"
    incr moved
  }
}
dict for {name state} $released {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
    utl::warn FLW 952 "released cell $name was removed"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 953 "$moved released cells changed"
}

# report
set stream [open $::env(REPORTS_DIR)/6_0_spare_cells.rpt w]
puts $stream "cells added [llength $added], spares [llength $spares], router violations $violations, antenna nets $antenna_nets, antenna rounds $rounds"
puts $stream "\n# added cells: name master x y (um) orientation"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $stream "[$inst getName] [[$inst getMaster] getName] [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]] [$inst getOrient]"
}
close $stream
utl::info FLW 954 "cells added [llength $added], router violations $violations, antenna nets $antenna_nets"

if {[llength $added] != [llength $spares]} {
  utl::error FLW 955 "[expr {[llength $added] - [llength $spares]}] cells were added beside the spares"
}
if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 956 "$violations router violations and $antenna_nets antenna nets after the spare cells"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 957 "spare cells written"

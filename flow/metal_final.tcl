foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_4_metal.def
set block [ord::get_db_block]

# cells as released
# Every cell, filler included, keeps its master, place, orientation and
# status, and none is added or removed.
set released [dict create]
set stream [open $::env(RESULTS_DIR)/6_0_metal.cells]
foreach line [split [string trimright [read $stream]] \n] {
  set words [regexp -all -inline {\S+} $line]
  dict set released [lindex $words 0] [lrange $words 1 end]
}
close $stream
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $released $name] || [dict get $released $name] ne $state} {
    utl::warn FLW 977 "cell $name differs from the released layout"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $released]} {
  utl::error FLW 978 "$changed cells differ and [llength [$block getInsts]] cells stand against [dict size $released] released"
}

set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  utl::error FLW 978 "$antenna_nets antenna nets in the changed layout"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 979 "metal change written, [dict size $released] cells as released"

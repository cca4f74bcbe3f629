foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The offscreen view writes nothing until it has been asked once and fitted
# after that, so a first image is thrown away.
save_image $::env(IMAGE_FILE)
gui::fit

# floorplan only: blocks, placed cells and the supply straps
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Shape Types/Pins" visible false

# SRAMs in yellow, spare cells in red
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst $name 1
  } elseif {[regexp {^spare_(\d+)_(\d+)_} $name -> row column]} {
    gui::highlight_inst $name 4
    set box [$inst getBBox]
    lappend xs($row,$column) [$box xMin] [$box xMax]
    lappend ys($row,$column) [$box yMin] [$box yMax]
  }
}

# The gui session ends with status 0 after exit 1, so a layout without
# spares raises an error instead.
if {[array size xs] == 0} {
  error "floorplan image: no spare_* cells"
}
puts "floorplan image: [array size xs] spare clusters"

# a ring on each cluster, which is hard to see among the placed cells
foreach cluster [array names xs] {
  set xs($cluster) [lsort -integer $xs($cluster)]
  set ys($cluster) [lsort -integer $ys($cluster)]
  set x [expr {([lindex $xs($cluster) 0] + [lindex $xs($cluster) end]) / 2.0 / $dbu}]
  set y [expr {([lindex $ys($cluster) 0] + [lindex $ys($cluster) end]) / 2.0 / $dbu}]
  gui::add_label $x $y "\u25ef" center red 24
}

set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -resolution 2.5 $::env(IMAGE_FILE)

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The offscreen view writes nothing until it has been asked once and fitted
# after that, so a first image is thrown away.
save_image $::env(IMAGE_FILE)
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# counter clear cells
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(IMAGE_CELLS) [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr added
  }
}
puts "highlighted $added cells"

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -resolution 2.5 $::env(IMAGE_FILE)

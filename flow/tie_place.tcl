set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ties of sram pins beside their pins
# The SRAM wrapper ties about 200 pins of each macro. Global placement leaves
# these ties in the middle band, and their wires then fill the gaps between
# the SRAMs, so each is moved to its pin and legalised there.
set offset [expr {round(12.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match *tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set pin [$load getBBox]
  set outline [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  if {([$pin yMin] + [$pin yMax]) / 2 > ([$outline yMin] + [$outline yMax]) / 2} {
    set y [expr {[$outline yMax] + $offset}]
  } else {
    set y [expr {[$outline yMin] - $offset - [[$inst getMaster] getHeight]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 930 "$moved sram ties moved to their pins"

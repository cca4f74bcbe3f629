source $::env(PLATFORM_DIR)/setRC.tcl

# corner parasitics
# Sign-off extracts once and scales the capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one, and its vias carry the technology's
# resistance, ten times the platform's estimate. The estimates are scaled the
# same way, so that repair before routing works to sign-off's figure.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] \n]
close $platform_rc

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $platform_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner -$kind -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      set_layer_rc -corner $corner -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
  }
}

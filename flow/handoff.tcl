# one view a session, so that no view takes another corner's delays
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  puts "liberty: $lib"
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# abstract
if {$::env(HANDOFF_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
  exit
}

# sign-off's parasitics of this corner, read before the constraints as
# sign-off reads them, so that the port budgets see the built tree
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# constraints with every variable and helper resolved
if {$::env(HANDOFF_VIEW) eq "sdc"} {
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
  exit
}

# input slews under the budgets' driver
if {$::env(HANDOFF_VIEW) eq "slews"} {
  set stream [open $::env(HANDOFF_OUT) w]
  foreach port [get_ports -filter "direction == input" *] {
    foreach side {min max} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        puts $stream "set_input_transition -$side -$edge $slew \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $stream
  exit
}

# timing model
# The constraints hold no driver, so that the chip's own driver is not timed
# twice, and each input takes the slew that the budgets' driver gives it
# here, because the view's checks do not vary with the input slew.
source $::env(HANDOFF_SLEWS)
write_timing_model -library_name jfr_slice_$::env(HANDOFF_CORNER) -cell_name jfr_slice $::env(HANDOFF_OUT)

# flat timing of the routed block, the reference for its Liberty view
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set extra {}
if {$::env(CHECK_SLEWS) ne ""} {
  source $::env(CHECK_SLEWS)
  set stream [open $::env(CHECK_SLEWS)]
  set extra [read $stream]
  close $stream
}

set work $::env(CHECK_WORK)
set name $::env(CHECK_NAME)
set top [current_design]
set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    lappend ports $port
  }
}

# An input that reaches no pin has no path, and the timer then reports its
# arrival as a negative slack.
proc port_slacks {ports file} {
  set stream [open $file w]
  foreach port $ports {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {![llength [$net getITerms]]} {
      set slacks {INF INF}
    }
    puts $stream [join [list [get_full_name $port] [get_property $port direction] {*}$slacks] \t]
  }
  close $stream
}

# The wrapper has no register to refer a port budget to, so each budget
# takes the clock arrival of its reference pin here as a number, late for
# -max and early for -min. Exceptions through inner pins are part of the
# view and are left out, and so is the derate where the view is nominal.
proc wrapper_constraints {sdc extra file derated} {
  set stream [open $sdc]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> kind delay before pin after]} {
      set side [expr {[string match "* -max *" " $before "] ? "max" : "min"}]
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
      lappend kept "set_${kind}_delay [format %.6f $delay] $before$after"
    } elseif {[regexp {^(current_design|set_timing_derate)\M} $line]} {
      if {$derated && [string match set_timing_derate* $line]} {
        lappend kept $line
      }
    } elseif {![regexp {get_pins|get_cells|get_nets} $line]} {
      lappend kept $line
    }
  }
  set stream [open $file w]
  puts $stream [join $kept \n]
  puts -nonewline $stream $extra
  close $stream
}

# with the constraints' derates, as sign-off times the block
port_slacks $ports $work/${name}_ocv_flat.tsv
wrapper_constraints $::env(CHECK_SDC) $extra $work/${name}_ocv.sdc 1
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# worst path of each port, for the comparison with sign-off's report
# An input's row holds the arrival at the port and at the register that
# ends the path, and that register's clock arrival; an output's holds the
# arrival at the port. Times in ns, derated. The search takes about two
# minutes, so it runs only where CHECK_PATHS is 1.
if {[info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS)} {
  set stream [open $work/${name}_ocv_paths.tsv w]
  foreach port $ports {
    set direction [get_property $port direction]
    foreach side {max min} {
      set row [list [get_full_name $port] $direction $side - - INF INF INF]
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side]
      }
      foreach end $ends {
        set start [lindex [get_property $end points] 0]
        set row [list [get_full_name $port] $direction $side [format %.6f [expr {[$end slack] * 1e9}]] \
          [get_full_name [$end pin]] [format %.6f [get_property $start arrival]] \
          [format %.6f [expr {[$end data_arrival_time] * 1e9}]] [format %.6f [expr {[$end target_clk_delay] * 1e9}]]]
      }
      puts $stream [join $row \t]
    }
  }
  close $stream

  # clock arrival at every register, for budgets that name another reference pin
  set stream [open $work/${name}_ocv_clocks.tsv w]
  foreach pin [all_registers -clock_pins] {
    puts $stream [join [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
  close $stream
}

# nominal, as the view is written
set_timing_derate -early 1.0
set_timing_derate -late 1.0
port_slacks $ports $work/${name}_nominal_flat.tsv
wrapper_constraints $::env(CHECK_SDC) $extra $work/${name}_nominal.sdc 0

# wrapper of the block as one instance
set buses {}
foreach port $ports {
  set port_name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.*)\[(\d+)\]$} $port_name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $port_name {}
    dict set directions $port_name $direction
  }
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $bus] $range$bus"
  lappend connections "    .$bus\($bus\)"
}
set stream [open $work/wrapper.v w]
puts $stream "module ${top}_wrapper (\n[join $declarations ",\n"]\n);\n"
puts $stream "  $top u_block (\n[join $connections ",\n"]\n  );\n\nendmodule"
close $stream
puts "flat: [llength $ports] ports written"

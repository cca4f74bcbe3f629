source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics of the routed layout
# The router's own extraction reads slack up to 0.06 ns better than sign-off,
# so the routed layout is repaired on the extraction that sign-off makes.
# Nets that the repair changes fall back to the placement estimate.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/5_route_$corner.spef
}

proc worst_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -format end -digits 4
      }
      set slack ""
      foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} {
          set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
        }
      }
      if {$slack eq ""} {
        utl::error FLW 973 "no $check slack at the $corner corner"
      }
      lappend figures $corner $check $slack
    }
  }
  return $figures
}

proc report_slacks {stage} {
  foreach {corner check slack} [worst_slacks] {
    utl::info FLW 970 "$stage: $check slack at the $corner corner $slack ns"
  }
}
report_slacks "before the eco"

# margins
# The rerouted nets are judged on estimates, so the repair keeps a little
# more setup than the rest of the layout needs. Hold repair also pads every
# end that meets hold narrowly, thousands of buffers on a routed layout, so it
# runs only where an end comes near a miss.
set setup_margin 0.04
set hold_margin 0.05
set hold_trigger 0.02
set repair_setup 0
set repair_hold 0
foreach {corner check slack} [worst_slacks] {
  if {$check eq "setup" && $slack < $setup_margin} {
    set repair_setup 1
  }
  if {$check eq "hold" && $slack < $hold_trigger} {
    set repair_hold 1
  }
}
set needed [expr {$repair_setup || $repair_hold}]

# cell state before the edits
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

if {$needed} {
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  if {[info exists ::env(ECO_TOOL_TCL)] && $::env(ECO_TOOL_TCL) ne ""} {
    source $::env(ECO_TOOL_TCL)
  }
  global_route -start_incremental
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  }
  if {$repair_hold} {
    repair_timing -hold -setup_margin 0.0 -hold_margin $hold_margin -skip_buffer_removal -verbose
  }

  # only new and resized cells move
  set changed {}
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  }
  foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set touched $net 1
      }
    }
  }
  dict for {name before_state} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net} [lindex $before_state 3] {
        dict set touched $net 1
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  utl::info FLW 971 "[llength $changed] new or resized cells, [dict size $touched] nets touched, $rewired wires removed"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  set antenna_nets [check_antennas]
  set violations 0
  if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    foreach line [split [read $drc] \n] {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $drc
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  report_slacks "after the eco, estimated"
  set summary [list "eco cells [llength $changed]" "router violations $violations" "antenna nets $antenna_nets"]
} else {
  utl::info FLW 972 "no end below the eco margins, the routed layout is kept"
  set summary [list "eco cells 0" "router violations 0" "antenna nets 0"]
}

set stream [open $::env(REPORTS_DIR)/5_5_eco.rpt w]
puts $stream [join $summary \n]
close $stream

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

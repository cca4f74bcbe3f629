foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_2_metal_scratch.def

# Every net but those of the change is a special net here, so the router
# neither rips it up nor reroutes it, and the change stays below Via4.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_metal_congestion.rpt -verbose

set drc_report $::env(REPORTS_DIR)/6_0_metal_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal4 -verbose 1
write_db $::env(RESULTS_DIR)/6_0_3_metal_routed.odb
write_def $::env(RESULTS_DIR)/6_0_3_metal_routed.def.tmp

# A violation counts when a net of the change is among its sources. One
# among held nets alone lies in their rectangles here, not in their wiring,
# which goes back unchanged, so it is only listed.
set changed [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    dict set changed [$net getName] 1
  }
}
set violations 0
set held_only {}
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set lines [split [read $stream] \n]
  close $stream
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![string match "violation type:*" $line]} {
      continue
    }
    set sources [lindex $lines [expr {$index + 1}]]
    set ours 0
    foreach word [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $word] && [dict exists $changed [string range $word 4 end]]} {
        set ours 1
      }
    }
    if {$ours} {
      incr violations
    } else {
      lappend held_only "$line [string trim $sources] [string trim [lindex $lines [expr {$index + 2}]]]"
    }
  }
}
set stream [open $::env(REPORTS_DIR)/6_0_metal_route_held.rpt w]
puts $stream [join $held_only \n]
close $stream
utl::info FLW 974 "[llength $held_only] violations among held nets alone, listed in 6_0_metal_route_held.rpt"
set antenna_nets [check_antennas]
if {$violations > 0 || $antenna_nets > 0} {
  utl::error FLW 975 "routing left $violations violations and $antenna_nets antenna nets"
}
file rename -force $::env(RESULTS_DIR)/6_0_3_metal_routed.def.tmp $::env(RESULTS_DIR)/6_0_3_metal_routed.def
utl::info FLW 976 "changed nets routed with no violation"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
write_def $::env(RESULTS_DIR)/3_place.def

# worst slack by unit
# Endpoints are grouped by the first two levels of their instance name, and
# the sorter's registers by stage.
proc endpoint_group {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_trigger\.u_sort)\.g_stage\[([0-9]+)\]} $name -> unit stage]} {
    return "$unit stage $stage"
  }
  set levels [split [lindex [split $name /] 0] .]
  if {[llength $levels] <= 2} {
    return [lindex $levels 0]
  }
  return [join [lrange $levels 0 1] .]
}

set groups [dict create]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)"] \
  -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] $sram_pins] {
  if {[string match */A_CLK [get_full_name $pin]]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set group [endpoint_group $pin]
  if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
    set count [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 2] : 0}]
    set failing [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 3] : 0}]
    dict set groups $group [list $slack $pin $count $failing]
  }
  lassign [dict get $groups $group] worst worst_pin count failing
  incr count
  if {$slack < 0} {
    incr failing
  }
  dict set groups $group [list $worst $worst_pin $count $failing]
}

set stream [open $::env(REPORTS_DIR)/3_place_units.rpt w]
puts $stream [format "%-40s %9s %9s %10s" unit endpoints failing "worst ns"]
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $group] worst worst_pin count failing
  puts $stream [format "%-40s %9d %9d %10.3f" $group $count $failing $worst]
}
close $stream

# worst path of each unit at the slow corner
set stream [open $::env(REPORTS_DIR)/3_place_paths.rpt w]
close $stream
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $group] worst worst_pin
  set stream [open $::env(REPORTS_DIR)/3_place_paths.rpt a]
  puts $stream "\n==== $group"
  close $stream
  report_checks -to $worst_pin -corner slow -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 >> $::env(REPORTS_DIR)/3_place_paths.rpt
}

# totals
set slack_report $::env(REPORTS_DIR)/3_place_slack.rpt
report_worst_slack -max > $slack_report
report_tns >> $slack_report
report_worst_slack -min >> $slack_report
report_checks -corner fast -path_delay min -format end -group_path_count 20 >> $slack_report
report_design_area >> $slack_report

# supply connections
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# congestion estimate
# The global routes stay in this session only, and 3_place.odb keeps none.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt \
  -verbose

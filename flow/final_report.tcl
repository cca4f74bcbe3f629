source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# parasitics as sign-off extracts them, one file a corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FINAL_SPEF_DIR)/6_final_$corner.spef
}
set block [ord::get_db_block]

# slack by corner
# Ends are counted from the endpoint report, one line for each end that fails.
set stream [open $::env(REPORTS_DIR)/6_slack.rpt w]
puts $stream [format "%-6s %-6s %10s %10s %8s" corner check "wns (ns)" "tns (ns)" failing]
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    with_output_to_variable text {
      report_checks -corner $corner -path_delay $delay -format end -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0 -digits 4
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
      if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    with_output_to_variable text {
      report_checks -corner $corner -path_delay $delay -format end -digits 4
    }
    foreach line [split $text \n] {
      if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
    }
    puts $stream [format "%-6s %-6s %10.3f %10.3f %8d" $corner $check $worst $total $failing]
  }
}
close $stream

# clock latency at the registers
# Each register counts with the mean of its early and late arrival. The
# SRAMs are listed apart.
proc register_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2}]
    }
  }
  return $latencies
}

set stream [open $::env(REPORTS_DIR)/6_clocks.rpt w]
puts $stream [format "%-9s %-6s %9s %9s %9s %9s %9s" clock corner registers "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
foreach clock {core_clk axi_clk} {
  foreach corner {slow fast} {
    set latencies [lsort -real [register_latencies $clock $corner]]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $stream [format "%-9s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $latencies] \
      [lindex $latencies 0] $mean [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
  }
}

puts $stream "\nSRAM clock pins, late arrival (ns)"
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] -filter "name == A_CLK"] {
  set arrivals {}
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    regexp {r [0-9.]+:([0-9.]+)} $text -> late
    lappend arrivals $late
  }
  puts $stream [format "%-60s slow %6.3f fast %6.3f" [get_full_name $pin] {*}$arrivals]
}

# cells by origin
set groups {
  clkbuf "core_clk and axi_clk trees"
  sram_clock "SRAM clock buffers and feeds"
  axi_clk_delay "axi_clk delay chain"
  scan_enable_tree "scan_enable tree"
  hold "hold buffers"
  ANTENNA "antenna diodes"
}
set counts [dict create]
foreach inst [$block getInsts] {
  foreach {prefix label} $groups {
    if {[string match ${prefix}* [$inst getName]]} {
      dict incr counts $prefix
    }
  }
}
puts $stream "\ncells by origin"
foreach {prefix label} $groups {
  puts $stream [format "%-32s %7d" $label [expr {[dict exists $counts $prefix] ? [dict get $counts $prefix] : 0}]]
}
close $stream

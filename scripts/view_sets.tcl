# usage: VIEWS_LIBS=LIBS VIEWS_ODB=ODB VIEWS_SPEF=SPEF VIEWS_SDC=SDC VIEWS_OUT=DIR \
#          SIGNOFF_CORNER=CORNER SIGNOFF_ROLE=ROLE SIGNOFF_MODE=MODE openroad -no_init -exit scripts/view_sets.tcl
#   One corner and one mode of a signed-off layout, timed as sign-off times it on the Liberty list given.
#   Writes summary.tsv, endpoints.tsv and the paths and arcs of the 100 worst setup and hold endpoints.
set out_dir $::env(VIEWS_OUT)
file mkdir $out_dir
set count 100

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(VIEWS_SPEF)

# the port budgets of the constraints read the routed clock tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the budgets asked for arrivals, which froze each net's reduced model before set_load
read_parasitics $::env(VIEWS_SPEF)

proc ns {value} {
  format %.6f $value
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return INF
  }
  ns $value
}

proc name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  sta::get_full_name $object
}

# summary
set stream [open [file join $out_dir summary.tsv] w]
puts $stream "check\twns_ns\ttns_ns"
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts $stream "$check\t[ns $wns]\t[ns $tns]"
  puts "views: $check wns [ns $wns] tns [ns $tns]"
}
foreach lib $::env(VIEWS_LIBS) {
  puts $stream "liberty\t$lib\t-"
}
close $stream

# every endpoint's slack, for matching endpoints across the two sets
set stream [open [file join $out_dir endpoints.tsv] w]
puts $stream "endpoint\tsetup_ns\thold_ns"
set endpoints 0
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {abs($setup) > 1e20 && abs($hold) > 1e20} {
    continue
  }
  puts $stream "[name $pin]\t[slack_text $setup]\t[slack_text $hold]"
  incr endpoints
}
close $stream
puts "views: $endpoints timed endpoints"

# worst endpoints, their paths and cell arcs
proc arc {stream endpoint part from_pin from_arrival pin arrival edge} {
  if {[$pin is_top_level_port] || [$from_pin is_top_level_port] || [$pin instance] ne [$from_pin instance]} {
    return
  }
  set instance [$pin instance]
  puts $stream [join [list $endpoint $part [name $instance] [get_name [$instance liberty_cell]] \
    [$from_pin port_name] [$pin port_name] $edge [ns [expr {$arrival - $from_arrival}]]] \t]
}

# A path end gives no arrivals along its clock part, so each clock pin's arrival is taken as its worst one
# on the rising edge. This holds while the trees have buffers and clock gates only, as both layouts do.
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    error "no $side arrival at clock pin [name $pin]"
  }
  expr {[$path arrival] * 1e9}
}

proc clock_arcs {stream endpoint part pins side} {
  set previous ""
  foreach pin $pins {
    set arrival [clock_arrival $pin $side]
    if {$previous ne ""} {
      arc $stream $endpoint $part {*}$previous $pin $arrival ^
    }
    set previous [list $pin $arrival]
  }
}

foreach {check side other} {setup max min hold min max} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]]

  set paths [open [file join $out_dir ${check}_paths.tsv] w]
  set arcs [open [file join $out_dir ${check}_arcs.tsv] w]
  puts $paths "endpoint\tstartpoint\tslack_ns\tarrival_ns\trequired_ns\tcapture_latency_ns"
  puts $arcs "endpoint\tpart\tinstance\tcell\tfrom\tto\tedge\tdelay_ns"
  set seen {}
  foreach entry $ranked {
    set end [lindex $entry 1]
    set endpoint [name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    if {[dict size $seen] > $count} {
      break
    }
    puts $paths [join [list $endpoint [name [get_property $end startpoint]] [ns [get_property $end slack]] \
      [ns [expr {[$end data_arrival_time] * 1e9}]] [ns [expr {[$end data_required_time] * 1e9}]] \
      [ns [expr {[$end target_clk_delay] * 1e9}]]] \t]

    # launch clock, from the clock port to the launching register's clock pin
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set chain [lreverse [[$end path] pins]]
    set launch [lrange $chain 0 [expr {[lsearch -exact $chain $first] - 1}]]
    clock_arcs $arcs $endpoint launch $launch $side
    set previous ""
    if {[llength $launch]} {
      set previous [list [lindex $launch end] [clock_arrival [lindex $launch end] $side]]
    }

    # data path
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        arc $arcs $endpoint data {*}$previous $pin $arrival [$point edge]
      }
      set previous [list $pin $arrival]
    }

    # capture clock
    set capture [$end target_clk_path]
    if {$capture ne "NULL"} {
      clock_arcs $arcs $endpoint capture [lreverse [$capture pins]] $other
    }
  }
  close $paths
  close $arcs
  puts "views: $check [expr {min([dict size $seen], $count)}] worst endpoints written"
}

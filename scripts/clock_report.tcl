# usage: CLOCK_CORNER=NAME CLOCK_LIBS=LIBS CLOCK_LEFS=LEFS CLOCK_DEF=DEF CLOCK_SPEF=SPEF CLOCK_SDC=SDC CLOCK_WORK=DIR \
#          [CLOCK_PORT_SKEW_NS=BOUND] openroad -no_init -exit scripts/clock_report.tcl
#   One corner a session; make clock-report runs the slow and the fast one. CLOCK_PORT_SKEW_NS can only
#   tighten the bound, so make clock-report CLOCK_PORT_SKEW_NS=0.05 shows it failing.
set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# The flow writes its constraints with the slow library named in
# set_driving_cell, so a copy without that name is read at every corner.
set stream [open $::env(CLOCK_SDC)]
set constraints [regsub -all -- {-library \S+ } [read $stream] {}]
close $stream
set sdc_copy [file join $::env(CLOCK_WORK) $corner.sdc]
set stream [open $sdc_copy w]
puts $stream $constraints
close $stream
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# registers of each clock
# Macros and clock gates are no sinks of the tree. Each register counts with
# the mean of its early and late arrival, as in sign-off.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set skipped [concat [lsort -unique $macro_masters] sg13g2_slgcp_1]
set latency [dict create]
foreach clock {core_clk axi_clk} {
  set unread 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in $skipped} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      incr unread
      continue
    }
    dict set latency $clock $name $time
  }
  if {$unread > 0} {
    fail "$clock: no arrival read at $unread register clock pins"
  }
  if {![dict exists $latency $clock]} {
    fail "$clock: no register found"
  }
}
if {$failures > 0} {
  exit 1
}

# registers on port paths
set inputs [get_ports -filter "direction == input" {tower_* l1_accept bc_reset readout_ready s_axi_*}]
set outputs [get_ports -filter "direction == output" {jet_* readout_* s_axi_*}]
set at_ports [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# insertion delay and skew
# A port register may lie from its clock's mean by a share of the period or a
# floor, whichever is larger: 3% or 500 ps in a block with macros, else 2% or
# 300 ps.
set share [expr {[llength $macro_masters] > 0 ? 0.03 : 0.02}]
set least [expr {[llength $macro_masters] > 0 ? 0.5 : 0.3}]
puts "corner $corner, times in ns"
puts [format "%-9s %9s %9s %9s %9s %9s %9s %9s %9s" clock registers "min" "mean" "max" "spread" \
  "at ports" "port skew" "bound"]
foreach clock {core_clk axi_clk} {
  set times [lsort -real [dict values [dict get $latency $clock]]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set worst 0.0
  set worst_name ""
  set count 0
  dict for {name time} [dict get $latency $clock] {
    if {[dict exists $at_ports $name]} {
      incr count
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_name $name
      }
    }
  }
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max($share * $period, $least)}]
  if {[info exists ::env(CLOCK_PORT_SKEW_NS)] && $::env(CLOCK_PORT_SKEW_NS) ne ""} {
    set bound [expr {min($bound, $::env(CLOCK_PORT_SKEW_NS))}]
  }
  puts [format "%-9s %9d %9.3f %9.3f %9.3f %9.3f %9d %9.3f %9.3f" $clock [llength $times] [lindex $times 0] $mean \
    [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] $count $worst $bound]
  if {$count == 0} {
    fail "$clock: no register on a port path"
  } elseif {$worst > $bound} {
    fail [format "%s: port register %s is %.3f ns from the mean, over %.3f" $clock [string map {\\ {}} $worst_name] $worst $bound]
  }
}

# sram clock pins
# The plan feeds them from an earlier level of the core_clk tree.
set mean [dict get $means core_clk]
set srams 0
puts [format "\n%-60s %9s %9s" "SRAM clock pin" arrival early]
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name == A_CLK"] {
    set name [string map {\\ {}} [get_full_name $pin]]
    set time [arrival $pin]
    if {$time eq ""} {
      fail "$name: no arrival read"
      continue
    }
    incr srams
    puts [format "%-60s %9.3f %9.3f" $name $time [expr {$mean - $time}]]
    if {$time >= $mean} {
      fail "$name is not early"
    }
  }
}
if {$srams == 0 || $srams != [llength $macro_masters]} {
  fail "$srams SRAM clock pins read, [llength $macro_masters] macros"
}

if {$failures > 0} {
  puts "clock report: $failures failed"
  exit 1
}
puts "clock report: passed"

set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# registers as written, so that checks against the rtl pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design and constraints
read_rtl -top $::env(DESIGN_TOP) -ignore_assertions {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a gate whose enable is constant is still a gate
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt

set total 0
set buffers 0
set ties 0
foreach cell [get_cells *] {
  incr total
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr ties
  }
}
set counts [open $out/counts.txt w]
puts $counts "cells $total"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "logic_cells [expr {$total - $buffers - $ties}]"
close $counts

write_netlist $out/$::env(DESIGN_TOP).v

# the block's Liberty view inside a wrapper, under the flat run's budgets
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set work $::env(CHECK_WORK)
read_verilog $work/wrapper.v
link_design $::env(CHECK_TOP)_wrapper

set sdc $work/$::env(CHECK_TIMING).sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp -line -nocase {^.*(warning|error)} $messages]} {
  puts "model: $sdc did not read cleanly $error"
  exit 1
}

set stream [open $work/$::env(CHECK_TIMING)_view.tsv w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  puts $stream [join [list [get_full_name $port] $direction [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $stream
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

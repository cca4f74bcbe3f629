# a hand-off constraint file, read alone on the hand-off netlist
foreach lib $::env(CHECK_LIBS) {
  puts "liberty: $lib"
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# The file must stand alone, because the chip owner has none of this
# machine's scripts: no line may load another file.
set sdc $::env(CHECK_SDC)
set faults 0
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*(source|read_sdc|include|load|package)\M} $line]} {
    puts "sdc check: $sdc:$number loads another file: $line"
    incr faults
  }
}
close $stream

# every warning while reading counts, an unmatched name among them
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
incr faults [regexp -all -line -nocase {^.*(warning|error)} $messages]
if {$failed} {
  puts "sdc check: $error"
  incr faults
}

foreach clock $::env(CHECK_CLOCKS) {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    puts "sdc check: no clock $clock"
    incr faults
  }
}

if {$faults} {
  puts "sdc check: FAIL, $faults faults in $sdc"
  exit 1
}
puts "sdc check: passed, $sdc read with no warning"

# usage: tclsh tools/drop_ports.tcl NETLIST COPY TOP PORT...
# Writes a copy of a gate netlist in which the named ports of the top module
# are plain wires, for an equivalence check against a reference without them.
lassign $argv source copy top
set ports [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

set start [string first "module $top" $text]
if {$start < 0} {
  set start [string first "module \\$top " $text]
}
if {$start < 0} {
  puts stderr "drop_ports: no module $top in $source"
  exit 1
}
set open [string first "(" $text $start]
set close [string first ");" $text $open]
set finish [string first "endmodule" $text $close]

set names {}
foreach name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set header "([join $names {, }]);"

set body [string range $text [expr {$close + 2}] $finish]
foreach port $ports {
  set pattern "(\[\\n;\]\\s*)(?:input|output|inout)(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
  if {![regsub $pattern $body "\\1wire\\2$port;" body]} {
    puts stderr "drop_ports: no port $port in module $top"
    exit 1
  }
}

set channel [open $copy w]
puts -nonewline $channel [string range $text 0 $open]
puts -nonewline $channel [string range $header 1 end]
puts -nonewline $channel $body
puts -nonewline $channel [string range $text [expr {$finish + 1}] end]
close $channel

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set block [ord::get_db_block]

proc save {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  utl::info FLW 960 "saved $name.odb"
}

# plan
# Names are taken word by word as the layout writes them, backslashes and all.
set gates {}
set moves {}
set stream [open $::env(METAL_PLAN)]
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    increment - clear {}
    gate {
      lappend gates [lrange $words 1 end]
    }
    move {
      if {[llength $words] != 4} {
        utl::error FLW 961 "plan line does not parse: $line"
      }
      lappend moves [lrange $words 1 end]
    }
    default {
      utl::error FLW 961 "plan line does not parse: $line"
    }
  }
}
close $stream
if {[llength $gates] == 0 || [llength $moves] == 0} {
  utl::error FLW 962 "the plan has no gates or no moves"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 964 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# A new net is named metal_*, and every other net of the plan must exist.
proc plan_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match metal_* $name]} {
    utl::error FLW 965 "no net $name in the released layout"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::new_nets $name
  return $net
}

# layout as released
set released [dict create]
set stream [open $::env(RESULTS_DIR)/6_0_metal.cells w]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  puts $stream "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]"
}
close $stream
set net_count [llength [$block getNets]]

# spare gates
# Each planned spare is a free one: every input on a tie net of its own
# cluster and its output open. Only the planned inputs leave their ties.
set new_nets {}
set touched {}
set lost [dict create]
foreach gate $gates {
  set pins [lassign $gate name output_pin output_net]
  set inst [find_inst $name]
  if {![regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> row column kind]} {
    utl::error FLW 966 "$name is not a spare cell"
  }
  if {![string match "sg13g2_${kind}_*" [[$inst getMaster] getName]]} {
    utl::error FLW 966 "$name is a [[$inst getMaster] getName], not a $kind"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        utl::error FLW 967 "$name is not free: its output drives [$net getName]"
      }
    } elseif {$net eq "NULL" || ![string match "spare_${row}_${column}_*" [$net getName]]} {
      utl::error FLW 967 "$name is not free: [[$iterm getMTerm] getName] is off its cluster's ties"
    }
  }
  # spares are held with dont_touch, which is put back once they are wired
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [find_iterm $inst $pin]
    set old [[$iterm getNet] getName]
    lappend touched $old
    dict lappend lost $old [list $name $pin]
    $iterm disconnect
    set net [plan_net $net_name]
    $iterm connect $net
    lappend touched $net_name
  }
  set iterm [find_iterm $inst $output_pin]
  if {![$iterm isOutputSignal]} {
    utl::error FLW 968 "$name/$output_pin is not an output"
  }
  $iterm connect [plan_net $output_net]
  lappend touched $output_net
  $inst setDoNotTouch $held
}

# loads to the new nets
foreach move $moves {
  lassign $move name pin net_name
  set iterm [find_iterm [find_inst $name] $pin]
  if {[$iterm isOutputSignal]} {
    utl::error FLW 969 "$name/$pin is an output, and only loads move"
  }
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    utl::error FLW 969 "$name/$pin is not connected"
  }
  lappend touched [$old getName]
  dict lappend lost [$old getName] [list $name $pin]
  $iterm disconnect
  $iterm connect [plan_net $net_name]
}

# checks
# Every touched net has one driver and at most eight loads, and no cell or
# filler changed.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1 || $loads == 0 || $loads > 8} {
    utl::error FLW 970 "$name has $drivers drivers and $loads loads"
  }
}
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name] || [dict get $released $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    utl::error FLW 971 "$name changed"
  }
  incr cells
}
if {$cells != [dict size $released]} {
  utl::error FLW 971 "[expr {[dict size $released] - $cells}] cells removed"
}
if {[llength [$block getNets]] != $net_count + [llength $new_nets]} {
  utl::error FLW 972 "net count [llength [$block getNets]], not $net_count + [llength $new_nets]"
}

# A new net is routed whole, and every net that gains or loses a pin is
# routed again below Via4.
set stream [open $::env(RESULTS_DIR)/6_0_metal.nets w]
foreach name $touched {
  set kind [expr {$name in $new_nets ? "new" : "rebuilt"}]
  set taken {}
  if {[dict exists $lost $name]} {
    set taken [dict get $lost $name]
  }
  puts $stream [list $name $kind $taken]
}
close $stream
utl::info FLW 973 "[llength $gates] spares connected, [llength $moves] loads moved, [llength $new_nets] new nets, [llength $touched] nets touched"
save 6_0_1_metal_netlist

# stage
# A placed layout holds only the netlist and the placement's own cells. A
# final layout also holds the trees, antenna diodes, the cells of the
# counter clear and the spare cells, and its whole utilisation is bounded.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
if {$stage ni {place final}} {
  puts "FAIL CHECK_STAGE is '$stage', not place or final"
  puts "layout check: 1 failed"
  exit 1
}
set final [expr {$stage eq "final"}]

# bounds
# Each revision has its own planned utilisation, so an unset bound stops the
# check rather than letting it pass.
set bounds {CHECK_PLANNED_UTILISATION CHECK_UTILISATION_TOLERANCE CHECK_MAX_ADDED_UTILISATION CHECK_ASPECT CHECK_ASPECT_TOLERANCE}
if {$final} {
  lappend bounds CHECK_MAX_UTILISATION
}
foreach name $bounds {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "FAIL $name is not a number"
    puts "layout check: 1 failed"
    exit 1
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# utilisation
# The outline was sized on the synthesized cells with scan flops and the
# SRAMs, so the check sums the same cells from the placed netlist. Tie cells,
# port buffers and repair buffers come from the flow and are held apart, by
# master or by the names the flow gives them. A remapped gate replaces one of
# the netlist's and is counted with it.
set areas [dict create netlist 0.0 sram 0.0 tie 0.0 port 0.0 repair 0.0 tree 0.0 antenna 0.0 clear 0.0 spare 0.0]
set counts [dict create clear 0 spare 0]
set srams {}
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set group sram
    lappend srams $inst
  } elseif {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
    continue
  } elseif {$final && [string match eco_clear_* $name]} {
    set group clear
  } elseif {$final && [string match spare_* $name]} {
    set group spare
  } elseif {[string match sg13g2_tie* $cell]} {
    set group tie
  } elseif {[regexp {^_[0-9]+_$|[.$\\/]|^remap[0-9]+$} $name]} {
    set group netlist
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set group port
  } elseif {[regexp {^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|hold)[0-9]+$} $name]} {
    set group repair
  } elseif {$final && [regexp {^(clkbuf_|sram_clock_buffer_|axi_clk_delay|reset_tree_|scan_enable_tree_)} $name]} {
    set group tree
  } elseif {$final && [string match sg13g2_antenna* $cell]} {
    set group antenna
  } else {
    incr unknown
    if {$unknown <= 5} {
      puts "  $name ($cell) is neither from the netlist nor a known insertion"
    }
    continue
  }
  dict set areas $group [expr {[dict get $areas $group] + $area}]
  dict incr counts $group
}
if {$unknown > 0} {
  fail "$unknown cells of unknown origin"
}

# spare items
# They run where spares are found or where a cluster count is asked for, so
# a layout that should have spares and has none fails.
proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}
set metal [given CHECK_SPARE_USED]
set spares [expr {[dict get $counts spare] > 0 || [given CHECK_SPARE_CLUSTERS] || $metal}]
if {$spares} {
  foreach name {CHECK_SPARE_CLUSTERS CHECK_SPARE_REACH} {
    if {![given $name] || ![string is double -strict $::env($name)]} {
      fail "$name is not a number, so the spare cells are unchecked"
      set spares 0
    }
  }
}

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set netlist_share [expr {100.0 * ([dict get $areas netlist] + [dict get $areas sram]) / $core_area}]
set added [expr {[dict get $areas tie] + [dict get $areas port] + [dict get $areas repair]}]
set added_share [expr {100.0 * $added / $core_area}]
set planned $::env(CHECK_PLANNED_UTILISATION)
set tolerance $::env(CHECK_UTILISATION_TOLERANCE)
set allowance $::env(CHECK_MAX_ADDED_UTILISATION)
puts [format "netlist cells and SRAMs %.2f%% of the core (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), planned %s%% within %s" \
  $netlist_share [dict get $areas netlist] [dict get $areas sram] $core_area $planned $tolerance]
puts [format "added by the flow %.2f%% (ties %.0f um2, port buffers %.0f um2, repair buffers %.0f um2), at most %s" \
  $added_share [dict get $areas tie] [dict get $areas port] [dict get $areas repair] $allowance]
if {$final} {
  set later [expr {[dict get $areas tree] + [dict get $areas antenna]}]
  set later_share [expr {100.0 * $later / $core_area}]
  set clear_share [expr {100.0 * [dict get $areas clear] / $core_area}]
  set spare_share [expr {100.0 * [dict get $areas spare] / $core_area}]
  set total [expr {$netlist_share + $added_share + $later_share + $clear_share + $spare_share}]
  set limit $::env(CHECK_MAX_UTILISATION)
  puts [format "added after placement %.2f%% (clock, reset and scan enable trees %.0f um2, antenna diodes %.0f um2)" \
    $later_share [dict get $areas tree] [dict get $areas antenna]]
  puts [format "counter clear cells %.3f%% (%d cells, %.0f um2)" $clear_share [dict get $counts clear] [dict get $areas clear]]
  if {$spares} {
    puts [format "spare cells %.3f%% (%d cells, %.0f um2)" $spare_share [dict get $counts spare] [dict get $areas spare]]
  }
  puts [format "final layout %.2f%%, at most %s" $total $limit]
  if {$total > $limit} {
    fail [format "final layout at %.2f%%, over %s%%" $total $limit]
  }
} else {
  puts [format "placed %.2f%%" [expr {$netlist_share + $added_share}]]
}
if {abs($netlist_share - $planned) > $tolerance} {
  fail [format "netlist cells and SRAMs at %.2f%%, not %s%% within %s" $netlist_share $planned $tolerance]
}
if {$added_share > $allowance} {
  fail [format "flow's cells at %.2f%%, over %s%%" $added_share $allowance]
}

# outline
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
set planned_aspect $::env(CHECK_ASPECT)
set aspect_tolerance $::env(CHECK_ASPECT_TOLERANCE)
puts [format "die %.2f um by %.2f um, %.4f : 1, planned %s : 1 within %s" \
  $width $height $aspect $planned_aspect $aspect_tolerance]
if {abs($aspect - $planned_aspect) > $aspect_tolerance} {
  fail [format "die aspect %.4f, not %s within %s" $aspect $planned_aspect $aspect_tolerance]
}

# sram rows
# North rows face their pins south (R0), south rows north (MX); the
# derandomizer SRAMs end the inner rows on the east.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
if {[llength $srams] != 12} {
  fail "[llength $srams] SRAMs, not 12"
}
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set north [expr {[$box yMin] > $middle}]
  set wanted [expr {$north ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    fail "$name is [$inst getOrient], not $wanted"
  }
  if {[string match -nocase *derand* $name]} {
    set inner [expr {$north ? [$box yMin] < [$core yMax] - 2 * [$box getDY] : [$box yMax] > [$core yMin] + 2 * [$box getDY]}]
    if {!$inner || [$box xMax] < [$core xMax] - $dbu} {
      fail "$name is not at the east end of an inner row"
    }
  }
}

# keep-outs
# No cell stands within the halo of an SRAM or inside a hard placement
# blockage, which the floorplan puts over the gaps between the SRAMs.
set halo [expr {round($::env(CHECK_HALO) * $dbu)}]
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout owner lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] in the keep-out of $owner"
      }
      break
    }
  }
}
if {$final} {
  puts "keep-outs [llength $keepouts] ([llength $srams] SRAM halos of $::env(CHECK_HALO) um and [expr {[llength $keepouts] - [llength $srams]}] blockages), $intruders cells inside"
}
if {$intruders > 0} {
  fail "$intruders cells in keep-outs"
}

# pin sides
set sides {
  west {tower_*}
  east {jet_* readout_*}
  north {s_axi_* l1_accept bc_reset core_clk axi_clk core_reset_n axi_reset_n}
  south {scan_* test_mode}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {candidate patterns} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  set box [$bterm getBBox]
  set actual ""
  if {[$box xMin] == [$die xMin]} {
    set actual west
  } elseif {[$box xMax] == [$die xMax]} {
    set actual east
  } elseif {[$box yMax] == [$die yMax]} {
    set actual north
  } elseif {[$box yMin] == [$die yMin]} {
    set actual south
  }
  if {$side eq "" || $actual ne $side} {
    fail "port $name is on '$actual', not '$side'"
  }
}

# supply layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}

# signal layers
set top_layer [[[ord::get_db_tech] findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
set high 0
set routed 0
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
      incr high
      break
    }
  }
}
if {$high > 0} {
  fail "$high signal nets above $::env(CHECK_TOP_LAYER)"
}

# A final layout without wires would pass the layer check unseen.
if {$final} {
  set highest_name [expr {$highest > 0 ? [[[ord::get_db_tech] findRoutingLayer $highest] getName] : "none"}]
  puts "signal nets routed $routed, highest layer $highest_name, at most $::env(CHECK_TOP_LAYER)"
  if {$routed == 0} {
    fail "no signal net is routed, so the layers are unchecked"
  }
}

# scan chains
# Every scan flop is in exactly one chain of the chain file, 15 chains on
# core_clk and one on axi_clk, and its scan input is wired. A spare flop
# whose clock pin is on a tie net joins a chain only when a change clocks
# it, so it is left out, and any other spare flop is counted.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

set chained [dict create]
set clocks [dict create]
set orders [dict create]
set stream [open $::env(CHECK_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position clock name
  if {[dict exists $chained $name]} {
    fail "$name is in two chains"
  }
  dict set chained $name $chain
  dict set clocks $chain $clock
  dict lappend orders $chain [list $position $name]
}
close $stream
set core_chains 0
dict for {chain clock} $clocks {
  if {$clock eq "core_clk"} {
    incr core_chains
  }
}
if {[dict size $clocks] != 16 || $core_chains != 15} {
  fail "[dict size $clocks] chains, $core_chains of them on core_clk"
}
set scan_flops 0
set unwired 0
set tied_spares 0
set flops [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]] && [tie_net [[$inst findITerm CLK] getNet]]} {
    incr tied_spares
    continue
  }
  incr scan_flops
  dict set flops [string map {\\ {}} [$inst getName]] $inst
  if {![dict exists $chained [string map {\\ {}} [$inst getName]]]} {
    fail "[$inst getName] is in no chain"
  }
  if {[$scan_input getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
    incr unwired
  }
}
if {$unwired > 0} {
  fail "$unwired scan flops with an open scan input or enable"
}
if {$scan_flops != [dict size $chained]} {
  fail "$scan_flops scan flops, [dict size $chained] in the chains"
}
if {$spares || $tied_spares > 0} {
  puts "scan flops $scan_flops in [dict size $clocks] chains, $tied_spares spare flops with their clock pins on tie nets left out"
} else {
  puts "scan flops $scan_flops in [dict size $clocks] chains"
}

# scan stitching
# Each chain must be wired as the file orders it: scan_in to the first scan
# input, every output to the next scan input, the last output to scan_out.
# Repair leaves buffers, delay cells and pairs of inverters on these wires,
# so they are passed, and an odd number of inverters fails the link.
proc scan_source {net} {
  set inverters 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverters]
      }
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      incr inverters
    } elseif {![regexp {^sg13g2_(buf|dly)} $cell]} {
      return [list "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]" $inverters]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list nothing $inverters]
}

set links 0
set broken 0
set inverted 0
dict for {chain entries} $orders {
  set entries [lsort -integer -index 0 $entries]
  set source "scan_in\[$chain\]"
  set index 0
  set readable 1
  foreach entry $entries {
    lassign $entry position name
    if {$position != $index} {
      fail "chain $chain has position $position where $index belongs"
      set readable 0
      break
    }
    if {![dict exists $flops $name]} {
      fail "$name of chain $chain is not a scan flop of the layout"
      set readable 0
      break
    }
    set inst [dict get $flops $name]
    lassign [scan_source [[$inst findITerm SCD] getNet]] actual inverters
    if {$actual ne $source || $inverters % 2} {
      incr broken
      if {$broken <= 5} {
        puts "  chain $chain position $position: $name takes its scan input from $actual through $inverters inverters, not from $source"
      }
    }
    incr links
    if {$inverters > 0} {
      incr inverted
    }
    set source "$name/Q"
    incr index
  }
  if {!$readable} {
    continue
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [expr {$port eq "NULL" ? {{no port} 0} : [scan_source [$port getNet]]}] actual inverters
  if {$actual ne $source || $inverters % 2} {
    incr broken
    if {$broken <= 5} {
      puts "  chain $chain: scan_out\[$chain\] is driven from $actual through $inverters inverters, not from $source"
    }
  }
  incr links
  if {$inverters > 0} {
    incr inverted
  }
}
if {$broken > 0} {
  fail "$broken scan links differ from the chain file"
}
if {$final} {
  puts "scan links $links, $inverted of them through inverters, $broken not as the chain file orders them"
}

# spare clusters
# Every cluster spare_<row>_<column> holds the planned mix, each cell named
# by its kind and counted from 0 within the kind.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {$spares} {
  set mix {
    inv sg13g2_inv_1 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    xor2 sg13g2_xor2_1 1
    mux2 sg13g2_mux2_1 1
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    buf sg13g2_buf_8 1
    sdfrbpq sg13g2_sdfrbpq_1 2
    tielo sg13g2_tielo 4
    tiehi sg13g2_tiehi 1
  }
  set planned_cells {}
  foreach {kind cell count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend planned_cells "$kind $index $cell"
    }
  }
  set planned_cells [lsort $planned_cells]

  set clusters [dict create]
  set spare_cells {}
  set misnamed 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    lappend spare_cells $inst
    if {![regexp {^spare_([0-9]+_[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
      incr misnamed
      if {$misnamed <= 5} {
        puts "  $name names no cluster, kind and index"
      }
      continue
    }
    dict lappend clusters $cluster "$kind $index [[$inst getMaster] getName]"
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set uneven 0
  dict for {cluster members} $clusters {
    if {[lsort $members] ne $planned_cells} {
      incr uneven
      if {$uneven <= 5} {
        puts "  cluster spare_$cluster holds [llength $members] cells, not the planned [llength $planned_cells] of the mix"
      }
    }
  }
  puts "spare clusters [dict size $clusters] of $::env(CHECK_SPARE_CLUSTERS), [llength $spare_cells] cells, $uneven not of the planned mix"
  if {[dict size $clusters] != $::env(CHECK_SPARE_CLUSTERS)} {
    fail "[dict size $clusters] spare clusters, not $::env(CHECK_SPARE_CLUSTERS)"
  }
  if {$uneven > 0} {
    fail "$uneven spare clusters differ from the planned mix"
  }
  if {$misnamed > 0} {
    fail "$misnamed spare cells with names outside the pattern"
  }
  if {$unplaced > 0} {
    fail "$unplaced spare cells not placed"
  }
}

# used spares
# A metal change names every pin of a spare that it connects, one line each
# as <instance> <pin> <net>, with the net as the DEF writes it. Only the
# combinational kinds may be taken, and each taken spare has its output
# listed.
set used [dict create]
set used_pins [dict create]
if {$spares && $metal} {
  set used_path $::env(CHECK_SPARE_USED)
  set combinational {inv nand2 nor2 and2 or2 xor2 mux2 a21oi o21ai buf}
  set bad 0
  set listed_lines 0
  if {[catch {open $used_path} stream]} {
    fail "used spare list $used_path cannot be read"
    set lines {}
  } else {
    set lines [split [read $stream] \n]
    close $stream
  }
  set number 0
  foreach line $lines {
    incr number
    # split on blanks alone, since DEF names hold backslashes and brackets
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
      continue
    }
    incr listed_lines
    set problem ""
    lassign $words name pin net_name
    set inst [$block findInst $name]
    if {[llength $words] != 3} {
      set problem "does not parse as <instance> <pin> <net>"
    } elseif {$inst eq "NULL"} {
      set problem "names $name, which the layout does not hold"
    } elseif {![regexp {^spare_[0-9]+_[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind]} {
      set problem "names $name, which is not a spare"
    } elseif {$kind ni $combinational} {
      set problem "names $name, a spare of kind $kind, which a change may not take"
    } elseif {[set iterm [$inst findITerm $pin]] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set problem "names pin $pin, which $name ([[$inst getMaster] getName]) has no signal pin of"
    } elseif {[dict exists $used_pins $name/$pin]} {
      set problem "lists $name/$pin a second time"
    } elseif {[$block findNet $net_name] eq "NULL"} {
      set problem "names net $net_name, which the layout does not hold"
    }
    if {$problem ne ""} {
      incr bad
      if {$bad <= 5} {
        puts "  $used_path line $number $problem"
      }
      continue
    }
    dict set used_pins $name/$pin $net_name
    dict lappend used $name $pin
  }
  dict for {name pins} $used {
    set outputs 0
    foreach pin $pins {
      if {![[[$block findInst $name] findITerm $pin] isInputSignal]} {
        incr outputs
      }
    }
    if {$outputs == 0} {
      incr bad
      if {$bad <= 5} {
        puts "  $used_path lists no output of $name"
      }
    }
  }
  if {$listed_lines == 0 && [file readable $used_path]} {
    fail "used spare list $used_path lists no connection"
  }
  if {$bad > 0} {
    fail "$bad faults in the used spare list $used_path"
  }
}

# spare ties
# Every spare input is on a tie net of its own cluster, and every output but
# a tie cell's is open, so no net of the design reaches a spare. Antenna
# diodes that the router adds to a tie net are allowed on it. A used spare
# has each listed pin exactly on its listed net, a listed output as the one
# driver of a net with a load, and every other input on the tie net that
# the spare stage planned for its kind.
set planned_ties {
  inv low_1 nor2 low_1 and2 low_1 or2 low_2 xor2 low_2 mux2 low_2 buf low_2
  a21oi low_3 o21ai low_3 nand2 high_0
}
if {$spares} {
  set inputs 0
  set loose 0
  set driving 0
  set tie_nets 0
  set strangers 0
  set as_listed 0
  set unlike 0
  set still_tied 0
  set unlisted 0
  foreach inst $spare_cells {
    set name [$inst getName]
    set cluster ""
    set kind ""
    regexp {^spare_([0-9]+_[0-9]+)_([a-z0-9]+)_} $name -> cluster kind
    set tie_cell [string match sg13g2_tie* [[$inst getMaster] getName]]
    set taken [dict exists $used $name]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "$name/[[$iterm getMTerm] getName]"
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {[dict exists $used_pins $pin]} {
        set listed [dict get $used_pins $pin]
        set problem ""
        if {$net_name ne $listed} {
          set problem "$pin is on $net_name, listed on $listed"
        } elseif {![$iterm isInputSignal]} {
          set drivers 0
          set loads 0
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              incr drivers
            } elseif {[$other isInputSignal]} {
              incr loads
            }
          }
          foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
              incr drivers
            } else {
              incr loads
            }
          }
          if {$drivers != 1 || $loads == 0} {
            set problem "$pin is on $listed, which has $drivers drivers and $loads loads"
          }
        }
        if {$problem eq ""} {
          incr as_listed
        } else {
          incr unlike
          if {$unlike <= 5} {
            puts "  $problem"
          }
        }
        continue
      }
      if {$taken} {
        set tie "spare_${cluster}_[dict get $planned_ties $kind]"
        if {[$iterm isInputSignal] && $net_name eq $tie && [tie_net $net]} {
          incr still_tied
        } elseif {[$iterm isInputSignal]} {
          incr unlisted
          if {$unlisted <= 5} {
            puts "  $pin of a used spare is on $net_name, neither listed nor its planned tie net $tie"
          }
        } elseif {$net ne "NULL"} {
          incr unlisted
          if {$unlisted <= 5} {
            puts "  $pin of a used spare drives $net_name, which is not listed"
          }
        }
        continue
      }
      if {[$iterm isInputSignal]} {
        incr inputs
        set source ""
        if {[tie_net $net]} {
          set source [[[$net getFirstOutput] getInst] getName]
        }
        if {$cluster eq "" || ![string match spare_${cluster}_tie* $source]} {
          incr loose
          if {$loose <= 5} {
            puts "  $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a tie net of its cluster"
          }
        }
      } elseif {$net ne "NULL" && !$tie_cell} {
        incr driving
        if {$driving <= 5} {
          puts "  $pin drives [$net getName]"
        }
      } elseif {$net ne "NULL"} {
        incr tie_nets
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name eq $name || [string match spare_* $other_name]
              || [string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
            continue
          }
          incr strangers
          if {$strangers <= 5} {
            puts "  tie net [$net getName] of $name reaches $other_name/[[$other getMTerm] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          incr strangers
          if {$strangers <= 5} {
            puts "  tie net [$net getName] of $name reaches port [$bterm getName]"
          }
        }
      }
    }
  }
  if {$metal} {
    puts "used spares [dict size $used], connections listed [dict size $used_pins], $as_listed of them as listed, $unlike not,\
      unlisted inputs on their planned tie nets $still_tied, other connections of used spares $unlisted"
    puts -nonewline "free "
  }
  puts "spare inputs $inputs, $loose of them off the tie nets of their cluster, spare outputs connected $driving, tie nets $tie_nets with $strangers other pins"
  if {$unlike > 0} {
    fail "$unlike listed spare connections not as listed"
  }
  if {$unlisted > 0} {
    fail "$unlisted connections of used spares neither listed nor on their planned tie nets"
  }
  if {$loose > 0} {
    fail "$loose spare inputs not on a tie net of their cluster"
  }
  if {$driving > 0} {
    fail "$driving spare outputs connected"
  }
  if {$strangers > 0} {
    fail "$strangers pins of other cells on spare tie nets"
  }
}

# spare reach
# Every placed cell, spares included, must have a spare of each kind within
# the planned reach, measured as |dx| + |dy| between cell centres, the length
# of a routed leg without detour. The cells are binned, and each bin is
# measured only against the spares that can be nearest to some point of it.
proc nearest_candidates {points lx ly ux uy} {
  set bound 1e30
  foreach point $points {
    lassign $point x y
    set far [expr {max(abs($x - $lx), abs($x - $ux)) + max(abs($y - $ly), abs($y - $uy))}]
    if {$far < $bound} {
      set bound $far
    }
  }
  set near {}
  foreach point $points {
    lassign $point x y
    if {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy) <= $bound} {
      lappend near $point
    }
  }
  return $near
}

proc measure_reach {cells kinds spots bin reach} {
  foreach kind $kinds {
    set worst($kind) [list -1 "" ""]
    set beyond($kind) 0
  }
  foreach cell $cells {
    lassign $cell x y name
    set column [expr {int($x / $bin)}]
    set row [expr {int($y / $bin)}]
    set key $column,$row
    if {![info exists near($key)]} {
      set lists {}
      foreach kind $kinds {
        lappend lists [nearest_candidates [dict get $spots $kind] \
          [expr {$column * $bin}] [expr {$row * $bin}] [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}]]
      }
      set near($key) $lists
    }
    foreach kind $kinds points $near($key) {
      set best 1e30
      set nearest ""
      foreach point $points {
        lassign $point spare_x spare_y spare
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $spare
        }
      }
      if {$best > [lindex $worst($kind) 0]} {
        set worst($kind) [list $best $name $nearest]
      }
      if {$best > $reach} {
        incr beyond($kind)
      }
    }
  }
  set result {}
  foreach kind $kinds {
    lappend result $kind [list {*}$worst($kind) $beyond($kind)]
  }
  return $result
}

if {$spares} {
  set reach [expr {$::env(CHECK_SPARE_REACH) * $dbu}]
  set kinds {inv nand2 nor2 and2 or2 xor2 mux2 a21oi o21ai buf sdfrbpq}
  set spots [dict create]
  set free [dict create]
  set taken_kinds [dict create]
  foreach kind $kinds {
    dict set spots $kind {}
    dict set free $kind {}
  }
  foreach inst $spare_cells {
    if {[regexp {^spare_[0-9]+_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]
        && [dict exists $spots $kind] && [$inst isPlaced]} {
      dict lappend spots $kind [list {*}[centre [$inst getBBox]] [$inst getName]]
      if {[dict exists $used [$inst getName]]} {
        dict incr taken_kinds $kind
      } else {
        dict lappend free $kind [list {*}[centre [$inst getBBox]] [$inst getName]]
      }
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]
        || [string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
      continue
    }
    lappend cells [list {*}[centre [$inst getBBox]] [$inst getName]]
  }
  set measured {}
  foreach kind $kinds {
    if {[llength [dict get $free $kind]] == 0} {
      fail "no placed spare of kind $kind"
    } else {
      lappend measured $kind
    }
  }
  set start [clock seconds]

  # A used spare is no longer a spare, so a kind whose spares in a cluster
  # are all used is absent there. The reach over every spare is measured
  # again for the kinds taken, to show what the change cost.
  # The kinds taken are held to their own bound, CHECK_SPARE_REACH_USED.
  set used_bound $::env(CHECK_SPARE_REACH)
  if {$metal && [given CHECK_SPARE_REACH_USED]} {
    set used_bound $::env(CHECK_SPARE_REACH_USED)
  }
  set untaken {}
  set taken {}
  foreach kind $measured {
    if {[dict exists $taken_kinds $kind]} {
      lappend taken $kind
    } else {
      lappend untaken $kind
    }
  }
  set worst [measure_reach $cells $untaken $free [expr {40 * $dbu}] $reach]
  if {[llength $taken] > 0} {
    set worst [dict merge $worst [measure_reach $cells $taken $free [expr {40 * $dbu}] [expr {$used_bound * $dbu}]]]
  }
  set before {}
  if {[dict size $taken_kinds] > 0} {
    set before [measure_reach $cells [dict keys $taken_kinds] $spots [expr {40 * $dbu}] $reach]
  }
  foreach kind [concat $untaken $taken] {
    lassign [dict get $worst $kind] distance name nearest beyond
    set bound $::env(CHECK_SPARE_REACH)
    set note ""
    if {[dict exists $taken_kinds $kind]} {
      set bound $used_bound
      set note [format ", over the free spares (%d used, %.1f um over all spares)" \
        [dict get $taken_kinds $kind] [microns [lindex [dict get $before $kind] 0]]]
    }
    puts [format "spare reach %-7s worst %s at %.1f um from %s, at most %s%s" \
      $kind $name [microns $distance] $nearest $bound $note]
    if {$beyond > 0} {
      fail "$beyond cells beyond $bound um of a spare $kind"
    }
  }
  puts "spare reach measured on [llength $cells] cells in [expr {[clock seconds] - $start}] s"
}

# spare clocks
# A spare flop is clocked through its cluster's spare buffer, made a new leaf
# on a net of the core_clk or axi_clk tree. Such a net is reached from the
# port through buffers alone, so no clock gate is on its way, and it has fewer
# sinks than the fanout limit of 8 that sign-off holds clocks to. A pin of it,
# driver or sink, must lie within the reach of the buffer. Every cluster out
# of reach is listed.
if {$spares} {
  set tree_nets 0
  set open_nets 0
  set taps {}
  foreach port {core_clk axi_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no clock net at port $port"
      continue
    }
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      incr tree_nets
      set sinks 0
      set pins {}
      foreach pin_bterm [$net getBTerms] {
        lappend pins [centre [$pin_bterm getBBox]]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [centre [$inst getBBox]]
        if {![$iterm isInputSignal]} {
          continue
        }
        incr sinks
        if {[regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      if {$sinks < 8} {
        incr open_nets
        foreach pin $pins {
          lappend taps [list {*}$pin [$net getName]]
        }
      }
    }
  }
  set worst_distance -1
  set worst_cluster ""
  set worst_net ""
  set far_clusters 0
  dict for {cluster members} $clusters {
    set buffer [$block findInst spare_${cluster}_buf_0]
    set best 1e30
    set best_net ""
    if {$buffer ne "NULL"} {
      lassign [centre [$buffer getBBox]] x y
      foreach tap $taps {
        lassign $tap tap_x tap_y tap_net
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best} {
          set best $distance
          set best_net $tap_net
        }
      }
    }
    if {$best > $worst_distance} {
      set worst_distance $best
      set worst_cluster spare_$cluster
      set worst_net $best_net
    }
    if {$best > $reach} {
      incr far_clusters
      puts [format "  spare_${cluster}_buf_0 is %.1f um from the nearest clock net with room, %s" [microns $best] $best_net]
    }
  }
  if {[dict size $clusters] == 0} {
    fail "no spare buffer to clock"
  } else {
    puts [format "spare clocks %d of %d ungated tree nets with room for a sink, worst cluster %s at %.1f um from %s, at most %s" \
      $open_nets $tree_nets $worst_cluster [microns $worst_distance] $worst_net $::env(CHECK_SPARE_REACH)]
  }
  # A miss that signoff/pending lists under layout_spare_clock is reported
  # as open, as the project's other own checks do.
  if {$far_clusters > 0} {
    set message "$far_clusters spare clusters without an ungated clock net with room within $::env(CHECK_SPARE_REACH) um"
    set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
    set listed 0
    if {[file exists $pending_file]} {
      set stream [open $pending_file]
      foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "layout_spare_clock"} {
          set listed 1
        }
      }
      close $stream
    }
    if {$listed} {
      puts "open: $message (listed in $pending_file)"
    } else {
      fail $message
    }
  }
}

if {$failures > 0} {
  puts "layout check: $failures failed"
  exit 1
}
puts "layout check: passed"

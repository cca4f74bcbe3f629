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
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilisation $cell_area $macro_area $core_area]
if {$utilisation > $::env(CHECK_MAX_UTILISATION)} {
  fail "utilisation over $::env(CHECK_MAX_UTILISATION)%"
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 1.35 || $aspect > 1.45} {
  fail [format "die aspect %.3f, not about 1.4" $aspect]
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
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
      incr high
      break
    }
  }
}
if {$high > 0} {
  fail "$high signal nets above $::env(CHECK_TOP_LAYER)"
}

# scan chains
# Every scan flop is in exactly one chain of the chain file, 15 chains on
# core_clk and one on axi_clk, and its scan input is wired.
set chained [dict create]
set clocks [dict create]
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
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  incr scan_flops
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
puts "scan flops $scan_flops in [dict size $clocks] chains"

if {$failures > 0} {
  puts "layout check: $failures failed"
  exit 1
}
puts "layout check: passed"

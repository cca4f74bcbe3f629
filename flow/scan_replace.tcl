set block [ord::get_db_block]
set db [ord::get_db]

# scan twins of the kit's flip-flops
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_enable] getNet]

# The twins have two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster [dict get $twins $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}
utl::info FLW 910 "scan flops: $swapped swapped to their scan twins"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::warn FLW 911 "$left sequential cells have no scan twin"
}

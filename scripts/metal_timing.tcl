# usage: TIMING_CORNER=NAME TIMING_LIBS=LIBS TIMING_LEFS=LEFS TIMING_DEF=DEF TIMING_SPEF=SPEF TIMING_SDC=SDC \
#          TIMING_PLAN=PLAN TIMING_WORK=DIR openroad -no_init -exit scripts/metal_timing.tcl
#   Worst setup and hold slack through every pin that the metal change's plan names, at one corner a
#   session, on the release 1.2 layout (before) or the release 1.3 layout (after). A pin with no path
#   through it prints no slack.
set corner $::env(TIMING_CORNER)

# the kit's own Liberty, as the layout's other own checks read it
set kit [file normalize [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]]
foreach lib $::env(TIMING_LIBS) {
  if {[string first $kit/ [file normalize $lib]] != 0} {
    puts "timing: $lib is not the kit's own Liberty"
    exit 1
  }
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# the flow's constraints name the slow library in set_driving_cell
set stream [open $::env(TIMING_SDC)]
set constraints [regsub -all -- {-library \S+ } [read $stream] {}]
close $stream
file mkdir $::env(TIMING_WORK)
set sdc_copy [file join $::env(TIMING_WORK) $corner.sdc]
set stream [open $sdc_copy w]
puts $stream $constraints
close $stream
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

proc worst {pin delay} {
  set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return [format %.3f $slack]
}

# pins of the plan: each spare's output, each moved load, the count's D pins
set pins {}
set stream [open $::env(TIMING_PLAN)]
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      lappend pins "[lindex $words 1]/[lindex $words 2]"
    }
    move {
      lappend pins "[lindex $words 1]/[lindex $words 2]"
    }
  }
}
close $stream
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_trigger\.u_bc_timing\.dropped_bcs\\\[[0-9]+\\\]\$_DFFE_PP_$} [$inst getName]]} {
    lappend pins "[$inst getName]/D"
  }
}

set missing 0
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "timing: no pin $name"
    incr missing
    continue
  }
  puts [format "timing %s %s setup %s hold %s" $corner $name [worst $pin max] [worst $pin min]]
}
puts "timing: [llength [lsort -unique $pins]] pins, $missing not found"

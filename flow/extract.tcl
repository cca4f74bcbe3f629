foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# extraction as at sign-off
# One extraction with the kit's rules and the technology's via resistances.
# The corner files differ only in the capacitance unit, 1.12 pF at the slow
# corner and 0.88 pF at the fast one, as sign-off writes them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set typical $::env(EXTRACT_PREFIX)_typ.spef
write_spef $typical

set source [open $typical]
set text [read $source]
close $source
if {![regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT @SCALE@ PF} text]} {
  utl::error FLW 960 "no capacitance unit of 1 PF in $typical"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set stream [open $::env(EXTRACT_PREFIX)_$corner.spef w]
  puts -nonewline $stream [string map [list @SCALE@ $scale] $text]
  close $stream
}

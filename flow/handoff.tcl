# abstract and timing view of the routed block, one corner a session
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

if {$::env(HANDOFF_VIEW) == "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
  exit
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# the chip's own drivers are timed at the top, so the view holds no driver
set_drive 0 [all_inputs]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name jfr_slice_$::env(HANDOFF_CORNER) $::env(HANDOFF_OUT)

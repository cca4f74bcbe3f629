source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_STAGE).odb $::env(DEF_STAGE).sdc
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def

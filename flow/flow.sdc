# The flow reads a copy of its SDC from the results folder, so the functional
# constraints are sourced from their own folder, where their includes lie.
source $::env(FUNC_SDC)

# scan_enable is left free in the layout, so that repair also sees the hold of
# the shift paths, which sign-off times in its own mode.
unset_case_analysis [get_ports scan_enable]

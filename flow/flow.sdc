# The flow reads a copy of its SDC from the results folder, so the functional
# constraints are sourced from their own folder, where their includes lie.
source $::env(FUNC_SDC)

# scan enable
# It is left free in the layout, so that repair also sees the hold of the
# shift paths, which sign-off times in its own mode. Its budget is that of the
# other scan ports, so that its tree is timed rather than left unconstrained.
unset_case_analysis [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival core_clk] -max 1.872 [get_ports scan_enable]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_enable]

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

# scan_enable only changes between shift cycles of 40 ns, so its tree gets six
# periods of the capturing clock, and hold stays on the launch edge. Both are
# counted at the capture end, because axi_clk registers take it too. At one
# period the clock gates, clocked 1 ns before the registers, had repair
# rebuild the tree in chains of inverters.
set_multicycle_path -setup -end 6 -from [get_ports scan_enable]
set_multicycle_path -hold -end 5 -from [get_ports scan_enable]

# margins
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# asynchronous resets
# core_reset_n and axi_reset_n come with no clock. In functional operation each
# reaches only the two chains of its own jfr_reset_sync, and under test_mode
# the clear of every register. The paths are bounded to one core_clk period
# and have no hold check.
set_max_delay 6.237 -ignore_clock_latency -from [get_ports {core_reset_n axi_reset_n}]
set_false_path -hold -from [get_ports {core_reset_n axi_reset_n}]

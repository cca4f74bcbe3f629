# clocks
# the tester shifts both domains at 25 MHz from the functional clock ports
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

# test controls
# scan shift: chains selected, resets taken straight from the ports
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] jfr_slice_common.sdc]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# ports, 30% of the shift period
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

set core_inputs [get_ports {tower_* l1_accept bc_reset readout_ready scan_in*}]
set core_outputs [get_ports {jet_* readout_valid readout_last readout_data* scan_out*}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay {*}$core_outside -max 12.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 12.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set_input_delay {*}$axi_outside -max 12.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 12.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# clocks
create_clock -name core_clk -period 6.237 [get_ports core_clk]

# axi_clk is exactly two core_clk periods. At 12.475 ns its edges would drift
# 1 ps a cycle against core_clk, and the timer would check the crossing paths
# against a 1 ps window.
create_clock -name axi_clk -period 12.474 [get_ports axi_clk]

# test controls
# functional operation: scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] jfr_slice_common.sdc]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# core_clk interface
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 2.5 [get_ports tower_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports tower_*]

set_input_delay {*}$core_outside -max 3.1 [get_ports {l1_accept bc_reset}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {l1_accept bc_reset}]

set_input_delay {*}$core_outside -max 2.8 [get_ports readout_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports readout_ready]

set_output_delay {*}$core_outside -max 2.8 [get_ports {jet_* readout_valid readout_last readout_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {jet_* readout_valid readout_last readout_data*}]

# axi_clk interface
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay {*}$axi_outside -max 6.2 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs

set_output_delay {*}$axi_outside -max 6.2 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan ports, 30% of the period
set_input_delay {*}$core_outside -max 1.872 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]

set_output_delay {*}$core_outside -max 1.872 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# sram read paths
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

# Read data are captured two cycles after the read, because the macro's
# clock-to-output takes most of a period at the slow corner. No sram is read
# on consecutive cycles, and a write leaves the output as it was.
# The assertions assert_capture_timing and assert_read_spacing prove it for
# every sram, in jfr_latency_ring and jfr_derandomizer.
set_multicycle_path -setup 2 -through $sram_outputs
# hold stays on the edge of the read
set_multicycle_path -hold 1 -through $sram_outputs

# release 1.3 metal change of pileup, written by scripts/metal_plan.py from the
# release 1.2 final layout; regenerate, do not edit
increment net43021
clear u_registers.counter_clear
gate spare_7_10_nand2_0 Y metal_ones_5_6_n A u_trigger.u_bc_timing.dropped_bcs\[5\] B u_trigger.u_bc_timing.dropped_bcs\[6\]
gate spare_7_10_nand2_1 Y metal_ones_10_11_n A u_trigger.u_bc_timing.dropped_bcs\[10\] B u_trigger.u_bc_timing.dropped_bcs\[11\]
gate spare_7_10_a21oi_0 Y metal_ones_12_13_n A1 u_trigger.u_bc_timing.dropped_bcs\[12\] A2 u_trigger.u_bc_timing.dropped_bcs\[13\]
gate spare_7_10_o21ai_0 Y metal_ones_14_15_n A1 u_trigger.u_bc_timing.dropped_bcs\[14\] B1 u_trigger.u_bc_timing.dropped_bcs\[15\]
gate spare_7_10_nor2_0 Y metal_ones_5_four A metal_ones_5_6_n B metal_ones_10_11_n
gate spare_7_10_nor2_1 Y metal_ones_12_four A metal_ones_12_13_n B metal_ones_14_15_n
gate spare_7_10_and2_0 X metal_ones_half_7_10 A metal_ones_5_four B metal_ones_12_four
gate spare_6_10_nand2_1 Y metal_ones_0_1_n A u_trigger.u_bc_timing.dropped_bcs\[0\] B u_trigger.u_bc_timing.dropped_bcs\[1\]
gate spare_6_10_a21oi_0 Y metal_ones_2_3_n A1 u_trigger.u_bc_timing.dropped_bcs\[2\] A2 u_trigger.u_bc_timing.dropped_bcs\[3\]
gate spare_6_10_o21ai_0 Y metal_ones_4_7_n A1 u_trigger.u_bc_timing.dropped_bcs\[4\] B1 u_trigger.u_bc_timing.dropped_bcs\[7\]
gate spare_6_10_nand2_0 Y metal_ones_8_9_n A u_trigger.u_bc_timing.dropped_bcs\[8\] B u_trigger.u_bc_timing.dropped_bcs\[9\]
gate spare_6_10_nor2_1 Y metal_ones_0_four A metal_ones_0_1_n B metal_ones_2_3_n
gate spare_6_10_nor2_0 Y metal_ones_4_four A metal_ones_4_7_n B metal_ones_8_9_n
gate spare_6_10_and2_0 X metal_ones_half_6_10 A metal_ones_0_four B metal_ones_4_four
gate spare_7_11_nand2_1 Y metal_all_ones_n A metal_ones_half_7_10 B metal_ones_half_6_10
gate spare_7_11_nor2_0 Y metal_saturated A metal_all_ones_n B u_registers.counter_clear
gate spare_7_10_or2_0 X metal_increment_n A net43021 B metal_saturated
gate spare_7_11_or2_0 X metal_read_data_13 A _001330_ B eco_clear_id_read_out
move _114931_ B metal_increment_n
move _115255_ A_N metal_increment_n
move _115252_ B metal_increment_n
move _115225_ A metal_increment_n
move _115221_ B metal_increment_n
move _115230_ C metal_increment_n
move _115228_ C metal_increment_n
move u_registers.u_axi_slave.r_data\[13\]$_DFFE_PP0P_ D metal_read_data_13

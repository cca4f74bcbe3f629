# release 1.3 metal change of pileup, written by scripts/metal_plan.py from the
# release 1.2 final layout; regenerate, do not edit
increment net43021
clear net194437
gate spare_6_10_a21oi_0 Y metal_ones_0_2_n A1 u_trigger.u_bc_timing.dropped_bcs\[0\] A2 u_trigger.u_bc_timing.dropped_bcs\[2\]
gate spare_7_10_a21oi_0 Y metal_ones_1_3_n A1 u_trigger.u_bc_timing.dropped_bcs\[1\] A2 u_trigger.u_bc_timing.dropped_bcs\[3\]
gate spare_7_10_nand2_0 Y metal_ones_4_7_n A u_trigger.u_bc_timing.dropped_bcs\[4\] B u_trigger.u_bc_timing.dropped_bcs\[7\]
gate spare_7_10_o21ai_0 Y metal_ones_5_8_n A1 u_trigger.u_bc_timing.dropped_bcs\[5\] B1 u_trigger.u_bc_timing.dropped_bcs\[8\]
gate spare_6_10_nand2_1 Y metal_ones_6_9_n A u_trigger.u_bc_timing.dropped_bcs\[6\] B u_trigger.u_bc_timing.dropped_bcs\[9\]
gate spare_6_10_nand2_0 Y metal_ones_10_12_n A u_trigger.u_bc_timing.dropped_bcs\[10\] B u_trigger.u_bc_timing.dropped_bcs\[12\]
gate spare_7_11_nand2_1 Y metal_ones_11_13_n A u_trigger.u_bc_timing.dropped_bcs\[11\] B u_trigger.u_bc_timing.dropped_bcs\[13\]
gate spare_7_11_a21oi_0 Y metal_ones_14_15_n A1 u_trigger.u_bc_timing.dropped_bcs\[14\] A2 u_trigger.u_bc_timing.dropped_bcs\[15\]
gate spare_6_10_nor2_0 Y metal_ones_four_0 A metal_ones_6_9_n B metal_ones_10_12_n
gate spare_7_10_nor2_0 Y metal_ones_four_1 A metal_ones_0_2_n B metal_ones_4_7_n
gate spare_7_10_nor2_1 Y metal_ones_four_2 A metal_ones_1_3_n B metal_ones_5_8_n
gate spare_7_11_nor2_0 Y metal_ones_four_3 A metal_ones_11_13_n B metal_ones_14_15_n
gate spare_7_10_nand2_1 Y metal_ones_half_0_n A metal_ones_four_1 B metal_ones_four_2
gate spare_7_11_o21ai_0 Y metal_ones_half_1_n A1 metal_ones_four_0 B1 metal_ones_four_3
gate spare_7_11_or2_0 X metal_all_ones_n A metal_ones_half_0_n B metal_ones_half_1_n
gate spare_7_11_nor2_1 Y metal_saturated A metal_all_ones_n B net194437
gate spare_7_10_or2_0 X metal_increment_n A net43021 B metal_saturated
gate spare_6_10_or2_0 X metal_read_data_13 A _001330_ B eco_clear_id_read_out
move _114931_ B metal_increment_n
move _115255_ A_N metal_increment_n
move _115252_ B metal_increment_n
move _115225_ A metal_increment_n
move _115221_ B metal_increment_n
move _115230_ C metal_increment_n
move _115228_ C metal_increment_n
move u_registers.u_axi_slave.r_data\[13\]$_DFFE_PP0P_ D metal_read_data_13

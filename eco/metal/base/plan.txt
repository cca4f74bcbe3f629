# release 1.3 metal change of base, written by scripts/metal_plan.py from the
# release 1.2 final layout; regenerate, do not edit
increment _031597_
clear net74043
gate spare_7_10_nand2_0 Y metal_ones_0_12_n A u_trigger.u_bc_timing.dropped_bcs\[0\] B u_trigger.u_bc_timing.dropped_bcs\[12\]
gate spare_6_10_o21ai_0 Y metal_ones_1_5_n A1 u_trigger.u_bc_timing.dropped_bcs\[1\] B1 u_trigger.u_bc_timing.dropped_bcs\[5\]
gate spare_7_10_a21oi_0 Y metal_ones_2_10_n A1 u_trigger.u_bc_timing.dropped_bcs\[2\] A2 u_trigger.u_bc_timing.dropped_bcs\[10\]
gate spare_7_10_nand2_1 Y metal_ones_3_11_n A u_trigger.u_bc_timing.dropped_bcs\[3\] B u_trigger.u_bc_timing.dropped_bcs\[11\]
gate spare_7_9_nand2_1 Y metal_ones_4_15_n A u_trigger.u_bc_timing.dropped_bcs\[4\] B u_trigger.u_bc_timing.dropped_bcs\[15\]
gate spare_6_10_a21oi_0 Y metal_ones_6_7_n A1 u_trigger.u_bc_timing.dropped_bcs\[6\] A2 u_trigger.u_bc_timing.dropped_bcs\[7\]
gate spare_7_9_a21oi_0 Y metal_ones_8_9_n A1 u_trigger.u_bc_timing.dropped_bcs\[8\] A2 u_trigger.u_bc_timing.dropped_bcs\[9\]
gate spare_7_9_o21ai_0 Y metal_ones_13_14_n A1 u_trigger.u_bc_timing.dropped_bcs\[13\] B1 u_trigger.u_bc_timing.dropped_bcs\[14\]
gate spare_7_10_nor2_0 Y metal_ones_four_0 A metal_ones_2_10_n B metal_ones_3_11_n
gate spare_7_10_nor2_1 Y metal_ones_four_1 A metal_ones_0_12_n B metal_ones_1_5_n
gate spare_7_9_nor2_0 Y metal_ones_four_2 A metal_ones_8_9_n B metal_ones_13_14_n
gate spare_7_9_nor2_1 Y metal_ones_four_3 A metal_ones_4_15_n B metal_ones_6_7_n
gate spare_7_10_o21ai_0 Y metal_ones_half_0_n A1 metal_ones_four_0 B1 metal_ones_four_1
gate spare_7_9_nand2_0 Y metal_ones_half_1_n A metal_ones_four_2 B metal_ones_four_3
gate spare_7_10_or2_0 X metal_all_ones_n A metal_ones_half_0_n B metal_ones_half_1_n
gate spare_6_10_nor2_0 Y metal_saturated A metal_all_ones_n B net74043
gate spare_7_9_or2_0 X metal_increment_n A _031597_ B metal_saturated
gate spare_7_8_or2_0 X metal_read_data_13 A _001408_ B eco_clear_id_read_out
move _103499_ B metal_increment_n
move _103494_ B metal_increment_n
move _103485_ C metal_increment_n
move u_registers.u_axi_slave.r_data\[13\]$_DFFE_PP0P_ D metal_read_data_13

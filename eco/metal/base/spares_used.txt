# spares used by the release 1.3 metal change of base, written by
# scripts/metal_plan.py from the release 1.2 final layout; regenerate, do not edit
spare_7_9_nand2_0 A u_trigger.u_bc_timing.dropped_bcs\[2\]
spare_7_9_nand2_0 B u_trigger.u_bc_timing.dropped_bcs\[8\]
spare_7_9_nand2_0 Y metal_ones_2_8_n
spare_7_9_nand2_1 A u_trigger.u_bc_timing.dropped_bcs\[9\]
spare_7_9_nand2_1 B u_trigger.u_bc_timing.dropped_bcs\[10\]
spare_7_9_nand2_1 Y metal_ones_9_10_n
spare_7_9_a21oi_0 A1 u_trigger.u_bc_timing.dropped_bcs\[12\]
spare_7_9_a21oi_0 A2 u_trigger.u_bc_timing.dropped_bcs\[13\]
spare_7_9_a21oi_0 Y metal_ones_12_13_n
spare_7_9_o21ai_0 A1 u_trigger.u_bc_timing.dropped_bcs\[14\]
spare_7_9_o21ai_0 B1 u_trigger.u_bc_timing.dropped_bcs\[15\]
spare_7_9_o21ai_0 Y metal_ones_14_15_n
spare_7_9_nor2_0 A metal_ones_2_8_n
spare_7_9_nor2_0 B metal_ones_14_15_n
spare_7_9_nor2_0 Y metal_ones_2_four
spare_7_9_nor2_1 A metal_ones_9_10_n
spare_7_9_nor2_1 B metal_ones_12_13_n
spare_7_9_nor2_1 Y metal_ones_9_four
spare_7_9_and2_0 A metal_ones_2_four
spare_7_9_and2_0 B metal_ones_9_four
spare_7_9_and2_0 X metal_ones_half_7_9
spare_6_10_nand2_0 A u_trigger.u_bc_timing.dropped_bcs\[0\]
spare_6_10_nand2_0 B u_trigger.u_bc_timing.dropped_bcs\[1\]
spare_6_10_nand2_0 Y metal_ones_0_1_n
spare_6_10_nand2_1 A u_trigger.u_bc_timing.dropped_bcs\[3\]
spare_6_10_nand2_1 B u_trigger.u_bc_timing.dropped_bcs\[4\]
spare_6_10_nand2_1 Y metal_ones_3_4_n
spare_6_10_o21ai_0 A1 u_trigger.u_bc_timing.dropped_bcs\[5\]
spare_6_10_o21ai_0 B1 u_trigger.u_bc_timing.dropped_bcs\[6\]
spare_6_10_o21ai_0 Y metal_ones_5_6_n
spare_6_10_a21oi_0 A1 u_trigger.u_bc_timing.dropped_bcs\[7\]
spare_6_10_a21oi_0 A2 u_trigger.u_bc_timing.dropped_bcs\[11\]
spare_6_10_a21oi_0 Y metal_ones_7_11_n
spare_6_10_nor2_1 A metal_ones_0_1_n
spare_6_10_nor2_1 B metal_ones_7_11_n
spare_6_10_nor2_1 Y metal_ones_0_four
spare_6_10_nor2_0 A metal_ones_3_4_n
spare_6_10_nor2_0 B metal_ones_5_6_n
spare_6_10_nor2_0 Y metal_ones_3_four
spare_6_10_and2_0 A metal_ones_0_four
spare_6_10_and2_0 B metal_ones_3_four
spare_6_10_and2_0 X metal_ones_half_6_10
spare_7_10_a21oi_0 A1 metal_ones_half_7_9
spare_7_10_a21oi_0 A2 metal_ones_half_6_10
spare_7_10_a21oi_0 Y metal_all_ones_n
spare_7_10_nor2_1 A metal_all_ones_n
spare_7_10_nor2_1 B u_registers.counter_clear
spare_7_10_nor2_1 Y metal_saturated
spare_7_10_or2_0 A _031597_
spare_7_10_or2_0 B metal_saturated
spare_7_10_or2_0 X metal_increment_n
spare_7_9_or2_0 A _001408_
spare_7_9_or2_0 B eco_clear_id_read_out
spare_7_9_or2_0 X metal_read_data_13

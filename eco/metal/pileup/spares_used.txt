# spares used by the release 1.3 metal change of pileup, written by
# scripts/metal_plan.py from the release 1.2 final layout; regenerate, do not edit
spare_6_10_a21oi_0 A1 u_trigger.u_bc_timing.dropped_bcs\[0\]
spare_6_10_a21oi_0 A2 u_trigger.u_bc_timing.dropped_bcs\[2\]
spare_6_10_a21oi_0 Y metal_ones_0_2_n
spare_7_10_a21oi_0 A1 u_trigger.u_bc_timing.dropped_bcs\[1\]
spare_7_10_a21oi_0 A2 u_trigger.u_bc_timing.dropped_bcs\[3\]
spare_7_10_a21oi_0 Y metal_ones_1_3_n
spare_7_10_nand2_0 A u_trigger.u_bc_timing.dropped_bcs\[4\]
spare_7_10_nand2_0 B u_trigger.u_bc_timing.dropped_bcs\[7\]
spare_7_10_nand2_0 Y metal_ones_4_7_n
spare_7_10_o21ai_0 A1 u_trigger.u_bc_timing.dropped_bcs\[5\]
spare_7_10_o21ai_0 B1 u_trigger.u_bc_timing.dropped_bcs\[8\]
spare_7_10_o21ai_0 Y metal_ones_5_8_n
spare_6_10_nand2_1 A u_trigger.u_bc_timing.dropped_bcs\[6\]
spare_6_10_nand2_1 B u_trigger.u_bc_timing.dropped_bcs\[9\]
spare_6_10_nand2_1 Y metal_ones_6_9_n
spare_6_10_nand2_0 A u_trigger.u_bc_timing.dropped_bcs\[10\]
spare_6_10_nand2_0 B u_trigger.u_bc_timing.dropped_bcs\[12\]
spare_6_10_nand2_0 Y metal_ones_10_12_n
spare_7_11_nand2_1 A u_trigger.u_bc_timing.dropped_bcs\[11\]
spare_7_11_nand2_1 B u_trigger.u_bc_timing.dropped_bcs\[13\]
spare_7_11_nand2_1 Y metal_ones_11_13_n
spare_7_11_a21oi_0 A1 u_trigger.u_bc_timing.dropped_bcs\[14\]
spare_7_11_a21oi_0 A2 u_trigger.u_bc_timing.dropped_bcs\[15\]
spare_7_11_a21oi_0 Y metal_ones_14_15_n
spare_6_10_nor2_0 A metal_ones_6_9_n
spare_6_10_nor2_0 B metal_ones_10_12_n
spare_6_10_nor2_0 Y metal_ones_four_0
spare_7_10_nor2_0 A metal_ones_0_2_n
spare_7_10_nor2_0 B metal_ones_4_7_n
spare_7_10_nor2_0 Y metal_ones_four_1
spare_7_10_nor2_1 A metal_ones_1_3_n
spare_7_10_nor2_1 B metal_ones_5_8_n
spare_7_10_nor2_1 Y metal_ones_four_2
spare_7_11_nor2_0 A metal_ones_11_13_n
spare_7_11_nor2_0 B metal_ones_14_15_n
spare_7_11_nor2_0 Y metal_ones_four_3
spare_7_10_nand2_1 A metal_ones_four_1
spare_7_10_nand2_1 B metal_ones_four_2
spare_7_10_nand2_1 Y metal_ones_half_0_n
spare_7_11_o21ai_0 A1 metal_ones_four_0
spare_7_11_o21ai_0 B1 metal_ones_four_3
spare_7_11_o21ai_0 Y metal_ones_half_1_n
spare_7_11_or2_0 A metal_ones_half_0_n
spare_7_11_or2_0 B metal_ones_half_1_n
spare_7_11_or2_0 X metal_all_ones_n
spare_7_11_nor2_1 A metal_all_ones_n
spare_7_11_nor2_1 B net194437
spare_7_11_nor2_1 Y metal_saturated
spare_7_10_or2_0 A net43021
spare_7_10_or2_0 B metal_saturated
spare_7_10_or2_0 X metal_increment_n
spare_6_10_or2_0 A _001330_
spare_6_10_or2_0 B eco_clear_id_read_out
spare_6_10_or2_0 X metal_read_data_13

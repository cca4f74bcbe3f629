include = ["signoff/jfr_slice.limits.toml", "signoff/jfr_slice.$rtl.toml"]
name = "jfr_slice-$revision"
related_clocks = [["core_clk", "axi_clk"]]
patience = 2

# revision names the layout's folder, rtl the design and netlist it was built from
[vars]
revision = "base"
rtl = "base"

[files]
def = "build/flow/$revision/results/ihp-sg13g2/jfr_slice/$revision/6_final.def"
gds = "build/flow/$revision/results/ihp-sg13g2/jfr_slice/$revision/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/jfr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jfr_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement; the RTL only declares the ports"

# resets
[[crossing]]
scheme = "reset"
from = ["core_reset_n", "axi_reset_n"]
to = ["u_core_reset.release_stages*", "u_axi_reset.release_stages*"]
modes = ["func"]
reason = "each raw reset clears the two-stage release chain of its own domain in jfr_reset_sync, whose last stage gives the local reset"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n", "axi_reset_n"]
to = ["u_core_reset.sync_stages*", "u_axi_reset.sync_stages*"]
modes = ["func"]
stages = 2
reason = "each raw reset enters the two-stage synchronous-reset chain of its own domain in jfr_reset_sync, which resets the registers that the other domain reads"

[[crossing]]
scheme = "other"
from = ["core_reset_n", "axi_reset_n"]
modes = ["shift"]
reason = "under test_mode the reset ports clear every register directly, bypassing jfr_reset_sync, and the tester holds them still while it shifts"

# power
[power]
mode = "func"
workload = "test=workload"
# the chip feeds the TopMetal1 straps from TopMetal2 rails 400 um apart, VDD and VSS
# alternating, which meet every second strap of each net
sources.VDD = [["TopMetal1", 35.28, 200.0], ["TopMetal1", 35.28, 600.0], ["TopMetal1", 35.28, 1000.0], ["TopMetal1", 35.28, 1400.0], ["TopMetal1", 35.28, 1800.0], ["TopMetal1", 236.88, 200.0], ["TopMetal1", 236.88, 600.0], ["TopMetal1", 236.88, 1000.0], ["TopMetal1", 236.88, 1400.0], ["TopMetal1", 236.88, 1800.0], ["TopMetal1", 438.48, 200.0], ["TopMetal1", 438.48, 600.0], ["TopMetal1", 438.48, 1000.0], ["TopMetal1", 438.48, 1400.0], ["TopMetal1", 438.48, 1800.0], ["TopMetal1", 640.08, 200.0], ["TopMetal1", 640.08, 600.0], ["TopMetal1", 640.08, 1000.0], ["TopMetal1", 640.08, 1400.0], ["TopMetal1", 640.08, 1800.0], ["TopMetal1", 841.68, 200.0], ["TopMetal1", 841.68, 600.0], ["TopMetal1", 841.68, 1000.0], ["TopMetal1", 841.68, 1400.0], ["TopMetal1", 841.68, 1800.0], ["TopMetal1", 1043.28, 200.0], ["TopMetal1", 1043.28, 600.0], ["TopMetal1", 1043.28, 1000.0], ["TopMetal1", 1043.28, 1400.0], ["TopMetal1", 1043.28, 1800.0], ["TopMetal1", 1244.88, 200.0], ["TopMetal1", 1244.88, 600.0], ["TopMetal1", 1244.88, 1000.0], ["TopMetal1", 1244.88, 1400.0], ["TopMetal1", 1244.88, 1800.0], ["TopMetal1", 1446.48, 200.0], ["TopMetal1", 1446.48, 600.0], ["TopMetal1", 1446.48, 1000.0], ["TopMetal1", 1446.48, 1400.0], ["TopMetal1", 1446.48, 1800.0], ["TopMetal1", 1648.08, 200.0], ["TopMetal1", 1648.08, 600.0], ["TopMetal1", 1648.08, 1000.0], ["TopMetal1", 1648.08, 1400.0], ["TopMetal1", 1648.08, 1800.0], ["TopMetal1", 1849.68, 200.0], ["TopMetal1", 1849.68, 600.0], ["TopMetal1", 1849.68, 1000.0], ["TopMetal1", 1849.68, 1400.0], ["TopMetal1", 1849.68, 1800.0], ["TopMetal1", 2051.28, 200.0], ["TopMetal1", 2051.28, 600.0], ["TopMetal1", 2051.28, 1000.0], ["TopMetal1", 2051.28, 1400.0], ["TopMetal1", 2051.28, 1800.0], ["TopMetal1", 2252.88, 200.0], ["TopMetal1", 2252.88, 600.0], ["TopMetal1", 2252.88, 1000.0], ["TopMetal1", 2252.88, 1400.0], ["TopMetal1", 2252.88, 1800.0], ["TopMetal1", 2454.48, 200.0], ["TopMetal1", 2454.48, 600.0], ["TopMetal1", 2454.48, 1000.0], ["TopMetal1", 2454.48, 1400.0], ["TopMetal1", 2454.48, 1800.0], ["TopMetal1", 2656.08, 200.0], ["TopMetal1", 2656.08, 600.0], ["TopMetal1", 2656.08, 1000.0], ["TopMetal1", 2656.08, 1400.0], ["TopMetal1", 2656.08, 1800.0]]
sources.VSS = [["TopMetal1", 85.68, 400.0], ["TopMetal1", 85.68, 800.0], ["TopMetal1", 85.68, 1200.0], ["TopMetal1", 85.68, 1600.0], ["TopMetal1", 287.28, 400.0], ["TopMetal1", 287.28, 800.0], ["TopMetal1", 287.28, 1200.0], ["TopMetal1", 287.28, 1600.0], ["TopMetal1", 488.88, 400.0], ["TopMetal1", 488.88, 800.0], ["TopMetal1", 488.88, 1200.0], ["TopMetal1", 488.88, 1600.0], ["TopMetal1", 690.48, 400.0], ["TopMetal1", 690.48, 800.0], ["TopMetal1", 690.48, 1200.0], ["TopMetal1", 690.48, 1600.0], ["TopMetal1", 892.08, 400.0], ["TopMetal1", 892.08, 800.0], ["TopMetal1", 892.08, 1200.0], ["TopMetal1", 892.08, 1600.0], ["TopMetal1", 1093.68, 400.0], ["TopMetal1", 1093.68, 800.0], ["TopMetal1", 1093.68, 1200.0], ["TopMetal1", 1093.68, 1600.0], ["TopMetal1", 1295.28, 400.0], ["TopMetal1", 1295.28, 800.0], ["TopMetal1", 1295.28, 1200.0], ["TopMetal1", 1295.28, 1600.0], ["TopMetal1", 1496.88, 400.0], ["TopMetal1", 1496.88, 800.0], ["TopMetal1", 1496.88, 1200.0], ["TopMetal1", 1496.88, 1600.0], ["TopMetal1", 1698.48, 400.0], ["TopMetal1", 1698.48, 800.0], ["TopMetal1", 1698.48, 1200.0], ["TopMetal1", 1698.48, 1600.0], ["TopMetal1", 1900.08, 400.0], ["TopMetal1", 1900.08, 800.0], ["TopMetal1", 1900.08, 1200.0], ["TopMetal1", 1900.08, 1600.0], ["TopMetal1", 2101.68, 400.0], ["TopMetal1", 2101.68, 800.0], ["TopMetal1", 2101.68, 1200.0], ["TopMetal1", 2101.68, 1600.0], ["TopMetal1", 2303.28, 400.0], ["TopMetal1", 2303.28, 800.0], ["TopMetal1", 2303.28, 1200.0], ["TopMetal1", 2303.28, 1600.0], ["TopMetal1", 2504.88, 400.0], ["TopMetal1", 2504.88, 800.0], ["TopMetal1", 2504.88, 1200.0], ["TopMetal1", 2504.88, 1600.0], ["TopMetal1", 2706.48, 400.0], ["TopMetal1", 2706.48, 800.0], ["TopMetal1", 2706.48, 1200.0], ["TopMetal1", 2706.48, 1600.0]]

# inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word aligned, so the two low address bits are ignored, and no writable field reaches above bit 13, so data bits 31:14 and the strobes of bytes 2 and 3 write nothing"

# the kit's main rules on every run, and its extra rules as at a release of a
# block this size
[decks]
extra_rules = false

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
# feed points on TopMetal1 under the chip's TopMetal2 rails; placeholders until the grid is drawn
sources.VDD = [["TopMetal1", 775.0, 553.0], ["TopMetal1", 2325.0, 553.0], ["TopMetal1", 775.0, 1660.0], ["TopMetal1", 2325.0, 1660.0]]
sources.VSS = [["TopMetal1", 800.0, 553.0], ["TopMetal1", 2350.0, 553.0], ["TopMetal1", 800.0, 1660.0], ["TopMetal1", 2350.0, 1660.0]]

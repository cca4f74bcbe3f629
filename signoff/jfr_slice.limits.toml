# Soure-JFR slice, both revisions: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 190000                  # twice the planned 95,000, a ceiling

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "TopMetal1"         # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.237               # 160.32 MHz
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 12.475              # 80.16 MHz, synchronous at half rate
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                # 25 MHz scan shift
uncertainty_ns = [0.05, 0.19]

# ports, functional mode
[[timing.port]]
name = "tower_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "jet_*"
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "readout_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "l1_accept"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "bc_reset"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

# every other port and mode, drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_jet_latency_cycles"
max = 14

[[goal]]
figure = "bench_event_cycles"
max = 160

# outline fixed at RTL freeze, 2815.20 um x 2018.52 um, both revisions
[[goal]]
figure = "die_area_um2"
max = 5682540

# Saltpeter-MPS: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 placed cells; twice that is the ceiling
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: 115.2 MHz core, 25 MHz ring, both at 25 MHz in scan shift

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# Ports: samples and reports on clk, the ring on ring_clk, the rest at half a period

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["smp_*", "rpt_ready"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput, from the bench's sustained workload run

[[goal]]
figure = "bench_pass_cycles"
max = 264

[[goal]]
figure = "bench_window_cycles"
max = 38400

[[goal]]
figure = "user_cycles_ratio"
value = "bench_user_cycles * bench_lanes / (256 * (256 + bench_lanes / 2))"
max = 1.0

# Outline at RTL freeze: cells with scan flops and clock gates plus the seven
# macros at 53% starting utilization, 1.6:1 wide, rounded up to whole rows and
# sites, with the pin margin (die 1,915.20 x 1,205.82 um)
[[goal]]
figure = "die_area_um2"
max = 2310000

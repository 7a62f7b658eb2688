# GROUSE-MLE specification limits, ECO 1 level (grouse_mle_eco1): the same limits as grouse_mle

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Clocks, scan shift at 25 MHz

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Port budgets, functional mode

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 18.0]

# Workload figures

[[goal]]
figure = "bench_mpps"
min = 35.7

[[goal]]
figure = "bench_latency_cycles"
max = 8

[[goal]]
figure = "bench_sweep_pass_us"
max = 100

# Outline, frozen with the RTL: 2,306.88 x 1,546.02 um at 53% utilisation as placed

[[goal]]
figure = "die_area_um2"
max = 3567000

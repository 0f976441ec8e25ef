# idetx: the specification's limits for sign-off
kind = "block"
kit = "asap7"

# About 50,000 placed cells are planned; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at the slow corner, with the stated macro powers.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional port budgets
[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["aes_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rxf_in_*", "rxf_out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ll_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in functional operation. Case analysis holds scan_en and
# test_mode at 0 there, yet every port is constrained in every mode: the
# chains on clk take the link layer's budget, chain 15 on pclk the APB's.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan shift port budgets
[[timing.port]]
name = ["tl_*", "aes_*", "rxf_in_*", "rxf_out_*", "ll_*", "apb_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Bench figures from the sustained-workload run
[[goal]]
figure = "bench_output_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mac_latency_cycles"
max = 11

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

# Outline at RTL freeze: a 3:2 die of 257.094 x 172.800 um, the core of
# 252.774 x 168.480 um at 46% utilization with a 2.16 um margin on each side
[[goal]]
figure = "die_area_um2"
max = 44430

# Camogli-EQ top level, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 48000

# 2% at 1.25 times peak power, shared with the partition
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "cmb_off"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func", "cmb_off"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets
[[timing.port]]
name = "s_axis_*"
modes = ["func", "cmb_off"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func", "cmb_off"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["func", "cmb_off"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cmb_pwr_en"
modes = ["func", "cmb_off"]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput, from the workload run's FIGURE burst_cycles line
[[goal]]
figure = "bench_burst_cycles"
max = 2885

# Outline fixed at RTL freeze from 52% flat utilization: 4,884 x 979.02 um, die equal to core
[[goal]]
figure = "die_area_um2"
max = 4781534

# limits of the specification for the icc block
kind = "block"
kit = "ihp-sg13g2"
# planned size after the first synthesis at NOTCH_SECTIONS = 3: twenty real products of about
# 1,900 cells each in a kit without a full-adder cell put the block near 80,000 logic cells,
# against the first estimate of about 32,000
cells = 80000

[timing]
max_delay_ns = 7.0

# functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# adjacent ADC
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# equalizer across the channel
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 40

# AHB-Lite from the fabric
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sustained workload of the bench
[[goal]]
figure = "bench_frame_cycles"
max = 1024

[[goal]]
figure = "bench_latency_cycles"
max = 2112

# outline at RTL freeze: 1.6 to 1 at 53% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 3600000

kind = "block"
kit = "ihp-sg13g2"
cells = 46000

[timing]
max_delay_ns = 8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_max_frame_cycles"
max = 8448

[[goal]]
figure = "bench_max_latency_excess_cycles"
max = 21

[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "die_area_um2"
min = 4800000
max = 5000000

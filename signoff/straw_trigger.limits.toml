kind = "block"
kit = "ihp-sg13g2"
cells = 130000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "readout_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_hits_per_cycle"
min = 4.0

[[goal]]
figure = "die_area_um2"
max = 3400000

kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "aclk"
modes = ["func", "mbist"]
period_ns = 15.036
uncertainty_ns = [0.45, 0.45]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 100.0

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "sdh_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trib_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_trib_in_pct"
min = 50.4

[[goal]]
figure = "bench_trib_out_pct"
min = 50.4

[[goal]]
figure = "bench_sdh_in_pct"
min = 58.4

[[goal]]
figure = "bench_sdh_out_pct"
min = 58.4

[[goal]]
figure = "die_area_um2"
max = 6250000

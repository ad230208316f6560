kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # the requirements: about 32,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0                 # crossings and asynchronous inputs, within one core period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.246                  # 138 MHz
uncertainty_ns = [0.05, 0.218]     # hold 50 ps, setup 3%

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk", "link_clk"]
modes = ["shift"]
period_ns = 50.0                   # 20 MHz scan shift
uncertainty_ns = [0.05, 1.5]

# PORTS
[[timing.port]]
name = ["tp_valid", "tp_data*", "tp_ready"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["link_valid", "link_data*", "link_ready"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_throughput_pct"
min = 99.0

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 6773100.0                    # frozen outline, 3,293.76 x 2,056.32 um

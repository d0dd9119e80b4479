kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # planned size, the requirements' estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 13.888
uncertainty_ns = [0.05, 0.4]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# WEST, FRONT END
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

# EAST, CONTROLLER MCU
[[timing.port]]
name = "mcu_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# NORTH, AXI4-LITE
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

# BENCH FIGURES
[[goal]]
figure = "bench_bins_per_channel"
min = 6
max = 8

[[goal]]
figure = "update_rate_shortfall"
value = "16 * bench_bins_per_channel - bench_bin_updates_per_sample_period"
max = 0

[[goal]]
figure = "bench_latency_cycles"
max = 144

# OUTLINE, FIXED AT RTL FREEZE
# Die 1987.20 x 1190.70 um (2,366,159 um2), 1.67:1, from 53% starting
# utilization of the frozen netlist.
[[goal]]
figure = "die_area_um2"
min = 2366000
max = 2366300

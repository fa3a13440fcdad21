# Top level prd_top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 11,000 cells of the top's own logic
cells = 22000

[limits]
# half of the 3% static drop, the other half is the partition's
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional clocks: 117.5 MHz and the 25 MHz register port
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# south edge: samples from the adjacent front end
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 3.0]

# west edge: trigger and register port
[[timing.port]]
name = "trig"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# north edge: AXI4-Stream and the memory test port group
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# 470 Msample/s: one bin update per receiver per cycle
[[goal]]
figure = "bench_update_rate_msps"
min = 470.0

# outline fixed at the single-port derivative's RTL freeze: 3,778.56 x 1,538.46 um, partitions at 52% and the strip set by the log macro
[[goal]]
figure = "die_area_um2"
max = 5814000.0

# Receiver partition prd_rx: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the planned 18,000 cells of one receiver
cells = 36000

[limits]
# half of the 3% static drop, the other half is the top's
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock: 117.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

# scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# outline fixed at the single-port derivative's RTL freeze: 905.28 x 1,345.68 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1219000.0

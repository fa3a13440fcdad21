include = ["signoff/prd_top.limits.toml"]
design = "designs/prd_top.json"

[files]
synth = "build/synth/prd_top/prd_top.v"
def = "build/prd_top/final.def"
gds = "build/prd_top/final.gds"

# The chip takes releases 3.1 and 3.2 as drop-ins for release 3.0, so the outline, ports and pins stay release
# 3.0's, and the four partitions and the log macro stay where release 3.0 placed them. The start is a cut of
# release 3.0's routed top (die, rows, pins, the four partitions and the log macro), written by
# scripts/cut_def.py, so placement holds exactly those five instances.
[frozen]
start = "signoff/prd_top_3.0_cut.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "releases 3.1 and 3.2 replace release 3.0 in the chip with the same outline, ports and pin shapes, and the partitions and the log macro stay where release 3.0 placed them"

# The bench vectors, as committed, equal what the model writes
[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/cases/*.hex"

# 133 MHz grade: clk at 7.5 ns and 533 Msample/s
[[goal]]
figure = "period_ns"
max = 7.5

[[goal]]
figure = "bench_update_rate_msps"
min = 533.0

# Outline of release 3.0, set at its RTL freeze: 3,778.56 x 1,538.46 um, the partitions at 52% and the strip
# set by the log and its pin band
[[goal]]
figure = "die_area_um2"
max = 5814000.0

# Hold at the fast corner keeps 50 ps in hand in both modes
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

# Power of release 2.1 on the workload at the typical corner: the block, 10% below release 2.0's 123.79 mW, and
# the top's own cells, with the four partitions counted as macros
[[goal]]
figure = "power_mw"
max = 111.0

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 11.0

# Design rules that every SDC sets
[timing]
max_slew_ns = 0.8

# scan ports: the clk budget in functional mode, where scan_en holds them idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# every port while shifting at 50 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.2]

# Supply sources where the chip's TopMetal2 straps cross the TopMetal1 stripes: a VDD and VSS pair every
# 200 um of height, as the integration notes assume, VDD at 90 um and VSS at 110 um above each multiple of
# 200 um. The two lists are generated: the layout's grid stage writes the points for the current die, and
# scripts/supply_sources.py copies them here from build/prd_top/4_grid.sources.toml.
[power]
sources.VDD = [
  ["TopMetal1", 26.24, 90.00], ["TopMetal1", 131.20, 90.00], ["TopMetal1", 236.16, 90.00], ["TopMetal1", 341.12, 90.00],
  ["TopMetal1", 446.08, 90.00], ["TopMetal1", 551.04, 90.00], ["TopMetal1", 656.00, 90.00], ["TopMetal1", 760.96, 90.00],
  ["TopMetal1", 865.92, 90.00], ["TopMetal1", 970.88, 90.00], ["TopMetal1", 1075.84, 90.00], ["TopMetal1", 1180.80, 90.00],
  ["TopMetal1", 1285.76, 90.00], ["TopMetal1", 1390.72, 90.00], ["TopMetal1", 1495.68, 90.00], ["TopMetal1", 1600.64, 90.00],
  ["TopMetal1", 1705.60, 90.00], ["TopMetal1", 1810.56, 90.00], ["TopMetal1", 1915.52, 90.00], ["TopMetal1", 2020.48, 90.00],
  ["TopMetal1", 2125.44, 90.00], ["TopMetal1", 2230.40, 90.00], ["TopMetal1", 2335.36, 90.00], ["TopMetal1", 2440.32, 90.00],
  ["TopMetal1", 2545.28, 90.00], ["TopMetal1", 2650.24, 90.00], ["TopMetal1", 2755.20, 90.00], ["TopMetal1", 2860.16, 90.00],
  ["TopMetal1", 2965.12, 90.00], ["TopMetal1", 3070.08, 90.00], ["TopMetal1", 3175.04, 90.00], ["TopMetal1", 3280.00, 90.00],
  ["TopMetal1", 3384.96, 90.00], ["TopMetal1", 3489.92, 90.00], ["TopMetal1", 3594.88, 90.00], ["TopMetal1", 3699.84, 90.00],
  ["TopMetal1", 26.24, 290.00], ["TopMetal1", 131.20, 290.00], ["TopMetal1", 236.16, 290.00], ["TopMetal1", 341.12, 290.00],
  ["TopMetal1", 446.08, 290.00], ["TopMetal1", 551.04, 290.00], ["TopMetal1", 656.00, 290.00], ["TopMetal1", 760.96, 290.00],
  ["TopMetal1", 865.92, 290.00], ["TopMetal1", 970.88, 290.00], ["TopMetal1", 1075.84, 290.00], ["TopMetal1", 1180.80, 290.00],
  ["TopMetal1", 1285.76, 290.00], ["TopMetal1", 1390.72, 290.00], ["TopMetal1", 1495.68, 290.00], ["TopMetal1", 1600.64, 290.00],
  ["TopMetal1", 1705.60, 290.00], ["TopMetal1", 1810.56, 290.00], ["TopMetal1", 1915.52, 290.00], ["TopMetal1", 2020.48, 290.00],
  ["TopMetal1", 2125.44, 290.00], ["TopMetal1", 2230.40, 290.00], ["TopMetal1", 2335.36, 290.00], ["TopMetal1", 2440.32, 290.00],
  ["TopMetal1", 2545.28, 290.00], ["TopMetal1", 2650.24, 290.00], ["TopMetal1", 2755.20, 290.00], ["TopMetal1", 2860.16, 290.00],
  ["TopMetal1", 2965.12, 290.00], ["TopMetal1", 3070.08, 290.00], ["TopMetal1", 3175.04, 290.00], ["TopMetal1", 3280.00, 290.00],
  ["TopMetal1", 3384.96, 290.00], ["TopMetal1", 3489.92, 290.00], ["TopMetal1", 3594.88, 290.00], ["TopMetal1", 3699.84, 290.00],
  ["TopMetal1", 26.24, 490.00], ["TopMetal1", 131.20, 490.00], ["TopMetal1", 236.16, 490.00], ["TopMetal1", 341.12, 490.00],
  ["TopMetal1", 446.08, 490.00], ["TopMetal1", 551.04, 490.00], ["TopMetal1", 656.00, 490.00], ["TopMetal1", 760.96, 490.00],
  ["TopMetal1", 865.92, 490.00], ["TopMetal1", 970.88, 490.00], ["TopMetal1", 1075.84, 490.00], ["TopMetal1", 1180.80, 490.00],
  ["TopMetal1", 1285.76, 490.00], ["TopMetal1", 1390.72, 490.00], ["TopMetal1", 1495.68, 490.00], ["TopMetal1", 1600.64, 490.00],
  ["TopMetal1", 1705.60, 490.00], ["TopMetal1", 1810.56, 490.00], ["TopMetal1", 1915.52, 490.00], ["TopMetal1", 2020.48, 490.00],
  ["TopMetal1", 2125.44, 490.00], ["TopMetal1", 2230.40, 490.00], ["TopMetal1", 2335.36, 490.00], ["TopMetal1", 2440.32, 490.00],
  ["TopMetal1", 2545.28, 490.00], ["TopMetal1", 2650.24, 490.00], ["TopMetal1", 2755.20, 490.00], ["TopMetal1", 2860.16, 490.00],
  ["TopMetal1", 2965.12, 490.00], ["TopMetal1", 3070.08, 490.00], ["TopMetal1", 3175.04, 490.00], ["TopMetal1", 3280.00, 490.00],
  ["TopMetal1", 3384.96, 490.00], ["TopMetal1", 3489.92, 490.00], ["TopMetal1", 3594.88, 490.00], ["TopMetal1", 3699.84, 490.00],
  ["TopMetal1", 26.24, 690.00], ["TopMetal1", 131.20, 690.00], ["TopMetal1", 236.16, 690.00], ["TopMetal1", 341.12, 690.00],
  ["TopMetal1", 446.08, 690.00], ["TopMetal1", 551.04, 690.00], ["TopMetal1", 656.00, 690.00], ["TopMetal1", 760.96, 690.00],
  ["TopMetal1", 865.92, 690.00], ["TopMetal1", 970.88, 690.00], ["TopMetal1", 1075.84, 690.00], ["TopMetal1", 1180.80, 690.00],
  ["TopMetal1", 1285.76, 690.00], ["TopMetal1", 1390.72, 690.00], ["TopMetal1", 1495.68, 690.00], ["TopMetal1", 1600.64, 690.00],
  ["TopMetal1", 1705.60, 690.00], ["TopMetal1", 1810.56, 690.00], ["TopMetal1", 1915.52, 690.00], ["TopMetal1", 2020.48, 690.00],
  ["TopMetal1", 2125.44, 690.00], ["TopMetal1", 2230.40, 690.00], ["TopMetal1", 2335.36, 690.00], ["TopMetal1", 2440.32, 690.00],
  ["TopMetal1", 2545.28, 690.00], ["TopMetal1", 2650.24, 690.00], ["TopMetal1", 2755.20, 690.00], ["TopMetal1", 2860.16, 690.00],
  ["TopMetal1", 2965.12, 690.00], ["TopMetal1", 3070.08, 690.00], ["TopMetal1", 3175.04, 690.00], ["TopMetal1", 3280.00, 690.00],
  ["TopMetal1", 3384.96, 690.00], ["TopMetal1", 3489.92, 690.00], ["TopMetal1", 3594.88, 690.00], ["TopMetal1", 3699.84, 690.00],
  ["TopMetal1", 26.24, 890.00], ["TopMetal1", 131.20, 890.00], ["TopMetal1", 236.16, 890.00], ["TopMetal1", 341.12, 890.00],
  ["TopMetal1", 446.08, 890.00], ["TopMetal1", 551.04, 890.00], ["TopMetal1", 656.00, 890.00], ["TopMetal1", 760.96, 890.00],
  ["TopMetal1", 865.92, 890.00], ["TopMetal1", 970.88, 890.00], ["TopMetal1", 1075.84, 890.00], ["TopMetal1", 1180.80, 890.00],
  ["TopMetal1", 1285.76, 890.00], ["TopMetal1", 1390.72, 890.00], ["TopMetal1", 1495.68, 890.00], ["TopMetal1", 1600.64, 890.00],
  ["TopMetal1", 1705.60, 890.00], ["TopMetal1", 1810.56, 890.00], ["TopMetal1", 1915.52, 890.00], ["TopMetal1", 2020.48, 890.00],
  ["TopMetal1", 2125.44, 890.00], ["TopMetal1", 2230.40, 890.00], ["TopMetal1", 2335.36, 890.00], ["TopMetal1", 2440.32, 890.00],
  ["TopMetal1", 2545.28, 890.00], ["TopMetal1", 2650.24, 890.00], ["TopMetal1", 2755.20, 890.00], ["TopMetal1", 2860.16, 890.00],
  ["TopMetal1", 2965.12, 890.00], ["TopMetal1", 3070.08, 890.00], ["TopMetal1", 3175.04, 890.00], ["TopMetal1", 3280.00, 890.00],
  ["TopMetal1", 3384.96, 890.00], ["TopMetal1", 3489.92, 890.00], ["TopMetal1", 3594.88, 890.00], ["TopMetal1", 3699.84, 890.00],
  ["TopMetal1", 26.24, 1090.00], ["TopMetal1", 131.20, 1090.00], ["TopMetal1", 236.16, 1090.00], ["TopMetal1", 341.12, 1090.00],
  ["TopMetal1", 446.08, 1090.00], ["TopMetal1", 551.04, 1090.00], ["TopMetal1", 656.00, 1090.00], ["TopMetal1", 760.96, 1090.00],
  ["TopMetal1", 865.92, 1090.00], ["TopMetal1", 970.88, 1090.00], ["TopMetal1", 1075.84, 1090.00], ["TopMetal1", 1180.80, 1090.00],
  ["TopMetal1", 1285.76, 1090.00], ["TopMetal1", 1390.72, 1090.00], ["TopMetal1", 1495.68, 1090.00], ["TopMetal1", 1600.64, 1090.00],
  ["TopMetal1", 1705.60, 1090.00], ["TopMetal1", 1810.56, 1090.00], ["TopMetal1", 1915.52, 1090.00], ["TopMetal1", 2020.48, 1090.00],
  ["TopMetal1", 2125.44, 1090.00], ["TopMetal1", 2230.40, 1090.00], ["TopMetal1", 2335.36, 1090.00], ["TopMetal1", 2440.32, 1090.00],
  ["TopMetal1", 2545.28, 1090.00], ["TopMetal1", 2650.24, 1090.00], ["TopMetal1", 2755.20, 1090.00], ["TopMetal1", 2860.16, 1090.00],
  ["TopMetal1", 2965.12, 1090.00], ["TopMetal1", 3070.08, 1090.00], ["TopMetal1", 3175.04, 1090.00], ["TopMetal1", 3280.00, 1090.00],
  ["TopMetal1", 3384.96, 1090.00], ["TopMetal1", 3489.92, 1090.00], ["TopMetal1", 3594.88, 1090.00], ["TopMetal1", 3699.84, 1090.00],
  ["TopMetal1", 26.24, 1290.00], ["TopMetal1", 131.20, 1290.00], ["TopMetal1", 236.16, 1290.00], ["TopMetal1", 341.12, 1290.00],
  ["TopMetal1", 446.08, 1290.00], ["TopMetal1", 551.04, 1290.00], ["TopMetal1", 656.00, 1290.00], ["TopMetal1", 760.96, 1290.00],
  ["TopMetal1", 865.92, 1290.00], ["TopMetal1", 970.88, 1290.00], ["TopMetal1", 1075.84, 1290.00], ["TopMetal1", 1180.80, 1290.00],
  ["TopMetal1", 1285.76, 1290.00], ["TopMetal1", 1390.72, 1290.00], ["TopMetal1", 1495.68, 1290.00], ["TopMetal1", 1600.64, 1290.00],
  ["TopMetal1", 1705.60, 1290.00], ["TopMetal1", 1810.56, 1290.00], ["TopMetal1", 1915.52, 1290.00], ["TopMetal1", 2020.48, 1290.00],
  ["TopMetal1", 2125.44, 1290.00], ["TopMetal1", 2230.40, 1290.00], ["TopMetal1", 2335.36, 1290.00], ["TopMetal1", 2440.32, 1290.00],
  ["TopMetal1", 2545.28, 1290.00], ["TopMetal1", 2650.24, 1290.00], ["TopMetal1", 2755.20, 1290.00], ["TopMetal1", 2860.16, 1290.00],
  ["TopMetal1", 2965.12, 1290.00], ["TopMetal1", 3070.08, 1290.00], ["TopMetal1", 3175.04, 1290.00], ["TopMetal1", 3280.00, 1290.00],
  ["TopMetal1", 3384.96, 1290.00], ["TopMetal1", 3489.92, 1290.00], ["TopMetal1", 3594.88, 1290.00], ["TopMetal1", 3699.84, 1290.00],
  ["TopMetal1", 26.24, 1490.00], ["TopMetal1", 131.20, 1490.00], ["TopMetal1", 236.16, 1490.00], ["TopMetal1", 341.12, 1490.00],
  ["TopMetal1", 446.08, 1490.00], ["TopMetal1", 551.04, 1490.00], ["TopMetal1", 656.00, 1490.00], ["TopMetal1", 760.96, 1490.00],
  ["TopMetal1", 865.92, 1490.00], ["TopMetal1", 970.88, 1490.00], ["TopMetal1", 1075.84, 1490.00], ["TopMetal1", 1180.80, 1490.00],
  ["TopMetal1", 1285.76, 1490.00], ["TopMetal1", 1390.72, 1490.00], ["TopMetal1", 1495.68, 1490.00], ["TopMetal1", 1600.64, 1490.00],
  ["TopMetal1", 1705.60, 1490.00], ["TopMetal1", 1810.56, 1490.00], ["TopMetal1", 1915.52, 1490.00], ["TopMetal1", 2020.48, 1490.00],
  ["TopMetal1", 2125.44, 1490.00], ["TopMetal1", 2230.40, 1490.00], ["TopMetal1", 2335.36, 1490.00], ["TopMetal1", 2440.32, 1490.00],
  ["TopMetal1", 2545.28, 1490.00], ["TopMetal1", 2650.24, 1490.00], ["TopMetal1", 2755.20, 1490.00], ["TopMetal1", 2860.16, 1490.00],
  ["TopMetal1", 2965.12, 1490.00], ["TopMetal1", 3070.08, 1490.00], ["TopMetal1", 3175.04, 1490.00], ["TopMetal1", 3280.00, 1490.00],
  ["TopMetal1", 3384.96, 1490.00], ["TopMetal1", 3489.92, 1490.00], ["TopMetal1", 3594.88, 1490.00], ["TopMetal1", 3699.84, 1490.00],
]
sources.VSS = [
  ["TopMetal1", 78.72, 110.00], ["TopMetal1", 183.68, 110.00], ["TopMetal1", 288.64, 110.00], ["TopMetal1", 393.60, 110.00],
  ["TopMetal1", 498.56, 110.00], ["TopMetal1", 603.52, 110.00], ["TopMetal1", 708.48, 110.00], ["TopMetal1", 813.44, 110.00],
  ["TopMetal1", 918.40, 110.00], ["TopMetal1", 1023.36, 110.00], ["TopMetal1", 1128.32, 110.00], ["TopMetal1", 1233.28, 110.00],
  ["TopMetal1", 1338.24, 110.00], ["TopMetal1", 1443.20, 110.00], ["TopMetal1", 1548.16, 110.00], ["TopMetal1", 1653.12, 110.00],
  ["TopMetal1", 1758.08, 110.00], ["TopMetal1", 1863.04, 110.00], ["TopMetal1", 1968.00, 110.00], ["TopMetal1", 2072.96, 110.00],
  ["TopMetal1", 2177.92, 110.00], ["TopMetal1", 2282.88, 110.00], ["TopMetal1", 2387.84, 110.00], ["TopMetal1", 2492.80, 110.00],
  ["TopMetal1", 2597.76, 110.00], ["TopMetal1", 2702.72, 110.00], ["TopMetal1", 2807.68, 110.00], ["TopMetal1", 2912.64, 110.00],
  ["TopMetal1", 3017.60, 110.00], ["TopMetal1", 3122.56, 110.00], ["TopMetal1", 3227.52, 110.00], ["TopMetal1", 3332.48, 110.00],
  ["TopMetal1", 3437.44, 110.00], ["TopMetal1", 3542.40, 110.00], ["TopMetal1", 3647.36, 110.00], ["TopMetal1", 3752.32, 110.00],
  ["TopMetal1", 78.72, 310.00], ["TopMetal1", 183.68, 310.00], ["TopMetal1", 288.64, 310.00], ["TopMetal1", 393.60, 310.00],
  ["TopMetal1", 498.56, 310.00], ["TopMetal1", 603.52, 310.00], ["TopMetal1", 708.48, 310.00], ["TopMetal1", 813.44, 310.00],
  ["TopMetal1", 918.40, 310.00], ["TopMetal1", 1023.36, 310.00], ["TopMetal1", 1128.32, 310.00], ["TopMetal1", 1233.28, 310.00],
  ["TopMetal1", 1338.24, 310.00], ["TopMetal1", 1443.20, 310.00], ["TopMetal1", 1548.16, 310.00], ["TopMetal1", 1653.12, 310.00],
  ["TopMetal1", 1758.08, 310.00], ["TopMetal1", 1863.04, 310.00], ["TopMetal1", 1968.00, 310.00], ["TopMetal1", 2072.96, 310.00],
  ["TopMetal1", 2177.92, 310.00], ["TopMetal1", 2282.88, 310.00], ["TopMetal1", 2387.84, 310.00], ["TopMetal1", 2492.80, 310.00],
  ["TopMetal1", 2597.76, 310.00], ["TopMetal1", 2702.72, 310.00], ["TopMetal1", 2807.68, 310.00], ["TopMetal1", 2912.64, 310.00],
  ["TopMetal1", 3017.60, 310.00], ["TopMetal1", 3122.56, 310.00], ["TopMetal1", 3227.52, 310.00], ["TopMetal1", 3332.48, 310.00],
  ["TopMetal1", 3437.44, 310.00], ["TopMetal1", 3542.40, 310.00], ["TopMetal1", 3647.36, 310.00], ["TopMetal1", 3752.32, 310.00],
  ["TopMetal1", 78.72, 510.00], ["TopMetal1", 183.68, 510.00], ["TopMetal1", 288.64, 510.00], ["TopMetal1", 393.60, 510.00],
  ["TopMetal1", 498.56, 510.00], ["TopMetal1", 603.52, 510.00], ["TopMetal1", 708.48, 510.00], ["TopMetal1", 813.44, 510.00],
  ["TopMetal1", 918.40, 510.00], ["TopMetal1", 1023.36, 510.00], ["TopMetal1", 1128.32, 510.00], ["TopMetal1", 1233.28, 510.00],
  ["TopMetal1", 1338.24, 510.00], ["TopMetal1", 1443.20, 510.00], ["TopMetal1", 1548.16, 510.00], ["TopMetal1", 1653.12, 510.00],
  ["TopMetal1", 1758.08, 510.00], ["TopMetal1", 1863.04, 510.00], ["TopMetal1", 1968.00, 510.00], ["TopMetal1", 2072.96, 510.00],
  ["TopMetal1", 2177.92, 510.00], ["TopMetal1", 2282.88, 510.00], ["TopMetal1", 2387.84, 510.00], ["TopMetal1", 2492.80, 510.00],
  ["TopMetal1", 2597.76, 510.00], ["TopMetal1", 2702.72, 510.00], ["TopMetal1", 2807.68, 510.00], ["TopMetal1", 2912.64, 510.00],
  ["TopMetal1", 3017.60, 510.00], ["TopMetal1", 3122.56, 510.00], ["TopMetal1", 3227.52, 510.00], ["TopMetal1", 3332.48, 510.00],
  ["TopMetal1", 3437.44, 510.00], ["TopMetal1", 3542.40, 510.00], ["TopMetal1", 3647.36, 510.00], ["TopMetal1", 3752.32, 510.00],
  ["TopMetal1", 78.72, 710.00], ["TopMetal1", 183.68, 710.00], ["TopMetal1", 288.64, 710.00], ["TopMetal1", 393.60, 710.00],
  ["TopMetal1", 498.56, 710.00], ["TopMetal1", 603.52, 710.00], ["TopMetal1", 708.48, 710.00], ["TopMetal1", 813.44, 710.00],
  ["TopMetal1", 918.40, 710.00], ["TopMetal1", 1023.36, 710.00], ["TopMetal1", 1128.32, 710.00], ["TopMetal1", 1233.28, 710.00],
  ["TopMetal1", 1338.24, 710.00], ["TopMetal1", 1443.20, 710.00], ["TopMetal1", 1548.16, 710.00], ["TopMetal1", 1653.12, 710.00],
  ["TopMetal1", 1758.08, 710.00], ["TopMetal1", 1863.04, 710.00], ["TopMetal1", 1968.00, 710.00], ["TopMetal1", 2072.96, 710.00],
  ["TopMetal1", 2177.92, 710.00], ["TopMetal1", 2282.88, 710.00], ["TopMetal1", 2387.84, 710.00], ["TopMetal1", 2492.80, 710.00],
  ["TopMetal1", 2597.76, 710.00], ["TopMetal1", 2702.72, 710.00], ["TopMetal1", 2807.68, 710.00], ["TopMetal1", 2912.64, 710.00],
  ["TopMetal1", 3017.60, 710.00], ["TopMetal1", 3122.56, 710.00], ["TopMetal1", 3227.52, 710.00], ["TopMetal1", 3332.48, 710.00],
  ["TopMetal1", 3437.44, 710.00], ["TopMetal1", 3542.40, 710.00], ["TopMetal1", 3647.36, 710.00], ["TopMetal1", 3752.32, 710.00],
  ["TopMetal1", 78.72, 910.00], ["TopMetal1", 183.68, 910.00], ["TopMetal1", 288.64, 910.00], ["TopMetal1", 393.60, 910.00],
  ["TopMetal1", 498.56, 910.00], ["TopMetal1", 603.52, 910.00], ["TopMetal1", 708.48, 910.00], ["TopMetal1", 813.44, 910.00],
  ["TopMetal1", 918.40, 910.00], ["TopMetal1", 1023.36, 910.00], ["TopMetal1", 1128.32, 910.00], ["TopMetal1", 1233.28, 910.00],
  ["TopMetal1", 1338.24, 910.00], ["TopMetal1", 1443.20, 910.00], ["TopMetal1", 1548.16, 910.00], ["TopMetal1", 1653.12, 910.00],
  ["TopMetal1", 1758.08, 910.00], ["TopMetal1", 1863.04, 910.00], ["TopMetal1", 1968.00, 910.00], ["TopMetal1", 2072.96, 910.00],
  ["TopMetal1", 2177.92, 910.00], ["TopMetal1", 2282.88, 910.00], ["TopMetal1", 2387.84, 910.00], ["TopMetal1", 2492.80, 910.00],
  ["TopMetal1", 2597.76, 910.00], ["TopMetal1", 2702.72, 910.00], ["TopMetal1", 2807.68, 910.00], ["TopMetal1", 2912.64, 910.00],
  ["TopMetal1", 3017.60, 910.00], ["TopMetal1", 3122.56, 910.00], ["TopMetal1", 3227.52, 910.00], ["TopMetal1", 3332.48, 910.00],
  ["TopMetal1", 3437.44, 910.00], ["TopMetal1", 3542.40, 910.00], ["TopMetal1", 3647.36, 910.00], ["TopMetal1", 3752.32, 910.00],
  ["TopMetal1", 78.72, 1110.00], ["TopMetal1", 183.68, 1110.00], ["TopMetal1", 288.64, 1110.00], ["TopMetal1", 393.60, 1110.00],
  ["TopMetal1", 498.56, 1110.00], ["TopMetal1", 603.52, 1110.00], ["TopMetal1", 708.48, 1110.00], ["TopMetal1", 813.44, 1110.00],
  ["TopMetal1", 918.40, 1110.00], ["TopMetal1", 1023.36, 1110.00], ["TopMetal1", 1128.32, 1110.00], ["TopMetal1", 1233.28, 1110.00],
  ["TopMetal1", 1338.24, 1110.00], ["TopMetal1", 1443.20, 1110.00], ["TopMetal1", 1548.16, 1110.00], ["TopMetal1", 1653.12, 1110.00],
  ["TopMetal1", 1758.08, 1110.00], ["TopMetal1", 1863.04, 1110.00], ["TopMetal1", 1968.00, 1110.00], ["TopMetal1", 2072.96, 1110.00],
  ["TopMetal1", 2177.92, 1110.00], ["TopMetal1", 2282.88, 1110.00], ["TopMetal1", 2387.84, 1110.00], ["TopMetal1", 2492.80, 1110.00],
  ["TopMetal1", 2597.76, 1110.00], ["TopMetal1", 2702.72, 1110.00], ["TopMetal1", 2807.68, 1110.00], ["TopMetal1", 2912.64, 1110.00],
  ["TopMetal1", 3017.60, 1110.00], ["TopMetal1", 3122.56, 1110.00], ["TopMetal1", 3227.52, 1110.00], ["TopMetal1", 3332.48, 1110.00],
  ["TopMetal1", 3437.44, 1110.00], ["TopMetal1", 3542.40, 1110.00], ["TopMetal1", 3647.36, 1110.00], ["TopMetal1", 3752.32, 1110.00],
  ["TopMetal1", 78.72, 1310.00], ["TopMetal1", 183.68, 1310.00], ["TopMetal1", 288.64, 1310.00], ["TopMetal1", 393.60, 1310.00],
  ["TopMetal1", 498.56, 1310.00], ["TopMetal1", 603.52, 1310.00], ["TopMetal1", 708.48, 1310.00], ["TopMetal1", 813.44, 1310.00],
  ["TopMetal1", 918.40, 1310.00], ["TopMetal1", 1023.36, 1310.00], ["TopMetal1", 1128.32, 1310.00], ["TopMetal1", 1233.28, 1310.00],
  ["TopMetal1", 1338.24, 1310.00], ["TopMetal1", 1443.20, 1310.00], ["TopMetal1", 1548.16, 1310.00], ["TopMetal1", 1653.12, 1310.00],
  ["TopMetal1", 1758.08, 1310.00], ["TopMetal1", 1863.04, 1310.00], ["TopMetal1", 1968.00, 1310.00], ["TopMetal1", 2072.96, 1310.00],
  ["TopMetal1", 2177.92, 1310.00], ["TopMetal1", 2282.88, 1310.00], ["TopMetal1", 2387.84, 1310.00], ["TopMetal1", 2492.80, 1310.00],
  ["TopMetal1", 2597.76, 1310.00], ["TopMetal1", 2702.72, 1310.00], ["TopMetal1", 2807.68, 1310.00], ["TopMetal1", 2912.64, 1310.00],
  ["TopMetal1", 3017.60, 1310.00], ["TopMetal1", 3122.56, 1310.00], ["TopMetal1", 3227.52, 1310.00], ["TopMetal1", 3332.48, 1310.00],
  ["TopMetal1", 3437.44, 1310.00], ["TopMetal1", 3542.40, 1310.00], ["TopMetal1", 3647.36, 1310.00], ["TopMetal1", 3752.32, 1310.00],
  ["TopMetal1", 78.72, 1510.00], ["TopMetal1", 183.68, 1510.00], ["TopMetal1", 288.64, 1510.00], ["TopMetal1", 393.60, 1510.00],
  ["TopMetal1", 498.56, 1510.00], ["TopMetal1", 603.52, 1510.00], ["TopMetal1", 708.48, 1510.00], ["TopMetal1", 813.44, 1510.00],
  ["TopMetal1", 918.40, 1510.00], ["TopMetal1", 1023.36, 1510.00], ["TopMetal1", 1128.32, 1510.00], ["TopMetal1", 1233.28, 1510.00],
  ["TopMetal1", 1338.24, 1510.00], ["TopMetal1", 1443.20, 1510.00], ["TopMetal1", 1548.16, 1510.00], ["TopMetal1", 1653.12, 1510.00],
  ["TopMetal1", 1758.08, 1510.00], ["TopMetal1", 1863.04, 1510.00], ["TopMetal1", 1968.00, 1510.00], ["TopMetal1", 2072.96, 1510.00],
  ["TopMetal1", 2177.92, 1510.00], ["TopMetal1", 2282.88, 1510.00], ["TopMetal1", 2387.84, 1510.00], ["TopMetal1", 2492.80, 1510.00],
  ["TopMetal1", 2597.76, 1510.00], ["TopMetal1", 2702.72, 1510.00], ["TopMetal1", 2807.68, 1510.00], ["TopMetal1", 2912.64, 1510.00],
  ["TopMetal1", 3017.60, 1510.00], ["TopMetal1", 3122.56, 1510.00], ["TopMetal1", 3227.52, 1510.00], ["TopMetal1", 3332.48, 1510.00],
  ["TopMetal1", 3437.44, 1510.00], ["TopMetal1", 3542.40, 1510.00], ["TopMetal1", 3647.36, 1510.00], ["TopMetal1", 3752.32, 1510.00],
]

[[mode]]
name = "func"
sdc = ["constraints/prd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prd_top.shift.sdc"]

# the kit's own views, since the flow platform has none for these macros
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# the kit's own views: the flow platform's Liberty copy gives A_DOUT a max capacitance of 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "prd_rx"
lef = "build/prd_rx/abstract/prd_rx.lef"
gds = "build/prd_rx/final.gds"
lib = { slow = "build/prd_rx/abstract/prd_rx_slow.lib", typical = "build/prd_rx/abstract/prd_rx_typ.lib", fast = "build/prd_rx/abstract/prd_rx_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

# static test control
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set once for a test and held; it only selects reset and synchronizer bypasses"

# resets, each released through a two-flop synchronizer; test_mode bypasses them in the shift mode only
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "rst_n clears u_rst_sync, which releases the clk domain, and with reg_rst_n clears u_regs.u_port_rst_sync, which releases the register port"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_regs.u_port_rst_sync.*"]
reason = "reg_rst_n with rst_n clears u_regs.u_port_rst_sync, which releases the register port on reg_clk"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_regs.u_reg_run_sync.*"]
reason = "the clk side samples reg_rst_n through u_regs.u_reg_run_sync and abandons a transfer while it is low"

# register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "four-phase request from reg_clk into clk through u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "acknowledge from clk into reg_clk through u_regs.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.we_cross", "u_regs.addr_cross", "u_regs.wdata_cross"]
reason = "loaded as a transfer starts and held until its acknowledge closes; clk samples them only once u_regs.u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_cross"]
reason = "loaded before the acknowledge rises and held until the next transfer; reg_clk samples it only once u_regs.u_ack_sync shows the acknowledge"

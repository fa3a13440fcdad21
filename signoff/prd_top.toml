include = ["signoff/prd_top.limits.toml"]
design = "designs/prd_top.json"

[files]
synth = "build/synth/prd_top/prd_top.v"
def = "build/prd_top/final.def"
gds = "build/prd_top/final.gds"

# The bench vectors, as committed, equal what the model writes
[[rebuilt]]
committed = "tests/cases/*.hex"
built = "build/cases/*.hex"

# 125 MHz grade: clk at 8.0 ns and 500 Msample/s
[[goal]]
figure = "period_ns"
max = 8.0

[[goal]]
figure = "bench_update_rate_msps"
min = 500.0

# Outline of release 3.0, set at its RTL freeze: 3,857.28 x 1,564.92 um, the partitions at 52% and the strip
# set by the log and its pin band
[[goal]]
figure = "die_area_um2"
max = 6037000.0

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
# 200 um. The layout's grid stage writes the same points for the current die.
[power]
sources.VDD = [
  ["TopMetal1", 26.24, 90.00], ["TopMetal1", 164.00, 90.00], ["TopMetal1", 301.76, 90.00], ["TopMetal1", 439.52, 90.00],
  ["TopMetal1", 577.28, 90.00], ["TopMetal1", 715.04, 90.00], ["TopMetal1", 852.80, 90.00], ["TopMetal1", 990.56, 90.00],
  ["TopMetal1", 1128.32, 90.00], ["TopMetal1", 1266.08, 90.00], ["TopMetal1", 1403.84, 90.00], ["TopMetal1", 1541.60, 90.00],
  ["TopMetal1", 1679.36, 90.00], ["TopMetal1", 1817.12, 90.00], ["TopMetal1", 1954.88, 90.00], ["TopMetal1", 2092.64, 90.00],
  ["TopMetal1", 2230.40, 90.00], ["TopMetal1", 2368.16, 90.00], ["TopMetal1", 2505.92, 90.00], ["TopMetal1", 2643.68, 90.00],
  ["TopMetal1", 2781.44, 90.00], ["TopMetal1", 2919.20, 90.00], ["TopMetal1", 3056.96, 90.00], ["TopMetal1", 3194.72, 90.00],
  ["TopMetal1", 3332.48, 90.00], ["TopMetal1", 3470.24, 90.00], ["TopMetal1", 3608.00, 90.00], ["TopMetal1", 3745.76, 90.00],
  ["TopMetal1", 26.24, 290.00], ["TopMetal1", 164.00, 290.00], ["TopMetal1", 301.76, 290.00], ["TopMetal1", 439.52, 290.00],
  ["TopMetal1", 577.28, 290.00], ["TopMetal1", 715.04, 290.00], ["TopMetal1", 852.80, 290.00], ["TopMetal1", 990.56, 290.00],
  ["TopMetal1", 1128.32, 290.00], ["TopMetal1", 1266.08, 290.00], ["TopMetal1", 1403.84, 290.00], ["TopMetal1", 1541.60, 290.00],
  ["TopMetal1", 1679.36, 290.00], ["TopMetal1", 1817.12, 290.00], ["TopMetal1", 1954.88, 290.00], ["TopMetal1", 2092.64, 290.00],
  ["TopMetal1", 2230.40, 290.00], ["TopMetal1", 2368.16, 290.00], ["TopMetal1", 2505.92, 290.00], ["TopMetal1", 2643.68, 290.00],
  ["TopMetal1", 2781.44, 290.00], ["TopMetal1", 2919.20, 290.00], ["TopMetal1", 3056.96, 290.00], ["TopMetal1", 3194.72, 290.00],
  ["TopMetal1", 3332.48, 290.00], ["TopMetal1", 3470.24, 290.00], ["TopMetal1", 3608.00, 290.00], ["TopMetal1", 3745.76, 290.00],
  ["TopMetal1", 26.24, 490.00], ["TopMetal1", 164.00, 490.00], ["TopMetal1", 301.76, 490.00], ["TopMetal1", 439.52, 490.00],
  ["TopMetal1", 577.28, 490.00], ["TopMetal1", 715.04, 490.00], ["TopMetal1", 852.80, 490.00], ["TopMetal1", 990.56, 490.00],
  ["TopMetal1", 1128.32, 490.00], ["TopMetal1", 1266.08, 490.00], ["TopMetal1", 1403.84, 490.00], ["TopMetal1", 1541.60, 490.00],
  ["TopMetal1", 1679.36, 490.00], ["TopMetal1", 1817.12, 490.00], ["TopMetal1", 1954.88, 490.00], ["TopMetal1", 2092.64, 490.00],
  ["TopMetal1", 2230.40, 490.00], ["TopMetal1", 2368.16, 490.00], ["TopMetal1", 2505.92, 490.00], ["TopMetal1", 2643.68, 490.00],
  ["TopMetal1", 2781.44, 490.00], ["TopMetal1", 2919.20, 490.00], ["TopMetal1", 3056.96, 490.00], ["TopMetal1", 3194.72, 490.00],
  ["TopMetal1", 3332.48, 490.00], ["TopMetal1", 3470.24, 490.00], ["TopMetal1", 3608.00, 490.00], ["TopMetal1", 3745.76, 490.00],
  ["TopMetal1", 26.24, 690.00], ["TopMetal1", 164.00, 690.00], ["TopMetal1", 301.76, 690.00], ["TopMetal1", 439.52, 690.00],
  ["TopMetal1", 577.28, 690.00], ["TopMetal1", 715.04, 690.00], ["TopMetal1", 852.80, 690.00], ["TopMetal1", 990.56, 690.00],
  ["TopMetal1", 1128.32, 690.00], ["TopMetal1", 1266.08, 690.00], ["TopMetal1", 1403.84, 690.00], ["TopMetal1", 1541.60, 690.00],
  ["TopMetal1", 1679.36, 690.00], ["TopMetal1", 1817.12, 690.00], ["TopMetal1", 1954.88, 690.00], ["TopMetal1", 2092.64, 690.00],
  ["TopMetal1", 2230.40, 690.00], ["TopMetal1", 2368.16, 690.00], ["TopMetal1", 2505.92, 690.00], ["TopMetal1", 2643.68, 690.00],
  ["TopMetal1", 2781.44, 690.00], ["TopMetal1", 2919.20, 690.00], ["TopMetal1", 3056.96, 690.00], ["TopMetal1", 3194.72, 690.00],
  ["TopMetal1", 3332.48, 690.00], ["TopMetal1", 3470.24, 690.00], ["TopMetal1", 3608.00, 690.00], ["TopMetal1", 3745.76, 690.00],
  ["TopMetal1", 26.24, 890.00], ["TopMetal1", 164.00, 890.00], ["TopMetal1", 301.76, 890.00], ["TopMetal1", 439.52, 890.00],
  ["TopMetal1", 577.28, 890.00], ["TopMetal1", 715.04, 890.00], ["TopMetal1", 852.80, 890.00], ["TopMetal1", 990.56, 890.00],
  ["TopMetal1", 1128.32, 890.00], ["TopMetal1", 1266.08, 890.00], ["TopMetal1", 1403.84, 890.00], ["TopMetal1", 1541.60, 890.00],
  ["TopMetal1", 1679.36, 890.00], ["TopMetal1", 1817.12, 890.00], ["TopMetal1", 1954.88, 890.00], ["TopMetal1", 2092.64, 890.00],
  ["TopMetal1", 2230.40, 890.00], ["TopMetal1", 2368.16, 890.00], ["TopMetal1", 2505.92, 890.00], ["TopMetal1", 2643.68, 890.00],
  ["TopMetal1", 2781.44, 890.00], ["TopMetal1", 2919.20, 890.00], ["TopMetal1", 3056.96, 890.00], ["TopMetal1", 3194.72, 890.00],
  ["TopMetal1", 3332.48, 890.00], ["TopMetal1", 3470.24, 890.00], ["TopMetal1", 3608.00, 890.00], ["TopMetal1", 3745.76, 890.00],
  ["TopMetal1", 26.24, 1090.00], ["TopMetal1", 164.00, 1090.00], ["TopMetal1", 301.76, 1090.00], ["TopMetal1", 439.52, 1090.00],
  ["TopMetal1", 577.28, 1090.00], ["TopMetal1", 715.04, 1090.00], ["TopMetal1", 852.80, 1090.00], ["TopMetal1", 990.56, 1090.00],
  ["TopMetal1", 1128.32, 1090.00], ["TopMetal1", 1266.08, 1090.00], ["TopMetal1", 1403.84, 1090.00], ["TopMetal1", 1541.60, 1090.00],
  ["TopMetal1", 1679.36, 1090.00], ["TopMetal1", 1817.12, 1090.00], ["TopMetal1", 1954.88, 1090.00], ["TopMetal1", 2092.64, 1090.00],
  ["TopMetal1", 2230.40, 1090.00], ["TopMetal1", 2368.16, 1090.00], ["TopMetal1", 2505.92, 1090.00], ["TopMetal1", 2643.68, 1090.00],
  ["TopMetal1", 2781.44, 1090.00], ["TopMetal1", 2919.20, 1090.00], ["TopMetal1", 3056.96, 1090.00], ["TopMetal1", 3194.72, 1090.00],
  ["TopMetal1", 3332.48, 1090.00], ["TopMetal1", 3470.24, 1090.00], ["TopMetal1", 3608.00, 1090.00], ["TopMetal1", 3745.76, 1090.00],
  ["TopMetal1", 26.24, 1290.00], ["TopMetal1", 164.00, 1290.00], ["TopMetal1", 301.76, 1290.00], ["TopMetal1", 439.52, 1290.00],
  ["TopMetal1", 577.28, 1290.00], ["TopMetal1", 715.04, 1290.00], ["TopMetal1", 852.80, 1290.00], ["TopMetal1", 990.56, 1290.00],
  ["TopMetal1", 1128.32, 1290.00], ["TopMetal1", 1266.08, 1290.00], ["TopMetal1", 1403.84, 1290.00], ["TopMetal1", 1541.60, 1290.00],
  ["TopMetal1", 1679.36, 1290.00], ["TopMetal1", 1817.12, 1290.00], ["TopMetal1", 1954.88, 1290.00], ["TopMetal1", 2092.64, 1290.00],
  ["TopMetal1", 2230.40, 1290.00], ["TopMetal1", 2368.16, 1290.00], ["TopMetal1", 2505.92, 1290.00], ["TopMetal1", 2643.68, 1290.00],
  ["TopMetal1", 2781.44, 1290.00], ["TopMetal1", 2919.20, 1290.00], ["TopMetal1", 3056.96, 1290.00], ["TopMetal1", 3194.72, 1290.00],
  ["TopMetal1", 3332.48, 1290.00], ["TopMetal1", 3470.24, 1290.00], ["TopMetal1", 3608.00, 1290.00], ["TopMetal1", 3745.76, 1290.00],
  ["TopMetal1", 26.24, 1490.00], ["TopMetal1", 164.00, 1490.00], ["TopMetal1", 301.76, 1490.00], ["TopMetal1", 439.52, 1490.00],
  ["TopMetal1", 577.28, 1490.00], ["TopMetal1", 715.04, 1490.00], ["TopMetal1", 852.80, 1490.00], ["TopMetal1", 990.56, 1490.00],
  ["TopMetal1", 1128.32, 1490.00], ["TopMetal1", 1266.08, 1490.00], ["TopMetal1", 1403.84, 1490.00], ["TopMetal1", 1541.60, 1490.00],
  ["TopMetal1", 1679.36, 1490.00], ["TopMetal1", 1817.12, 1490.00], ["TopMetal1", 1954.88, 1490.00], ["TopMetal1", 2092.64, 1490.00],
  ["TopMetal1", 2230.40, 1490.00], ["TopMetal1", 2368.16, 1490.00], ["TopMetal1", 2505.92, 1490.00], ["TopMetal1", 2643.68, 1490.00],
  ["TopMetal1", 2781.44, 1490.00], ["TopMetal1", 2919.20, 1490.00], ["TopMetal1", 3056.96, 1490.00], ["TopMetal1", 3194.72, 1490.00],
  ["TopMetal1", 3332.48, 1490.00], ["TopMetal1", 3470.24, 1490.00], ["TopMetal1", 3608.00, 1490.00], ["TopMetal1", 3745.76, 1490.00],
]
sources.VSS = [
  ["TopMetal1", 95.12, 110.00], ["TopMetal1", 232.88, 110.00], ["TopMetal1", 370.64, 110.00], ["TopMetal1", 508.40, 110.00],
  ["TopMetal1", 646.16, 110.00], ["TopMetal1", 783.92, 110.00], ["TopMetal1", 921.68, 110.00], ["TopMetal1", 1059.44, 110.00],
  ["TopMetal1", 1197.20, 110.00], ["TopMetal1", 1334.96, 110.00], ["TopMetal1", 1472.72, 110.00], ["TopMetal1", 1610.48, 110.00],
  ["TopMetal1", 1748.24, 110.00], ["TopMetal1", 1886.00, 110.00], ["TopMetal1", 2023.76, 110.00], ["TopMetal1", 2161.52, 110.00],
  ["TopMetal1", 2299.28, 110.00], ["TopMetal1", 2437.04, 110.00], ["TopMetal1", 2574.80, 110.00], ["TopMetal1", 2712.56, 110.00],
  ["TopMetal1", 2850.32, 110.00], ["TopMetal1", 2988.08, 110.00], ["TopMetal1", 3125.84, 110.00], ["TopMetal1", 3263.60, 110.00],
  ["TopMetal1", 3401.36, 110.00], ["TopMetal1", 3539.12, 110.00], ["TopMetal1", 3676.88, 110.00], ["TopMetal1", 3814.64, 110.00],
  ["TopMetal1", 95.12, 310.00], ["TopMetal1", 232.88, 310.00], ["TopMetal1", 370.64, 310.00], ["TopMetal1", 508.40, 310.00],
  ["TopMetal1", 646.16, 310.00], ["TopMetal1", 783.92, 310.00], ["TopMetal1", 921.68, 310.00], ["TopMetal1", 1059.44, 310.00],
  ["TopMetal1", 1197.20, 310.00], ["TopMetal1", 1334.96, 310.00], ["TopMetal1", 1472.72, 310.00], ["TopMetal1", 1610.48, 310.00],
  ["TopMetal1", 1748.24, 310.00], ["TopMetal1", 1886.00, 310.00], ["TopMetal1", 2023.76, 310.00], ["TopMetal1", 2161.52, 310.00],
  ["TopMetal1", 2299.28, 310.00], ["TopMetal1", 2437.04, 310.00], ["TopMetal1", 2574.80, 310.00], ["TopMetal1", 2712.56, 310.00],
  ["TopMetal1", 2850.32, 310.00], ["TopMetal1", 2988.08, 310.00], ["TopMetal1", 3125.84, 310.00], ["TopMetal1", 3263.60, 310.00],
  ["TopMetal1", 3401.36, 310.00], ["TopMetal1", 3539.12, 310.00], ["TopMetal1", 3676.88, 310.00], ["TopMetal1", 3814.64, 310.00],
  ["TopMetal1", 95.12, 510.00], ["TopMetal1", 232.88, 510.00], ["TopMetal1", 370.64, 510.00], ["TopMetal1", 508.40, 510.00],
  ["TopMetal1", 646.16, 510.00], ["TopMetal1", 783.92, 510.00], ["TopMetal1", 921.68, 510.00], ["TopMetal1", 1059.44, 510.00],
  ["TopMetal1", 1197.20, 510.00], ["TopMetal1", 1334.96, 510.00], ["TopMetal1", 1472.72, 510.00], ["TopMetal1", 1610.48, 510.00],
  ["TopMetal1", 1748.24, 510.00], ["TopMetal1", 1886.00, 510.00], ["TopMetal1", 2023.76, 510.00], ["TopMetal1", 2161.52, 510.00],
  ["TopMetal1", 2299.28, 510.00], ["TopMetal1", 2437.04, 510.00], ["TopMetal1", 2574.80, 510.00], ["TopMetal1", 2712.56, 510.00],
  ["TopMetal1", 2850.32, 510.00], ["TopMetal1", 2988.08, 510.00], ["TopMetal1", 3125.84, 510.00], ["TopMetal1", 3263.60, 510.00],
  ["TopMetal1", 3401.36, 510.00], ["TopMetal1", 3539.12, 510.00], ["TopMetal1", 3676.88, 510.00], ["TopMetal1", 3814.64, 510.00],
  ["TopMetal1", 95.12, 710.00], ["TopMetal1", 232.88, 710.00], ["TopMetal1", 370.64, 710.00], ["TopMetal1", 508.40, 710.00],
  ["TopMetal1", 646.16, 710.00], ["TopMetal1", 783.92, 710.00], ["TopMetal1", 921.68, 710.00], ["TopMetal1", 1059.44, 710.00],
  ["TopMetal1", 1197.20, 710.00], ["TopMetal1", 1334.96, 710.00], ["TopMetal1", 1472.72, 710.00], ["TopMetal1", 1610.48, 710.00],
  ["TopMetal1", 1748.24, 710.00], ["TopMetal1", 1886.00, 710.00], ["TopMetal1", 2023.76, 710.00], ["TopMetal1", 2161.52, 710.00],
  ["TopMetal1", 2299.28, 710.00], ["TopMetal1", 2437.04, 710.00], ["TopMetal1", 2574.80, 710.00], ["TopMetal1", 2712.56, 710.00],
  ["TopMetal1", 2850.32, 710.00], ["TopMetal1", 2988.08, 710.00], ["TopMetal1", 3125.84, 710.00], ["TopMetal1", 3263.60, 710.00],
  ["TopMetal1", 3401.36, 710.00], ["TopMetal1", 3539.12, 710.00], ["TopMetal1", 3676.88, 710.00], ["TopMetal1", 3814.64, 710.00],
  ["TopMetal1", 95.12, 910.00], ["TopMetal1", 232.88, 910.00], ["TopMetal1", 370.64, 910.00], ["TopMetal1", 508.40, 910.00],
  ["TopMetal1", 646.16, 910.00], ["TopMetal1", 783.92, 910.00], ["TopMetal1", 921.68, 910.00], ["TopMetal1", 1059.44, 910.00],
  ["TopMetal1", 1197.20, 910.00], ["TopMetal1", 1334.96, 910.00], ["TopMetal1", 1472.72, 910.00], ["TopMetal1", 1610.48, 910.00],
  ["TopMetal1", 1748.24, 910.00], ["TopMetal1", 1886.00, 910.00], ["TopMetal1", 2023.76, 910.00], ["TopMetal1", 2161.52, 910.00],
  ["TopMetal1", 2299.28, 910.00], ["TopMetal1", 2437.04, 910.00], ["TopMetal1", 2574.80, 910.00], ["TopMetal1", 2712.56, 910.00],
  ["TopMetal1", 2850.32, 910.00], ["TopMetal1", 2988.08, 910.00], ["TopMetal1", 3125.84, 910.00], ["TopMetal1", 3263.60, 910.00],
  ["TopMetal1", 3401.36, 910.00], ["TopMetal1", 3539.12, 910.00], ["TopMetal1", 3676.88, 910.00], ["TopMetal1", 3814.64, 910.00],
  ["TopMetal1", 95.12, 1110.00], ["TopMetal1", 232.88, 1110.00], ["TopMetal1", 370.64, 1110.00], ["TopMetal1", 508.40, 1110.00],
  ["TopMetal1", 646.16, 1110.00], ["TopMetal1", 783.92, 1110.00], ["TopMetal1", 921.68, 1110.00], ["TopMetal1", 1059.44, 1110.00],
  ["TopMetal1", 1197.20, 1110.00], ["TopMetal1", 1334.96, 1110.00], ["TopMetal1", 1472.72, 1110.00], ["TopMetal1", 1610.48, 1110.00],
  ["TopMetal1", 1748.24, 1110.00], ["TopMetal1", 1886.00, 1110.00], ["TopMetal1", 2023.76, 1110.00], ["TopMetal1", 2161.52, 1110.00],
  ["TopMetal1", 2299.28, 1110.00], ["TopMetal1", 2437.04, 1110.00], ["TopMetal1", 2574.80, 1110.00], ["TopMetal1", 2712.56, 1110.00],
  ["TopMetal1", 2850.32, 1110.00], ["TopMetal1", 2988.08, 1110.00], ["TopMetal1", 3125.84, 1110.00], ["TopMetal1", 3263.60, 1110.00],
  ["TopMetal1", 3401.36, 1110.00], ["TopMetal1", 3539.12, 1110.00], ["TopMetal1", 3676.88, 1110.00], ["TopMetal1", 3814.64, 1110.00],
  ["TopMetal1", 95.12, 1310.00], ["TopMetal1", 232.88, 1310.00], ["TopMetal1", 370.64, 1310.00], ["TopMetal1", 508.40, 1310.00],
  ["TopMetal1", 646.16, 1310.00], ["TopMetal1", 783.92, 1310.00], ["TopMetal1", 921.68, 1310.00], ["TopMetal1", 1059.44, 1310.00],
  ["TopMetal1", 1197.20, 1310.00], ["TopMetal1", 1334.96, 1310.00], ["TopMetal1", 1472.72, 1310.00], ["TopMetal1", 1610.48, 1310.00],
  ["TopMetal1", 1748.24, 1310.00], ["TopMetal1", 1886.00, 1310.00], ["TopMetal1", 2023.76, 1310.00], ["TopMetal1", 2161.52, 1310.00],
  ["TopMetal1", 2299.28, 1310.00], ["TopMetal1", 2437.04, 1310.00], ["TopMetal1", 2574.80, 1310.00], ["TopMetal1", 2712.56, 1310.00],
  ["TopMetal1", 2850.32, 1310.00], ["TopMetal1", 2988.08, 1310.00], ["TopMetal1", 3125.84, 1310.00], ["TopMetal1", 3263.60, 1310.00],
  ["TopMetal1", 3401.36, 1310.00], ["TopMetal1", 3539.12, 1310.00], ["TopMetal1", 3676.88, 1310.00], ["TopMetal1", 3814.64, 1310.00],
  ["TopMetal1", 95.12, 1510.00], ["TopMetal1", 232.88, 1510.00], ["TopMetal1", 370.64, 1510.00], ["TopMetal1", 508.40, 1510.00],
  ["TopMetal1", 646.16, 1510.00], ["TopMetal1", 783.92, 1510.00], ["TopMetal1", 921.68, 1510.00], ["TopMetal1", 1059.44, 1510.00],
  ["TopMetal1", 1197.20, 1510.00], ["TopMetal1", 1334.96, 1510.00], ["TopMetal1", 1472.72, 1510.00], ["TopMetal1", 1610.48, 1510.00],
  ["TopMetal1", 1748.24, 1510.00], ["TopMetal1", 1886.00, 1510.00], ["TopMetal1", 2023.76, 1510.00], ["TopMetal1", 2161.52, 1510.00],
  ["TopMetal1", 2299.28, 1510.00], ["TopMetal1", 2437.04, 1510.00], ["TopMetal1", 2574.80, 1510.00], ["TopMetal1", 2712.56, 1510.00],
  ["TopMetal1", 2850.32, 1510.00], ["TopMetal1", 2988.08, 1510.00], ["TopMetal1", 3125.84, 1510.00], ["TopMetal1", 3263.60, 1510.00],
  ["TopMetal1", 3401.36, 1510.00], ["TopMetal1", 3539.12, 1510.00], ["TopMetal1", 3676.88, 1510.00], ["TopMetal1", 3814.64, 1510.00],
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

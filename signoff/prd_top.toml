include = "signoff/prd_top.limits.toml"
design = "designs/prd_top.json"

[files]
synth = "build/synth/prd_top/prd_top.v"
def = "build/prd_top/final.def"
gds = "build/prd_top/final.gds"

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
# 200 um of height, as the integration notes assume, VDD at 95 um and VSS at 105 um above each multiple of
# 200 um. The layout's grid stage writes the same points for the current die.
[power]
sources.VDD = [
  ["TopMetal1", 26.24, 95.00], ["TopMetal1", 137.76, 95.00], ["TopMetal1", 249.28, 95.00], ["TopMetal1", 360.80, 95.00],
  ["TopMetal1", 472.32, 95.00], ["TopMetal1", 583.84, 95.00], ["TopMetal1", 695.36, 95.00], ["TopMetal1", 806.88, 95.00],
  ["TopMetal1", 918.40, 95.00], ["TopMetal1", 1029.92, 95.00], ["TopMetal1", 1141.44, 95.00], ["TopMetal1", 1252.96, 95.00],
  ["TopMetal1", 1364.48, 95.00], ["TopMetal1", 1476.00, 95.00], ["TopMetal1", 1587.52, 95.00], ["TopMetal1", 1699.04, 95.00],
  ["TopMetal1", 1810.56, 95.00], ["TopMetal1", 1922.08, 95.00], ["TopMetal1", 2033.60, 95.00], ["TopMetal1", 2145.12, 95.00],
  ["TopMetal1", 2256.64, 95.00], ["TopMetal1", 2368.16, 95.00], ["TopMetal1", 2479.68, 95.00], ["TopMetal1", 2591.20, 95.00],
  ["TopMetal1", 2702.72, 95.00], ["TopMetal1", 2814.24, 95.00], ["TopMetal1", 2925.76, 95.00], ["TopMetal1", 3037.28, 95.00],
  ["TopMetal1", 3148.80, 95.00], ["TopMetal1", 3260.32, 95.00], ["TopMetal1", 3371.84, 95.00], ["TopMetal1", 3483.36, 95.00],
  ["TopMetal1", 3594.88, 95.00], ["TopMetal1", 3706.40, 95.00], ["TopMetal1", 3817.92, 95.00], ["TopMetal1", 3929.44, 95.00],
  ["TopMetal1", 26.24, 295.00], ["TopMetal1", 137.76, 295.00], ["TopMetal1", 249.28, 295.00], ["TopMetal1", 360.80, 295.00],
  ["TopMetal1", 472.32, 295.00], ["TopMetal1", 583.84, 295.00], ["TopMetal1", 695.36, 295.00], ["TopMetal1", 806.88, 295.00],
  ["TopMetal1", 918.40, 295.00], ["TopMetal1", 1029.92, 295.00], ["TopMetal1", 1141.44, 295.00], ["TopMetal1", 1252.96, 295.00],
  ["TopMetal1", 1364.48, 295.00], ["TopMetal1", 1476.00, 295.00], ["TopMetal1", 1587.52, 295.00], ["TopMetal1", 1699.04, 295.00],
  ["TopMetal1", 1810.56, 295.00], ["TopMetal1", 1922.08, 295.00], ["TopMetal1", 2033.60, 295.00], ["TopMetal1", 2145.12, 295.00],
  ["TopMetal1", 2256.64, 295.00], ["TopMetal1", 2368.16, 295.00], ["TopMetal1", 2479.68, 295.00], ["TopMetal1", 2591.20, 295.00],
  ["TopMetal1", 2702.72, 295.00], ["TopMetal1", 2814.24, 295.00], ["TopMetal1", 2925.76, 295.00], ["TopMetal1", 3037.28, 295.00],
  ["TopMetal1", 3148.80, 295.00], ["TopMetal1", 3260.32, 295.00], ["TopMetal1", 3371.84, 295.00], ["TopMetal1", 3483.36, 295.00],
  ["TopMetal1", 3594.88, 295.00], ["TopMetal1", 3706.40, 295.00], ["TopMetal1", 3817.92, 295.00], ["TopMetal1", 3929.44, 295.00],
  ["TopMetal1", 26.24, 495.00], ["TopMetal1", 137.76, 495.00], ["TopMetal1", 249.28, 495.00], ["TopMetal1", 360.80, 495.00],
  ["TopMetal1", 472.32, 495.00], ["TopMetal1", 583.84, 495.00], ["TopMetal1", 695.36, 495.00], ["TopMetal1", 806.88, 495.00],
  ["TopMetal1", 918.40, 495.00], ["TopMetal1", 1029.92, 495.00], ["TopMetal1", 1141.44, 495.00], ["TopMetal1", 1252.96, 495.00],
  ["TopMetal1", 1364.48, 495.00], ["TopMetal1", 1476.00, 495.00], ["TopMetal1", 1587.52, 495.00], ["TopMetal1", 1699.04, 495.00],
  ["TopMetal1", 1810.56, 495.00], ["TopMetal1", 1922.08, 495.00], ["TopMetal1", 2033.60, 495.00], ["TopMetal1", 2145.12, 495.00],
  ["TopMetal1", 2256.64, 495.00], ["TopMetal1", 2368.16, 495.00], ["TopMetal1", 2479.68, 495.00], ["TopMetal1", 2591.20, 495.00],
  ["TopMetal1", 2702.72, 495.00], ["TopMetal1", 2814.24, 495.00], ["TopMetal1", 2925.76, 495.00], ["TopMetal1", 3037.28, 495.00],
  ["TopMetal1", 3148.80, 495.00], ["TopMetal1", 3260.32, 495.00], ["TopMetal1", 3371.84, 495.00], ["TopMetal1", 3483.36, 495.00],
  ["TopMetal1", 3594.88, 495.00], ["TopMetal1", 3706.40, 495.00], ["TopMetal1", 3817.92, 495.00], ["TopMetal1", 3929.44, 495.00],
  ["TopMetal1", 26.24, 695.00], ["TopMetal1", 137.76, 695.00], ["TopMetal1", 249.28, 695.00], ["TopMetal1", 360.80, 695.00],
  ["TopMetal1", 472.32, 695.00], ["TopMetal1", 583.84, 695.00], ["TopMetal1", 695.36, 695.00], ["TopMetal1", 806.88, 695.00],
  ["TopMetal1", 918.40, 695.00], ["TopMetal1", 1029.92, 695.00], ["TopMetal1", 1141.44, 695.00], ["TopMetal1", 1252.96, 695.00],
  ["TopMetal1", 1364.48, 695.00], ["TopMetal1", 1476.00, 695.00], ["TopMetal1", 1587.52, 695.00], ["TopMetal1", 1699.04, 695.00],
  ["TopMetal1", 1810.56, 695.00], ["TopMetal1", 1922.08, 695.00], ["TopMetal1", 2033.60, 695.00], ["TopMetal1", 2145.12, 695.00],
  ["TopMetal1", 2256.64, 695.00], ["TopMetal1", 2368.16, 695.00], ["TopMetal1", 2479.68, 695.00], ["TopMetal1", 2591.20, 695.00],
  ["TopMetal1", 2702.72, 695.00], ["TopMetal1", 2814.24, 695.00], ["TopMetal1", 2925.76, 695.00], ["TopMetal1", 3037.28, 695.00],
  ["TopMetal1", 3148.80, 695.00], ["TopMetal1", 3260.32, 695.00], ["TopMetal1", 3371.84, 695.00], ["TopMetal1", 3483.36, 695.00],
  ["TopMetal1", 3594.88, 695.00], ["TopMetal1", 3706.40, 695.00], ["TopMetal1", 3817.92, 695.00], ["TopMetal1", 3929.44, 695.00],
  ["TopMetal1", 26.24, 895.00], ["TopMetal1", 137.76, 895.00], ["TopMetal1", 249.28, 895.00], ["TopMetal1", 360.80, 895.00],
  ["TopMetal1", 472.32, 895.00], ["TopMetal1", 583.84, 895.00], ["TopMetal1", 695.36, 895.00], ["TopMetal1", 806.88, 895.00],
  ["TopMetal1", 918.40, 895.00], ["TopMetal1", 1029.92, 895.00], ["TopMetal1", 1141.44, 895.00], ["TopMetal1", 1252.96, 895.00],
  ["TopMetal1", 1364.48, 895.00], ["TopMetal1", 1476.00, 895.00], ["TopMetal1", 1587.52, 895.00], ["TopMetal1", 1699.04, 895.00],
  ["TopMetal1", 1810.56, 895.00], ["TopMetal1", 1922.08, 895.00], ["TopMetal1", 2033.60, 895.00], ["TopMetal1", 2145.12, 895.00],
  ["TopMetal1", 2256.64, 895.00], ["TopMetal1", 2368.16, 895.00], ["TopMetal1", 2479.68, 895.00], ["TopMetal1", 2591.20, 895.00],
  ["TopMetal1", 2702.72, 895.00], ["TopMetal1", 2814.24, 895.00], ["TopMetal1", 2925.76, 895.00], ["TopMetal1", 3037.28, 895.00],
  ["TopMetal1", 3148.80, 895.00], ["TopMetal1", 3260.32, 895.00], ["TopMetal1", 3371.84, 895.00], ["TopMetal1", 3483.36, 895.00],
  ["TopMetal1", 3594.88, 895.00], ["TopMetal1", 3706.40, 895.00], ["TopMetal1", 3817.92, 895.00], ["TopMetal1", 3929.44, 895.00],
  ["TopMetal1", 26.24, 1095.00], ["TopMetal1", 137.76, 1095.00], ["TopMetal1", 249.28, 1095.00], ["TopMetal1", 360.80, 1095.00],
  ["TopMetal1", 472.32, 1095.00], ["TopMetal1", 583.84, 1095.00], ["TopMetal1", 695.36, 1095.00], ["TopMetal1", 806.88, 1095.00],
  ["TopMetal1", 918.40, 1095.00], ["TopMetal1", 1029.92, 1095.00], ["TopMetal1", 1141.44, 1095.00], ["TopMetal1", 1252.96, 1095.00],
  ["TopMetal1", 1364.48, 1095.00], ["TopMetal1", 1476.00, 1095.00], ["TopMetal1", 1587.52, 1095.00], ["TopMetal1", 1699.04, 1095.00],
  ["TopMetal1", 1810.56, 1095.00], ["TopMetal1", 1922.08, 1095.00], ["TopMetal1", 2033.60, 1095.00], ["TopMetal1", 2145.12, 1095.00],
  ["TopMetal1", 2256.64, 1095.00], ["TopMetal1", 2368.16, 1095.00], ["TopMetal1", 2479.68, 1095.00], ["TopMetal1", 2591.20, 1095.00],
  ["TopMetal1", 2702.72, 1095.00], ["TopMetal1", 2814.24, 1095.00], ["TopMetal1", 2925.76, 1095.00], ["TopMetal1", 3037.28, 1095.00],
  ["TopMetal1", 3148.80, 1095.00], ["TopMetal1", 3260.32, 1095.00], ["TopMetal1", 3371.84, 1095.00], ["TopMetal1", 3483.36, 1095.00],
  ["TopMetal1", 3594.88, 1095.00], ["TopMetal1", 3706.40, 1095.00], ["TopMetal1", 3817.92, 1095.00], ["TopMetal1", 3929.44, 1095.00],
  ["TopMetal1", 26.24, 1295.00], ["TopMetal1", 137.76, 1295.00], ["TopMetal1", 249.28, 1295.00], ["TopMetal1", 360.80, 1295.00],
  ["TopMetal1", 472.32, 1295.00], ["TopMetal1", 583.84, 1295.00], ["TopMetal1", 695.36, 1295.00], ["TopMetal1", 806.88, 1295.00],
  ["TopMetal1", 918.40, 1295.00], ["TopMetal1", 1029.92, 1295.00], ["TopMetal1", 1141.44, 1295.00], ["TopMetal1", 1252.96, 1295.00],
  ["TopMetal1", 1364.48, 1295.00], ["TopMetal1", 1476.00, 1295.00], ["TopMetal1", 1587.52, 1295.00], ["TopMetal1", 1699.04, 1295.00],
  ["TopMetal1", 1810.56, 1295.00], ["TopMetal1", 1922.08, 1295.00], ["TopMetal1", 2033.60, 1295.00], ["TopMetal1", 2145.12, 1295.00],
  ["TopMetal1", 2256.64, 1295.00], ["TopMetal1", 2368.16, 1295.00], ["TopMetal1", 2479.68, 1295.00], ["TopMetal1", 2591.20, 1295.00],
  ["TopMetal1", 2702.72, 1295.00], ["TopMetal1", 2814.24, 1295.00], ["TopMetal1", 2925.76, 1295.00], ["TopMetal1", 3037.28, 1295.00],
  ["TopMetal1", 3148.80, 1295.00], ["TopMetal1", 3260.32, 1295.00], ["TopMetal1", 3371.84, 1295.00], ["TopMetal1", 3483.36, 1295.00],
  ["TopMetal1", 3594.88, 1295.00], ["TopMetal1", 3706.40, 1295.00], ["TopMetal1", 3817.92, 1295.00], ["TopMetal1", 3929.44, 1295.00],
  ["TopMetal1", 26.24, 1495.00], ["TopMetal1", 137.76, 1495.00], ["TopMetal1", 249.28, 1495.00], ["TopMetal1", 360.80, 1495.00],
  ["TopMetal1", 472.32, 1495.00], ["TopMetal1", 583.84, 1495.00], ["TopMetal1", 695.36, 1495.00], ["TopMetal1", 806.88, 1495.00],
  ["TopMetal1", 918.40, 1495.00], ["TopMetal1", 1029.92, 1495.00], ["TopMetal1", 1141.44, 1495.00], ["TopMetal1", 1252.96, 1495.00],
  ["TopMetal1", 1364.48, 1495.00], ["TopMetal1", 1476.00, 1495.00], ["TopMetal1", 1587.52, 1495.00], ["TopMetal1", 1699.04, 1495.00],
  ["TopMetal1", 1810.56, 1495.00], ["TopMetal1", 1922.08, 1495.00], ["TopMetal1", 2033.60, 1495.00], ["TopMetal1", 2145.12, 1495.00],
  ["TopMetal1", 2256.64, 1495.00], ["TopMetal1", 2368.16, 1495.00], ["TopMetal1", 2479.68, 1495.00], ["TopMetal1", 2591.20, 1495.00],
  ["TopMetal1", 2702.72, 1495.00], ["TopMetal1", 2814.24, 1495.00], ["TopMetal1", 2925.76, 1495.00], ["TopMetal1", 3037.28, 1495.00],
  ["TopMetal1", 3148.80, 1495.00], ["TopMetal1", 3260.32, 1495.00], ["TopMetal1", 3371.84, 1495.00], ["TopMetal1", 3483.36, 1495.00],
  ["TopMetal1", 3594.88, 1495.00], ["TopMetal1", 3706.40, 1495.00], ["TopMetal1", 3817.92, 1495.00], ["TopMetal1", 3929.44, 1495.00],
]
sources.VSS = [
  ["TopMetal1", 82.00, 105.00], ["TopMetal1", 193.52, 105.00], ["TopMetal1", 305.04, 105.00], ["TopMetal1", 416.56, 105.00],
  ["TopMetal1", 528.08, 105.00], ["TopMetal1", 639.60, 105.00], ["TopMetal1", 751.12, 105.00], ["TopMetal1", 862.64, 105.00],
  ["TopMetal1", 974.16, 105.00], ["TopMetal1", 1085.68, 105.00], ["TopMetal1", 1197.20, 105.00], ["TopMetal1", 1308.72, 105.00],
  ["TopMetal1", 1420.24, 105.00], ["TopMetal1", 1531.76, 105.00], ["TopMetal1", 1643.28, 105.00], ["TopMetal1", 1754.80, 105.00],
  ["TopMetal1", 1866.32, 105.00], ["TopMetal1", 1977.84, 105.00], ["TopMetal1", 2089.36, 105.00], ["TopMetal1", 2200.88, 105.00],
  ["TopMetal1", 2312.40, 105.00], ["TopMetal1", 2423.92, 105.00], ["TopMetal1", 2535.44, 105.00], ["TopMetal1", 2646.96, 105.00],
  ["TopMetal1", 2758.48, 105.00], ["TopMetal1", 2870.00, 105.00], ["TopMetal1", 2981.52, 105.00], ["TopMetal1", 3093.04, 105.00],
  ["TopMetal1", 3204.56, 105.00], ["TopMetal1", 3316.08, 105.00], ["TopMetal1", 3427.60, 105.00], ["TopMetal1", 3539.12, 105.00],
  ["TopMetal1", 3650.64, 105.00], ["TopMetal1", 3762.16, 105.00], ["TopMetal1", 3873.68, 105.00], ["TopMetal1", 3985.20, 105.00],
  ["TopMetal1", 82.00, 305.00], ["TopMetal1", 193.52, 305.00], ["TopMetal1", 305.04, 305.00], ["TopMetal1", 416.56, 305.00],
  ["TopMetal1", 528.08, 305.00], ["TopMetal1", 639.60, 305.00], ["TopMetal1", 751.12, 305.00], ["TopMetal1", 862.64, 305.00],
  ["TopMetal1", 974.16, 305.00], ["TopMetal1", 1085.68, 305.00], ["TopMetal1", 1197.20, 305.00], ["TopMetal1", 1308.72, 305.00],
  ["TopMetal1", 1420.24, 305.00], ["TopMetal1", 1531.76, 305.00], ["TopMetal1", 1643.28, 305.00], ["TopMetal1", 1754.80, 305.00],
  ["TopMetal1", 1866.32, 305.00], ["TopMetal1", 1977.84, 305.00], ["TopMetal1", 2089.36, 305.00], ["TopMetal1", 2200.88, 305.00],
  ["TopMetal1", 2312.40, 305.00], ["TopMetal1", 2423.92, 305.00], ["TopMetal1", 2535.44, 305.00], ["TopMetal1", 2646.96, 305.00],
  ["TopMetal1", 2758.48, 305.00], ["TopMetal1", 2870.00, 305.00], ["TopMetal1", 2981.52, 305.00], ["TopMetal1", 3093.04, 305.00],
  ["TopMetal1", 3204.56, 305.00], ["TopMetal1", 3316.08, 305.00], ["TopMetal1", 3427.60, 305.00], ["TopMetal1", 3539.12, 305.00],
  ["TopMetal1", 3650.64, 305.00], ["TopMetal1", 3762.16, 305.00], ["TopMetal1", 3873.68, 305.00], ["TopMetal1", 3985.20, 305.00],
  ["TopMetal1", 82.00, 505.00], ["TopMetal1", 193.52, 505.00], ["TopMetal1", 305.04, 505.00], ["TopMetal1", 416.56, 505.00],
  ["TopMetal1", 528.08, 505.00], ["TopMetal1", 639.60, 505.00], ["TopMetal1", 751.12, 505.00], ["TopMetal1", 862.64, 505.00],
  ["TopMetal1", 974.16, 505.00], ["TopMetal1", 1085.68, 505.00], ["TopMetal1", 1197.20, 505.00], ["TopMetal1", 1308.72, 505.00],
  ["TopMetal1", 1420.24, 505.00], ["TopMetal1", 1531.76, 505.00], ["TopMetal1", 1643.28, 505.00], ["TopMetal1", 1754.80, 505.00],
  ["TopMetal1", 1866.32, 505.00], ["TopMetal1", 1977.84, 505.00], ["TopMetal1", 2089.36, 505.00], ["TopMetal1", 2200.88, 505.00],
  ["TopMetal1", 2312.40, 505.00], ["TopMetal1", 2423.92, 505.00], ["TopMetal1", 2535.44, 505.00], ["TopMetal1", 2646.96, 505.00],
  ["TopMetal1", 2758.48, 505.00], ["TopMetal1", 2870.00, 505.00], ["TopMetal1", 2981.52, 505.00], ["TopMetal1", 3093.04, 505.00],
  ["TopMetal1", 3204.56, 505.00], ["TopMetal1", 3316.08, 505.00], ["TopMetal1", 3427.60, 505.00], ["TopMetal1", 3539.12, 505.00],
  ["TopMetal1", 3650.64, 505.00], ["TopMetal1", 3762.16, 505.00], ["TopMetal1", 3873.68, 505.00], ["TopMetal1", 3985.20, 505.00],
  ["TopMetal1", 82.00, 705.00], ["TopMetal1", 193.52, 705.00], ["TopMetal1", 305.04, 705.00], ["TopMetal1", 416.56, 705.00],
  ["TopMetal1", 528.08, 705.00], ["TopMetal1", 639.60, 705.00], ["TopMetal1", 751.12, 705.00], ["TopMetal1", 862.64, 705.00],
  ["TopMetal1", 974.16, 705.00], ["TopMetal1", 1085.68, 705.00], ["TopMetal1", 1197.20, 705.00], ["TopMetal1", 1308.72, 705.00],
  ["TopMetal1", 1420.24, 705.00], ["TopMetal1", 1531.76, 705.00], ["TopMetal1", 1643.28, 705.00], ["TopMetal1", 1754.80, 705.00],
  ["TopMetal1", 1866.32, 705.00], ["TopMetal1", 1977.84, 705.00], ["TopMetal1", 2089.36, 705.00], ["TopMetal1", 2200.88, 705.00],
  ["TopMetal1", 2312.40, 705.00], ["TopMetal1", 2423.92, 705.00], ["TopMetal1", 2535.44, 705.00], ["TopMetal1", 2646.96, 705.00],
  ["TopMetal1", 2758.48, 705.00], ["TopMetal1", 2870.00, 705.00], ["TopMetal1", 2981.52, 705.00], ["TopMetal1", 3093.04, 705.00],
  ["TopMetal1", 3204.56, 705.00], ["TopMetal1", 3316.08, 705.00], ["TopMetal1", 3427.60, 705.00], ["TopMetal1", 3539.12, 705.00],
  ["TopMetal1", 3650.64, 705.00], ["TopMetal1", 3762.16, 705.00], ["TopMetal1", 3873.68, 705.00], ["TopMetal1", 3985.20, 705.00],
  ["TopMetal1", 82.00, 905.00], ["TopMetal1", 193.52, 905.00], ["TopMetal1", 305.04, 905.00], ["TopMetal1", 416.56, 905.00],
  ["TopMetal1", 528.08, 905.00], ["TopMetal1", 639.60, 905.00], ["TopMetal1", 751.12, 905.00], ["TopMetal1", 862.64, 905.00],
  ["TopMetal1", 974.16, 905.00], ["TopMetal1", 1085.68, 905.00], ["TopMetal1", 1197.20, 905.00], ["TopMetal1", 1308.72, 905.00],
  ["TopMetal1", 1420.24, 905.00], ["TopMetal1", 1531.76, 905.00], ["TopMetal1", 1643.28, 905.00], ["TopMetal1", 1754.80, 905.00],
  ["TopMetal1", 1866.32, 905.00], ["TopMetal1", 1977.84, 905.00], ["TopMetal1", 2089.36, 905.00], ["TopMetal1", 2200.88, 905.00],
  ["TopMetal1", 2312.40, 905.00], ["TopMetal1", 2423.92, 905.00], ["TopMetal1", 2535.44, 905.00], ["TopMetal1", 2646.96, 905.00],
  ["TopMetal1", 2758.48, 905.00], ["TopMetal1", 2870.00, 905.00], ["TopMetal1", 2981.52, 905.00], ["TopMetal1", 3093.04, 905.00],
  ["TopMetal1", 3204.56, 905.00], ["TopMetal1", 3316.08, 905.00], ["TopMetal1", 3427.60, 905.00], ["TopMetal1", 3539.12, 905.00],
  ["TopMetal1", 3650.64, 905.00], ["TopMetal1", 3762.16, 905.00], ["TopMetal1", 3873.68, 905.00], ["TopMetal1", 3985.20, 905.00],
  ["TopMetal1", 82.00, 1105.00], ["TopMetal1", 193.52, 1105.00], ["TopMetal1", 305.04, 1105.00], ["TopMetal1", 416.56, 1105.00],
  ["TopMetal1", 528.08, 1105.00], ["TopMetal1", 639.60, 1105.00], ["TopMetal1", 751.12, 1105.00], ["TopMetal1", 862.64, 1105.00],
  ["TopMetal1", 974.16, 1105.00], ["TopMetal1", 1085.68, 1105.00], ["TopMetal1", 1197.20, 1105.00], ["TopMetal1", 1308.72, 1105.00],
  ["TopMetal1", 1420.24, 1105.00], ["TopMetal1", 1531.76, 1105.00], ["TopMetal1", 1643.28, 1105.00], ["TopMetal1", 1754.80, 1105.00],
  ["TopMetal1", 1866.32, 1105.00], ["TopMetal1", 1977.84, 1105.00], ["TopMetal1", 2089.36, 1105.00], ["TopMetal1", 2200.88, 1105.00],
  ["TopMetal1", 2312.40, 1105.00], ["TopMetal1", 2423.92, 1105.00], ["TopMetal1", 2535.44, 1105.00], ["TopMetal1", 2646.96, 1105.00],
  ["TopMetal1", 2758.48, 1105.00], ["TopMetal1", 2870.00, 1105.00], ["TopMetal1", 2981.52, 1105.00], ["TopMetal1", 3093.04, 1105.00],
  ["TopMetal1", 3204.56, 1105.00], ["TopMetal1", 3316.08, 1105.00], ["TopMetal1", 3427.60, 1105.00], ["TopMetal1", 3539.12, 1105.00],
  ["TopMetal1", 3650.64, 1105.00], ["TopMetal1", 3762.16, 1105.00], ["TopMetal1", 3873.68, 1105.00], ["TopMetal1", 3985.20, 1105.00],
  ["TopMetal1", 82.00, 1305.00], ["TopMetal1", 193.52, 1305.00], ["TopMetal1", 305.04, 1305.00], ["TopMetal1", 416.56, 1305.00],
  ["TopMetal1", 528.08, 1305.00], ["TopMetal1", 639.60, 1305.00], ["TopMetal1", 751.12, 1305.00], ["TopMetal1", 862.64, 1305.00],
  ["TopMetal1", 974.16, 1305.00], ["TopMetal1", 1085.68, 1305.00], ["TopMetal1", 1197.20, 1305.00], ["TopMetal1", 1308.72, 1305.00],
  ["TopMetal1", 1420.24, 1305.00], ["TopMetal1", 1531.76, 1305.00], ["TopMetal1", 1643.28, 1305.00], ["TopMetal1", 1754.80, 1305.00],
  ["TopMetal1", 1866.32, 1305.00], ["TopMetal1", 1977.84, 1305.00], ["TopMetal1", 2089.36, 1305.00], ["TopMetal1", 2200.88, 1305.00],
  ["TopMetal1", 2312.40, 1305.00], ["TopMetal1", 2423.92, 1305.00], ["TopMetal1", 2535.44, 1305.00], ["TopMetal1", 2646.96, 1305.00],
  ["TopMetal1", 2758.48, 1305.00], ["TopMetal1", 2870.00, 1305.00], ["TopMetal1", 2981.52, 1305.00], ["TopMetal1", 3093.04, 1305.00],
  ["TopMetal1", 3204.56, 1305.00], ["TopMetal1", 3316.08, 1305.00], ["TopMetal1", 3427.60, 1305.00], ["TopMetal1", 3539.12, 1305.00],
  ["TopMetal1", 3650.64, 1305.00], ["TopMetal1", 3762.16, 1305.00], ["TopMetal1", 3873.68, 1305.00], ["TopMetal1", 3985.20, 1305.00],
  ["TopMetal1", 82.00, 1505.00], ["TopMetal1", 193.52, 1505.00], ["TopMetal1", 305.04, 1505.00], ["TopMetal1", 416.56, 1505.00],
  ["TopMetal1", 528.08, 1505.00], ["TopMetal1", 639.60, 1505.00], ["TopMetal1", 751.12, 1505.00], ["TopMetal1", 862.64, 1505.00],
  ["TopMetal1", 974.16, 1505.00], ["TopMetal1", 1085.68, 1505.00], ["TopMetal1", 1197.20, 1505.00], ["TopMetal1", 1308.72, 1505.00],
  ["TopMetal1", 1420.24, 1505.00], ["TopMetal1", 1531.76, 1505.00], ["TopMetal1", 1643.28, 1505.00], ["TopMetal1", 1754.80, 1505.00],
  ["TopMetal1", 1866.32, 1505.00], ["TopMetal1", 1977.84, 1505.00], ["TopMetal1", 2089.36, 1505.00], ["TopMetal1", 2200.88, 1505.00],
  ["TopMetal1", 2312.40, 1505.00], ["TopMetal1", 2423.92, 1505.00], ["TopMetal1", 2535.44, 1505.00], ["TopMetal1", 2646.96, 1505.00],
  ["TopMetal1", 2758.48, 1505.00], ["TopMetal1", 2870.00, 1505.00], ["TopMetal1", 2981.52, 1505.00], ["TopMetal1", 3093.04, 1505.00],
  ["TopMetal1", 3204.56, 1505.00], ["TopMetal1", 3316.08, 1505.00], ["TopMetal1", 3427.60, 1505.00], ["TopMetal1", 3539.12, 1505.00],
  ["TopMetal1", 3650.64, 1505.00], ["TopMetal1", 3762.16, 1505.00], ["TopMetal1", 3873.68, 1505.00], ["TopMetal1", 3985.20, 1505.00],
]

[[mode]]
name = "func"
sdc = ["constraints/prd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prd_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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

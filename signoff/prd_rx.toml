include = "signoff/prd_rx.limits.toml"
design = "designs/prd_rx.json"

[files]
synth = "build/synth/prd_rx/prd_rx.v"
def = "build/prd_rx/final.def"
gds = "build/prd_rx/final.gds"

# The partition keeps release 3.0's outline and pins from release 3.1 on, so that its abstract and the top's sample
# ports under its pins stay as they are, and its six macros stay where release 3.0 placed them. The start is a
# cut of release 3.0's routed partition (die, rows, pins and the six macros), written by scripts/cut_def.py, so
# placement holds exactly those six instances.
[frozen]
start = "signoff/prd_rx_3.0_cut.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the partition's abstract keeps release 3.0's outline and pins from release 3.1 on, and its macros stay where release 3.0 placed them"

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

# Outline of release 3.0, set at its RTL freeze: 905.28 x 1,345.68 um, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1219000.0

# Hold at the fast corner keeps 50 ps in hand in both modes
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

# Power of release 2.1 on the workload at the typical corner, one copy
[[goal]]
figure = "power_mw"
max = 25.0

# Design rules that every SDC sets
[timing]
max_slew_ns = 0.8

# partition budgets at 7.5 ns: the top's 3.0 ns plus its buffer and wire on the samples, 4.0 ns elsewhere,
# and on the scan ports in the functional mode the top's 4.2 ns plus its buffers and wires
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 6.0]

# and while shifting, the top's 20 ns for the tester plus its buffers and wires
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 21.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/prd_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prd_rx.shift.sdc"]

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

# the log macro of the top, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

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

include = "signoff/prd_rx.limits.toml"
design = "designs/prd_rx.json"

[files]
synth = "build/synth/prd_rx/prd_rx.v"
def = "build/prd_rx/final.def"
gds = "build/prd_rx/final.gds"

# partition budgets: the top's 3.0 ns plus its buffer and wire on the samples, 4.0 ns elsewhere
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 3.5]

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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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

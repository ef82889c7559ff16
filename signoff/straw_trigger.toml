include = ["signoff/straw_trigger.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/straw_trigger.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/straw_trigger_shift.sdc"]

# clocks, resets and test inputs take the same drive and load as the data ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# the shift mode has no budgets of its own, so the tester is held to the hit-stream budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[files]
synth = "build/synth/straw_trigger.v"
odb = "build/final/straw_trigger.odb"
gds = "build/final/straw_trigger.gds"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed block, and functional operation holds the scan enable and test mode low"

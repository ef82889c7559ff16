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

# scan data ports keep the hit-stream budget in the functional mode as well
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.9]
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the ECO round gives the signed layout; an earlier stage can be judged in part with -D stage=NAME
[vars]
stage = "eco"

[files]
synth = "build/synth/straw_trigger.v"
odb = "build/$stage/straw_trigger.odb"
gds = "build/$stage/straw_trigger.gds"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed block, and functional operation holds the scan enable and test mode low"

# resets enter through two-flop synchronisers in each clock domain that uses them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_data_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pin, synchronised on assertion and release into clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_port_reset_sync.stage1", "u_cfg_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pin, synchronised on assertion and release into cfg_clk and into clk"

# the register port's reset, taken into clk so that the registers behind the port enter and leave reset
# after it
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port_reset_sync.stage2"]
to = ["u_cfg_regs_reset_sync.stage1"]
reason = "reset level of the register port in cfg_clk, synchronised into clk for the configuration registers and the drift table"

# register port handshake: request and completion levels through two-flop synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["complete", "request"]
reason = "four-phase handshake levels between cfg_clk and clk"

# request fields and read data are held stable while the handshake level is up
[[crossing]]
scheme = "qualified"
from = ["request_write", "request_data", "request_address"]
reason = "held in cfg_clk flops from before the request rises until the completion is seen, and sampled in clk only when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["complete_data"]
reason = "held in clk flops from before the completion rises until the next request, and sampled in cfg_clk only when the synchronised completion rises"

# code that no input reaches

[[coverage.exclude]]
module = "config_regs"
text = ["default: begin"]
reason = "state is reset to IDLE and every transition goes to one of the six listed codes, so the two unused codes of the three-bit state are never reached"

[[coverage.exclude]]
module = "kick_unit"
text = ["end else if (mass_wide > 28'sd32767) begin"]
reason = "C0 is a signed 16-bit register (at most 32767) and the three subtracted terms are products of unsigned values, so m2 never exceeds 32767 before saturation and only the lower clamp can act"

[[coverage.exclude]]
module = "point_builder"
text = ["out_point.x <= source_x > 15'sd8191", "out_point.y <= source_y > 15'sd8191"]
reason = "a view coordinate is a wire position (-4480 to 4462) plus or minus at most 20, so x and y stay within 4482 and the rotated u/v point within (2 x 4482 x 181) >> 8 = 6337, so the sat14 clamp of the specification never acts"

[[coverage.exclude]]
module = "decision_table"
text = ["end else if (update_select[i]) begin"]
reason = "an entry's clock gate opens only for a close or an update of that entry, or while the reset is asserted, which takes the reset branch. Only scan_en, held low in the functional mode, opens it otherwise"

# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name cfg_clk -period 25.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable and test mode are left free while the flow builds the layout, so that shift paths get
# their hold repair. Sign-off times the functional mode with both held low.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # no scan shift in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # the reset synchronisers are in use outside test
  set_case_analysis 0 [get_ports test_mode]
}

# outside drivers and loads
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set configuration [at_mean_arrival cfg_clk]

# hit streams from the nearby link receivers
set_input_delay {*}$compute -max 2.9 [get_ports {hit_data* hit_valid*}]
set_input_delay {*}$compute -min 0.0 [get_ports {hit_data* hit_valid*}]
set_output_delay {*}$compute -max 2.9 [get_ports hit_ready*]
set_output_delay {*}$compute -min 0.0 [get_ports hit_ready*]

# readout pass-through bus
set_input_delay {*}$compute -max 3.2 [get_ports readout_in*]
set_input_delay {*}$compute -min 0.0 [get_ports readout_in*]
set_output_delay {*}$compute -max 3.2 [get_ports readout_out*]
set_output_delay {*}$compute -min 0.0 [get_ports readout_out*]

# trigger primitive to the far trigger merger
set_output_delay {*}$compute -max 3.6 [get_ports trig_*]
set_output_delay {*}$compute -min 0.0 [get_ports trig_*]

# register port on its own clock
set_input_delay {*}$configuration -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$configuration -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$configuration -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$configuration -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan ports take the hit-stream budget, chains 0 to 6 on clk and chain 7 on cfg_clk
set_input_delay {*}$compute 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$compute -max 2.9 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$configuration -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$configuration -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$compute -max 2.9 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$configuration -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$configuration -min 0.0 [get_ports {scan_out[7]}]

# The register port crosses between the clocks by a four-phase handshake, whose request and completion
# levels each pass a two-flop synchroniser. Towards cfg_clk the completion level and the read data leave
# clk flops at the same edge, and the read data is taken only once the synchronised completion is high.
# The bound keeps the read data within one clk period of its level.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Towards clk the request level leaves with the address, write data and write flag, which are taken only
# once the synchronised request is high, bounded alike.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The completion level enters a synchroniser, and the read data changes only while the synchronised
# completion in cfg_clk is low and is taken only while it is high, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# The request level enters a synchroniser, and the request fields change only after the request has fallen
# and the completion has been seen, and are taken only at the rise of the synchronised request, so this
# direction has no hold relation either.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# resets have no clock of their own, and a zero delay on clk lets the bound below start from them
set_input_delay {*}$compute 0.0 [get_ports {rst_n cfg_rst_n}]
# The resets are asynchronous and enter two-flop synchronisers in each clock domain that uses them, which
# synchronise assertion as well as release. The bound keeps their spread across the die within one clk period.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# a reset edge may fall on either side of a clock edge at the first synchroniser flop, so it has no hold relation
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

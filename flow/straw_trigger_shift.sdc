# clocks from the tester
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the tester controls the resets directly, past the reset synchronisers
set_case_analysis 1 [get_ports test_mode]

# outside drivers and loads
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set configuration [at_mean_arrival cfg_clk]

# scan chains, 0 to 6 on clk and 7 on cfg_clk
set_input_delay {*}$compute -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$configuration -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$configuration -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$compute -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$configuration -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$configuration -min 0.0 [get_ports {scan_out[7]}]

# functional ports keep their outside budgets while shifting
set_input_delay {*}$compute -max 2.9 [get_ports {hit_data* hit_valid*}]
set_input_delay {*}$compute -min 0.0 [get_ports {hit_data* hit_valid*}]
set_output_delay {*}$compute -max 2.9 [get_ports hit_ready*]
set_output_delay {*}$compute -min 0.0 [get_ports hit_ready*]
set_input_delay {*}$compute -max 3.2 [get_ports readout_in*]
set_input_delay {*}$compute -min 0.0 [get_ports readout_in*]
set_output_delay {*}$compute -max 3.2 [get_ports readout_out*]
set_output_delay {*}$compute -min 0.0 [get_ports readout_out*]
set_output_delay {*}$compute -max 3.6 [get_ports trig_*]
set_output_delay {*}$compute -min 0.0 [get_ports trig_*]
set_input_delay {*}$configuration -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$configuration -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$configuration -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$configuration -min 0.0 [get_ports {reg_ack reg_rdata*}]

# The register port's crossings keep the bounds of the functional mode. Its four-phase handshake passes the
# completion level through a two-flop synchroniser into cfg_clk, and the read data leaves with it.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# request level with the address, write data and write flag towards clk, bounded alike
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
# In test mode the resets bypass the synchronisers and reach the flops' asynchronous inputs directly. The
# bound keeps their spread across the die within one clk period.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The tester drives the resets directly here, and their removal against the shift clocks is the tester's
# to keep, so no hold check is made.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

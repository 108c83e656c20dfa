# A speed grade sets its period and port budgets before it sources this file
# (constraints/func_fast.sdc); the defaults are the 117.96 MHz grade's.
if {![info exists clock_period]} { set clock_period 8.477 }
if {![info exists port_budget]} { set port_budget 3.8 }
source constraints/common.sdc

# scan held off in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {![info exists dsp_input_delay]} { set dsp_input_delay 3.4 }
if {![info exists dsp_output_delay]} { set dsp_output_delay 3.4 }

# west, sample bus in
set_input_delay {*}$outside -max $port_budget [get_ports {rx_in_data[*] rx_in_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {rx_in_data[*] rx_in_valid}]

# east, sample bus out
set_output_delay {*}$outside -max $port_budget [get_ports {rx_out_data[*] rx_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {rx_out_data[*] rx_out_valid}]

# east, finger assignment
set_input_delay {*}$outside -max $port_budget [get_ports fa_ready]
set_input_delay {*}$outside -min 0.0 [get_ports fa_ready]
set_output_delay {*}$outside -max $port_budget [get_ports {fa_data[*] fa_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {fa_data[*] fa_valid}]

# north, dsp link
set_input_delay {*}$outside -max $dsp_input_delay [get_ports {dsp_in_data[*] dsp_in_valid dsp_out_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {dsp_in_data[*] dsp_in_valid dsp_out_ready}]
set_output_delay {*}$outside -max $dsp_output_delay [get_ports {dsp_in_ready dsp_out_data[*] dsp_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {dsp_in_ready dsp_out_data[*] dsp_out_valid}]

# south, scan chain ends
# The chains carry no traffic in functional operation. Their ends take the
# sample bus budget so that every endpoint stays constrained without an exception.
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# south, sleep controller and reset
set sleep_inputs [get_ports {slp_wake_req slp_corr_ack rst_n}]
set sleep_outputs [get_ports {slp_wake_ack slp_corr_req slp_corr_timing[*] slp_corr_bin[*] slp_corr_found}]
# The inputs are asynchronous, so their bound below counts from the clock's
# edge at the port and not from the registers' mean arrival, which moves with
# the depth of the tree.
set_input_delay -clock clk 0.0 $sleep_inputs
set_output_delay {*}$outside 0.0 $sleep_outputs

# The wake request and the result acknowledge come from the 32.768 kHz sleep
# clock and enter only through two-flop synchronizers, and rst_n is asserted
# asynchronously and released through the reset synchronizer. Their wires to
# the first flop are bounded to 3 ns so that they stay short, and hold is not
# checked.
set_max_delay 3.0 -ignore_clock_latency -from $sleep_inputs
# asynchronous inputs, see above
set_false_path -hold -from $sleep_inputs

# The handshake outputs are registers that the sleep controller samples on
# its own clock after the request. They are bounded to 3 ns from the clock
# pin of their flop, and hold is not checked.
set_max_delay 3.0 -ignore_clock_latency -to $sleep_outputs
# asynchronous outputs, see above
set_false_path -hold -to $sleep_outputs

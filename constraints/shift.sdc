set clock_period 40.0
source constraints/common.sdc

# scan enable and test mode held on while shifting
set_case_analysis 1 [get_ports {scan_en test_mode}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at the tester's budget
set timed_inputs [get_ports {rx_in_* fa_ready dsp_in_data[*] dsp_in_valid dsp_out_ready slp_wake_req slp_corr_ack rst_n scan_in[*]}]
set_input_delay {*}$outside -max 16.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

set clock_period 40.0
source constraints/common.sdc

# scan enable and test mode held on while shifting
set_case_analysis 1 [get_ports {scan_en test_mode}]
# In test mode rst_n clears every flop directly, so the tester holds it high
# for the whole shift and releases it before the first shift clock.
set_case_analysis 1 [get_ports rst_n]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at the tester's budget
set timed_inputs [get_ports {rx_in_* fa_ready dsp_in_data[*] dsp_in_valid dsp_out_ready rst_n scan_in[*]}]
set_input_delay {*}$outside -max 16.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The sleep controller's requests stay asynchronous in test. Their first flops
# take the scan input while shifting, and a tester holds them through capture,
# so they keep the functional bound and their hold is not checked.
set sleep_requests [get_ports {slp_wake_req slp_corr_ack}]
set_input_delay -clock clk 0.0 $sleep_requests
set_max_delay 3.0 -ignore_clock_latency -from $sleep_requests
# asynchronous inputs, see above
set_false_path -hold -from $sleep_requests

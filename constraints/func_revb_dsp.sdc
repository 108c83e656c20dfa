set dsp_input_delay 4.4
set dsp_output_delay 4.2
source constraints/func.sdc

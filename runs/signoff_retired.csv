name,figure,value,last_present
trammel_srch_finger_limit,bench_drift_cycles,16728,f7dfffa
trammel_srch_finger_limit,cell_area_um2,868415,f7dfffa
trammel_srch_finger_limit,core_area_um2,3.16018e+06,f7dfffa
trammel_srch_finger_limit,die_area_um2,3.24106e+06,f7dfffa
trammel_srch_finger_limit,die_aspect,2,f7dfffa
trammel_srch_finger_limit,excepted_endpoints,40,f7dfffa
trammel_srch_finger_limit,exceptions,6,f7dfffa
trammel_srch_finger_limit,hold_slack_ns,0.072915,f7dfffa
trammel_srch_finger_limit,max_delays_ns,3,f7dfffa
trammel_srch_finger_limit,period_ns,8.477,f7dfffa
trammel_srch_finger_limit,power_mw,18.8644,f7dfffa
trammel_srch_finger_limit,setup_slack_ns,0.147188,f7dfffa
trammel_srch_finger_limit,synth_cells,37573,f7dfffa
trammel_srch_finger_limit,timed_endpoints,32889,f7dfffa
trammel_srch_finger_limit,wire_length_um,2.79626e+06,f7dfffa
trammel_srch_revb_finger_limit,bench_drift_cycles,16728,f7dfffa
trammel_srch_revb_finger_limit,cell_area_um2,868415,f7dfffa
trammel_srch_revb_finger_limit,core_area_um2,3.16018e+06,f7dfffa
trammel_srch_revb_finger_limit,die_area_um2,3.24106e+06,f7dfffa
trammel_srch_revb_finger_limit,die_aspect,2,f7dfffa
trammel_srch_revb_finger_limit,eco_cells_touched,0,f7dfffa
trammel_srch_revb_finger_limit,excepted_endpoints,40,f7dfffa
trammel_srch_revb_finger_limit,exceptions,6,f7dfffa
trammel_srch_revb_finger_limit,hold_slack_ns,0.072664,f7dfffa
trammel_srch_revb_finger_limit,max_delays_ns,3,f7dfffa
trammel_srch_revb_finger_limit,period_ns,8.477,f7dfffa
trammel_srch_revb_finger_limit,power_mw,18.8611,f7dfffa
trammel_srch_revb_finger_limit,setup_slack_ns,0.220184,f7dfffa
trammel_srch_revb_finger_limit,synth_cells,37573,f7dfffa
trammel_srch_revb_finger_limit,timed_endpoints,32889,f7dfffa
trammel_srch_revb_finger_limit,wire_length_um,2.76694e+06,f7dfffa

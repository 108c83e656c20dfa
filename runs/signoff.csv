name,figure,value
trammel_srch,bench_drift_cycles,16724
trammel_srch,cell_area_um2,1.00376e+06
trammel_srch,core_area_um2,3.43969e+06
trammel_srch,die_area_um2,3.53248e+06
trammel_srch,die_aspect,2
trammel_srch,excepted_endpoints,40
trammel_srch,exceptions,6
trammel_srch,hold_slack_ns,0.085746
trammel_srch,max_delays_ns,3
trammel_srch,period_ns,8.477
trammel_srch,power_mw,19.598
trammel_srch,setup_slack_ns,0.084076
trammel_srch,synth_cells,47286
trammel_srch,timed_endpoints,37383
trammel_srch,wire_length_um,3.18164e+06
trammel_srch_revb,bench_drift_cycles,16724
trammel_srch_revb,cell_area_um2,1.00376e+06
trammel_srch_revb,core_area_um2,3.43969e+06
trammel_srch_revb,die_area_um2,3.53248e+06
trammel_srch_revb,die_aspect,2
trammel_srch_revb,eco_cells_touched,97
trammel_srch_revb,excepted_endpoints,40
trammel_srch_revb,exceptions,6
trammel_srch_revb,hold_slack_ns,0.085567
trammel_srch_revb,max_delays_ns,3
trammel_srch_revb,period_ns,8.477
trammel_srch_revb,power_mw,19.6014
trammel_srch_revb,setup_slack_ns,0.081776
trammel_srch_revb,synth_cells,47286
trammel_srch_revb,timed_endpoints,37383
trammel_srch_revb,wire_length_um,3.20527e+06

name,figure,value
trammel_srch,bench_drift_cycles,16729
trammel_srch,cell_area_um2,861793
trammel_srch,core_area_um2,3.16018e+06
trammel_srch,die_area_um2,3.24106e+06
trammel_srch,die_aspect,2
trammel_srch,excepted_endpoints,46
trammel_srch,exceptions,9
trammel_srch,hold_slack_ns,0.059852
trammel_srch,max_delays_ns,3
trammel_srch,period_ns,8.477
trammel_srch,power_mw,12.6283
trammel_srch,setup_slack_ns,0.449167
trammel_srch,synth_cells,36436
trammel_srch,timed_endpoints,32230
trammel_srch,wire_length_um,2.74754e+06
trammel_srch_fast,bench_drift_cycles,16729
trammel_srch_fast,cell_area_um2,880830
trammel_srch_fast,core_area_um2,3.16018e+06
trammel_srch_fast,die_area_um2,3.24106e+06
trammel_srch_fast,die_aspect,2
trammel_srch_fast,excepted_endpoints,46
trammel_srch_fast,exceptions,9
trammel_srch_fast,hold_slack_ns,0.096142
trammel_srch_fast,max_delays_ns,3
trammel_srch_fast,period_ns,6.357
trammel_srch_fast,power_mw,17.1289
trammel_srch_fast,setup_slack_ns,0.038167
trammel_srch_fast,synth_cells,37024
trammel_srch_fast,timed_endpoints,32296
trammel_srch_fast,wire_length_um,2.84617e+06
trammel_srch_revb,bench_drift_cycles,16729
trammel_srch_revb,cell_area_um2,861793
trammel_srch_revb,core_area_um2,3.16018e+06
trammel_srch_revb,die_area_um2,3.24106e+06
trammel_srch_revb,die_aspect,2
trammel_srch_revb,eco_cells_touched,97
trammel_srch_revb,excepted_endpoints,46
trammel_srch_revb,exceptions,9
trammel_srch_revb,hold_slack_ns,0.0597
trammel_srch_revb,max_delays_ns,3
trammel_srch_revb,period_ns,8.477
trammel_srch_revb,power_mw,12.6281
trammel_srch_revb,setup_slack_ns,0.415963
trammel_srch_revb,synth_cells,36436
trammel_srch_revb,timed_endpoints,32230
trammel_srch_revb,wire_length_um,2.7393e+06

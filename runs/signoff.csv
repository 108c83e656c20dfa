name,figure,value
trammel_srch,bench_drift_cycles,16728
trammel_srch,cell_area_um2,844119
trammel_srch,core_area_um2,3.16018e+06
trammel_srch,die_area_um2,3.24106e+06
trammel_srch,die_aspect,2
trammel_srch,excepted_endpoints,40
trammel_srch,exceptions,6
trammel_srch,hold_slack_ns,0.097294
trammel_srch,max_delays_ns,3
trammel_srch,period_ns,8.477
trammel_srch,power_mw,17.7935
trammel_srch,setup_slack_ns,0.261303
trammel_srch,synth_cells,37515
trammel_srch,timed_endpoints,32569
trammel_srch,wire_length_um,2.72449e+06
trammel_srch_revb,bench_drift_cycles,16728
trammel_srch_revb,cell_area_um2,844119
trammel_srch_revb,core_area_um2,3.16018e+06
trammel_srch_revb,die_area_um2,3.24106e+06
trammel_srch_revb,die_aspect,2
trammel_srch_revb,eco_cells_touched,97
trammel_srch_revb,excepted_endpoints,40
trammel_srch_revb,exceptions,6
trammel_srch_revb,hold_slack_ns,0.09659
trammel_srch_revb,max_delays_ns,3
trammel_srch_revb,period_ns,8.477
trammel_srch_revb,power_mw,17.7915
trammel_srch_revb,setup_slack_ns,0.191874
trammel_srch_revb,synth_cells,37515
trammel_srch_revb,timed_endpoints,32569
trammel_srch_revb,wire_length_um,2.69533e+06

name,figure,value
trammel_srch,bench_drift_cycles,16728
trammel_srch,cell_area_um2,866389
trammel_srch,core_area_um2,3.16018e+06
trammel_srch,die_area_um2,3.24106e+06
trammel_srch,die_aspect,2
trammel_srch,excepted_endpoints,40
trammel_srch,exceptions,6
trammel_srch,hold_slack_ns,0.084205
trammel_srch,max_delays_ns,3
trammel_srch,period_ns,8.477
trammel_srch,power_mw,12.5575
trammel_srch,setup_slack_ns,0.0348
trammel_srch,synth_cells,36779
trammel_srch,timed_endpoints,32993
trammel_srch,wire_length_um,2.78837e+06
trammel_srch_revb,bench_drift_cycles,16728
trammel_srch_revb,cell_area_um2,866389
trammel_srch_revb,core_area_um2,3.16018e+06
trammel_srch_revb,die_area_um2,3.24106e+06
trammel_srch_revb,die_aspect,2
trammel_srch_revb,eco_cells_touched,97
trammel_srch_revb,excepted_endpoints,40
trammel_srch_revb,exceptions,6
trammel_srch_revb,hold_slack_ns,0.0842
trammel_srch_revb,max_delays_ns,3
trammel_srch_revb,period_ns,8.477
trammel_srch_revb,power_mw,12.5558
trammel_srch_revb,setup_slack_ns,0.030657
trammel_srch_revb,synth_cells,36779
trammel_srch_revb,timed_endpoints,32993
trammel_srch_revb,wire_length_um,2.77007e+06

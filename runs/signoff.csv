name,figure,value
marengo_tjd,bench_acs_units,8
marengo_tjd,bench_job_cycles,21433
marengo_tjd,cell_area_um2,1.44463e+06
marengo_tjd,core_area_um2,4.18956e+06
marengo_tjd,die_area_um2,4.37408e+06
marengo_tjd,excepted_endpoints,2242
marengo_tjd,exceptions,4
marengo_tjd,hold_slack_ns,0.05441
marengo_tjd,job_cycles_over_plan,-67
marengo_tjd,max_delays_ns,48.55
marengo_tjd,period_ns,8.55
marengo_tjd,power_mw,182.672
marengo_tjd,setup_slack_ns,0.584385
marengo_tjd,synth_cells,78164
marengo_tjd,timed_endpoints,46551
marengo_tjd,wire_length_um,5.72642e+06

name,figure,value
marengo_tjd,bench_acs_units,8
marengo_tjd,bench_job_cycles,21433
marengo_tjd,bench_refit_error_ratio,1
marengo_tjd,cell_area_um2,1.39319e+06
marengo_tjd,core_area_um2,4.16194e+06
marengo_tjd,die_area_um2,4.34618e+06
marengo_tjd,excepted_endpoints,2022
marengo_tjd,exceptions,4
marengo_tjd,hold_slack_ns,0.052871
marengo_tjd,job_cycles_over_plan,-67
marengo_tjd,max_delays_ns,48.55
marengo_tjd,period_ns,8.55
marengo_tjd,power_mw,137.166
marengo_tjd,setup_slack_ns,0.453645
marengo_tjd,synth_cells,69176
marengo_tjd,timed_endpoints,45617
marengo_tjd,wire_length_um,5.32911e+06
marengo_tjd_130,bench_acs_units,8
marengo_tjd_130,bench_job_cycles,21433
marengo_tjd_130,bench_refit_error_ratio,1
marengo_tjd_130,bench_taps_held_clear_user0,0
marengo_tjd_130,bench_taps_held_clear_user1,0
marengo_tjd_130,bench_taps_held_set_user0,4
marengo_tjd_130,bench_taps_held_set_user1,4
marengo_tjd_130,cell_area_um2,1.42881e+06
marengo_tjd_130,core_area_um2,4.16194e+06
marengo_tjd_130,die_area_um2,4.34618e+06
marengo_tjd_130,excepted_endpoints,2062
marengo_tjd_130,exceptions,4
marengo_tjd_130,hold_slack_ns,0.05117
marengo_tjd_130,job_cycles_over_plan,-67
marengo_tjd_130,max_delays_ns,47.69
marengo_tjd_130,period_ns,7.69
marengo_tjd_130,power_mw,154.725
marengo_tjd_130,setup_slack_ns,0.214038
marengo_tjd_130,synth_cells,70184
marengo_tjd_130,timed_endpoints,56774
marengo_tjd_130,wire_length_um,5.51712e+06
marengo_tjd_compact,bench_acs_units,8
marengo_tjd_compact,bench_job_cycles,21433
marengo_tjd_compact,bench_refit_error_ratio,1
marengo_tjd_compact,bench_taps_held_clear_user0,0
marengo_tjd_compact,bench_taps_held_clear_user1,0
marengo_tjd_compact,bench_taps_held_set_user0,4
marengo_tjd_compact,bench_taps_held_set_user1,4
marengo_tjd_compact,cell_area_um2,1.39476e+06
marengo_tjd_compact,core_area_um2,4.02589e+06
marengo_tjd_compact,die_area_um2,4.20713e+06
marengo_tjd_compact,excepted_endpoints,2084
marengo_tjd_compact,exceptions,4
marengo_tjd_compact,hold_slack_ns,0.079221
marengo_tjd_compact,job_cycles_over_plan,-67
marengo_tjd_compact,max_delays_ns,47.69
marengo_tjd_compact,period_ns,7.69
marengo_tjd_compact,power_mw,149.279
marengo_tjd_compact,setup_slack_ns,0.140581
marengo_tjd_compact,synth_cells,69051
marengo_tjd_compact,timed_endpoints,56848
marengo_tjd_compact,wire_length_um,5.23963e+06
marengo_tjd_eco1,bench_acs_units,8
marengo_tjd_eco1,bench_job_cycles,21433
marengo_tjd_eco1,bench_refit_error_ratio,1
marengo_tjd_eco1,cell_area_um2,1.42412e+06
marengo_tjd_eco1,core_area_um2,4.16194e+06
marengo_tjd_eco1,die_area_um2,4.34618e+06
marengo_tjd_eco1,excepted_endpoints,2022
marengo_tjd_eco1,exceptions,4
marengo_tjd_eco1,hold_slack_ns,0.079469
marengo_tjd_eco1,job_cycles_over_plan,-67
marengo_tjd_eco1,max_delays_ns,48.55
marengo_tjd_eco1,period_ns,8.55
marengo_tjd_eco1,power_mw,181.728
marengo_tjd_eco1,setup_slack_ns,0.454298
marengo_tjd_eco1,synth_cells,77842
marengo_tjd_eco1,timed_endpoints,45471
marengo_tjd_eco1,wire_length_um,5.53859e+06
marengo_tjd_eco2,bench_acs_units,8
marengo_tjd_eco2,bench_job_cycles,21433
marengo_tjd_eco2,bench_refit_error_ratio,1
marengo_tjd_eco2,bench_taps_held_clear_user0,0
marengo_tjd_eco2,bench_taps_held_clear_user1,0
marengo_tjd_eco2,bench_taps_held_set_user0,4
marengo_tjd_eco2,bench_taps_held_set_user1,4
marengo_tjd_eco2,cell_area_um2,1.39319e+06
marengo_tjd_eco2,core_area_um2,4.16194e+06
marengo_tjd_eco2,die_area_um2,4.34618e+06
marengo_tjd_eco2,excepted_endpoints,2030
marengo_tjd_eco2,exceptions,4
marengo_tjd_eco2,hold_slack_ns,0.052884
marengo_tjd_eco2,job_cycles_over_plan,-67
marengo_tjd_eco2,max_delays_ns,48.55
marengo_tjd_eco2,period_ns,8.55
marengo_tjd_eco2,power_mw,137.173
marengo_tjd_eco2,setup_slack_ns,0.453704
marengo_tjd_eco2,synth_cells,69267
marengo_tjd_eco2,timed_endpoints,45633
marengo_tjd_eco2,wire_length_um,5.33619e+06

name,figure,value
camogli_cmb,bench_burst_cycles,1151
camogli_cmb,bench_steady_end_ns,1.186e+06
camogli_cmb,bench_steady_start_ns,265346
camogli_cmb,cell_area_um2,345327
camogli_cmb,core_area_um2,2.86892e+06
camogli_cmb,die_area_um2,2.86892e+06
camogli_cmb,excepted_endpoints,0
camogli_cmb,exceptions,2
camogli_cmb,hold_slack_ns,0.101058
camogli_cmb,period_ns,8.333
camogli_cmb,power_mw,21.2562
camogli_cmb,setup_slack_ns,0.108012
camogli_cmb,synth_cells,14179
camogli_cmb,timed_endpoints,15992
camogli_cmb,wire_length_um,2.0526e+06
camogli_eq,bench_burst_cycles,1151
camogli_eq,bench_steady_end_ns,1.186e+06
camogli_eq,bench_steady_start_ns,265346
camogli_eq,cell_area_um2,1.06546e+06
camogli_eq,core_area_um2,4.78153e+06
camogli_eq,die_area_um2,4.78153e+06
camogli_eq,excepted_endpoints,6
camogli_eq,exceptions,5
camogli_eq,hold_slack_ns,0.048804
camogli_eq,max_delays_ns,5
camogli_eq,period_ns,8.333
camogli_eq,power_mw,70.2096
camogli_eq,setup_slack_ns,0.091974
camogli_eq,synth_cells,57855
camogli_eq,timed_endpoints,65427
camogli_eq,wire_length_um,3.27092e+06
camogli_eq_eco,bench_burst_cycles,1151
camogli_eq_eco,bench_steady_end_ns,1.186e+06
camogli_eq_eco,bench_steady_start_ns,265346
camogli_eq_eco,cell_area_um2,1.06747e+06
camogli_eq_eco,core_area_um2,4.78153e+06
camogli_eq_eco,die_area_um2,4.78153e+06
camogli_eq_eco,eco_cells_changed,199
camogli_eq_eco,excepted_endpoints,6
camogli_eq_eco,exceptions,5
camogli_eq_eco,hold_slack_ns,0.048715
camogli_eq_eco,max_delays_ns,5
camogli_eq_eco,period_ns,8.333
camogli_eq_eco,power_mw,70.2273
camogli_eq_eco,setup_slack_ns,0.092166
camogli_eq_eco,synth_cells,58329
camogli_eq_eco,timed_endpoints,65436
camogli_eq_eco,wire_length_um,3.29948e+06

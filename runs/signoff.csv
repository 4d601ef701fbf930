name,figure,value
bhs_channel,bench_accumulator_updates_pct,100
bhs_channel,bench_restart_cycles,12
bhs_channel,bench_samples_per_kcycle,1000
bhs_channel,cell_area_um2,413184
bhs_channel,core_area_um2,1.03448e+06
bhs_channel,die_area_um2,1.05099e+06
bhs_channel,excepted_endpoints,172
bhs_channel,exceptions,12
bhs_channel,hold_slack_ns,0.059049
bhs_channel,logic_utilisation_pct,52.2052
bhs_channel,max_delays_ns,7.2727
bhs_channel,period_ns,7.2727
bhs_channel,power_mw,17.0727
bhs_channel,setup_slack_ns,0.439639
bhs_channel,synth_cells,19243
bhs_channel,timed_endpoints,19487
bhs_channel,wire_length_um,1.34547e+06
bhs_top,bench_accumulator_updates_pct,100
bhs_top,bench_restart_cycles,12
bhs_top,bench_samples_per_kcycle,1000
bhs_top,cell_area_um2,290228
bhs_top,core_area_um2,5.28853e+06
bhs_top,die_area_um2,5.33636e+06
bhs_top,excepted_endpoints,704
bhs_top,exceptions,16
bhs_top,hold_slack_ns,0.051201
bhs_top,max_delays_ns,12.2727
bhs_top,own_power_mw,8.01987
bhs_top,period_ns,10
bhs_top,power_mw,76.3174
bhs_top,setup_slack_ns,0.248382
bhs_top,synth_cells,7996
bhs_top,timed_endpoints,16266
bhs_top,wire_length_um,1.44067e+06

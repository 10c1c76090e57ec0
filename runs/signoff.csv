name,figure,value
calne_rtb,bench_backlog_cycles_per_150_flits,150
calne_rtb,bench_cfglock_config_taken_cycles,1
calne_rtb,bench_cfglock_drops_replay_off,171
calne_rtb,bench_cfglock_max_drop_age,42
calne_rtb,bench_cfglock_probes_replayed,4
calne_rtb,bench_link_flits_per_kcycle,1000
calne_rtb,bench_max_replay_link_delay,215
calne_rtb,bench_mix_timeout2_loss70_worst_window_flits,1000
calne_rtb,bench_mix_timeout4_loss40_worst_window_flits,1000
calne_rtb,bench_mix_timeout4_loss60_worst_window_flits,1000
calne_rtb,bench_starve_idle_cycles,3
calne_rtb,bench_starve_in_ready_low_cycles,0
calne_rtb,bench_starve_link_flits_per_kcycle,994
calne_rtb,bench_write_queue_hazards,0
calne_rtb,cell_area_um2,13577.9
calne_rtb,core_area_um2,64568.5
calne_rtb,die_area_um2,91768.8
calne_rtb,excepted_endpoints,12
calne_rtb,exceptions,8
calne_rtb,hold_slack_ns,0.000744
calne_rtb,max_delays_ns,5.909
calne_rtb,period_ns,0.909
calne_rtb,power_mw,350.509
calne_rtb,setup_slack_ns,0.015443
calne_rtb,synth_cells,47247
calne_rtb,timed_endpoints,107282
calne_rtb,wire_length_um,1.47887e+06
calne_rtb-eco,bench_backlog_cycles_per_150_flits,150
calne_rtb-eco,bench_cfglock_config_taken_cycles,1
calne_rtb-eco,bench_cfglock_drops_replay_off,171
calne_rtb-eco,bench_cfglock_max_drop_age,42
calne_rtb-eco,bench_cfglock_probes_replayed,4
calne_rtb-eco,bench_link_flits_per_kcycle,1000
calne_rtb-eco,bench_max_replay_link_delay,7
calne_rtb-eco,bench_mix_timeout2_loss70_worst_window_flits,1000
calne_rtb-eco,bench_mix_timeout4_loss40_worst_window_flits,1000
calne_rtb-eco,bench_mix_timeout4_loss60_worst_window_flits,1000
calne_rtb-eco,bench_starve_idle_cycles,3
calne_rtb-eco,bench_starve_in_ready_low_cycles,17
calne_rtb-eco,bench_starve_link_flits_per_kcycle,994
calne_rtb-eco,bench_write_queue_hazards,0
calne_rtb-eco,cell_area_um2,13577.9
calne_rtb-eco,core_area_um2,64568.5
calne_rtb-eco,die_area_um2,91768.8
calne_rtb-eco,excepted_endpoints,12
calne_rtb-eco,exceptions,8
calne_rtb-eco,hold_slack_ns,0.000744
calne_rtb-eco,max_delays_ns,5.909
calne_rtb-eco,period_ns,0.909
calne_rtb-eco,power_mw,346.119
calne_rtb-eco,setup_slack_ns,0.015443
calne_rtb-eco,synth_cells,47247
calne_rtb-eco,timed_endpoints,107282
calne_rtb-eco,wire_length_um,1.47887e+06
rtb_bank,bench_max_replay_wait,401
rtb_bank,cell_area_um2,2825.33
rtb_bank,core_area_um2,11441.5
rtb_bank,die_area_um2,11685.9
rtb_bank,excepted_endpoints,0
rtb_bank,exceptions,4
rtb_bank,hold_slack_ns,0.009253
rtb_bank,period_ns,0.909
rtb_bank,power_mw,72.2067
rtb_bank,setup_slack_ns,0.044484
rtb_bank,synth_cells,13459
rtb_bank,timed_endpoints,23335
rtb_bank,wire_length_um,177884
rtb_bank-eco,bench_max_replay_wait,7
rtb_bank-eco,cell_area_um2,2826.71
rtb_bank-eco,core_area_um2,11441.5
rtb_bank-eco,die_area_um2,11685.9
rtb_bank-eco,eco_cells_added_or_moved,9
rtb_bank-eco,excepted_endpoints,0
rtb_bank-eco,exceptions,4
rtb_bank-eco,hold_slack_ns,0.009253
rtb_bank-eco,period_ns,0.909
rtb_bank-eco,power_mw,71.1089
rtb_bank-eco,setup_slack_ns,0.044451
rtb_bank-eco,synth_cells,13923
rtb_bank-eco,timed_endpoints,23344
rtb_bank-eco,wire_length_um,177948
rtb_tracker,bench_cycles,16922
rtb_tracker,cell_area_um2,5258.86
rtb_tracker,core_area_um2,11587.5
rtb_tracker,die_area_um2,11821.2
rtb_tracker,excepted_endpoints,232
rtb_tracker,exceptions,22
rtb_tracker,hold_slack_ns,0.005896
rtb_tracker,max_delays_ns,5.909
rtb_tracker,period_ns,0.909
rtb_tracker,power_mw,24.5218
rtb_tracker,setup_slack_ns,0.030378
rtb_tracker,synth_cells,33041
rtb_tracker,timed_endpoints,28239
rtb_tracker,wire_length_um,285086

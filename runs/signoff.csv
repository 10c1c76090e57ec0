name,figure,value
calne_rtb,bench_link_flits_per_kcycle,1000
calne_rtb,bench_max_replay_wait,351
calne_rtb,cell_area_um2,8057.68
calne_rtb,core_area_um2,63574.1
calne_rtb,die_area_um2,90274
calne_rtb,excepted_endpoints,12
calne_rtb,exceptions,8
calne_rtb,hold_slack_ns,0.004893
calne_rtb,max_delays_ns,5.909
calne_rtb,period_ns,0.909
calne_rtb,power_mw,349.887
calne_rtb,setup_slack_ns,0.016407
calne_rtb,synth_cells,27145
calne_rtb,timed_endpoints,55850
calne_rtb,wire_length_um,1.01264e+06
rtb_bank,bench_max_replay_wait,401
rtb_bank,cell_area_um2,3115.73
rtb_bank,core_area_um2,11209.1
rtb_bank,die_area_um2,11450.5
rtb_bank,excepted_endpoints,0
rtb_bank,exceptions,4
rtb_bank,hold_slack_ns,0.005576
rtb_bank,period_ns,0.909
rtb_bank,power_mw,73.5578
rtb_bank,setup_slack_ns,0.015927
rtb_bank,synth_cells,13586
rtb_bank,timed_endpoints,23333
rtb_bank,wire_length_um,176643
rtb_tracker,bench_cycles,17065
rtb_tracker,cell_area_um2,5524.61
rtb_tracker,core_area_um2,11541.8
rtb_tracker,die_area_um2,11775.1
rtb_tracker,excepted_endpoints,232
rtb_tracker,exceptions,22
rtb_tracker,hold_slack_ns,0.009631
rtb_tracker,max_delays_ns,5.909
rtb_tracker,period_ns,0.909
rtb_tracker,power_mw,28.0197
rtb_tracker,setup_slack_ns,0.011457
rtb_tracker,synth_cells,35915
rtb_tracker,timed_endpoints,26772
rtb_tracker,wire_length_um,250807

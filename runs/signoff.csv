name,figure,value
rtb_bank,bench_max_replay_wait,401
rtb_bank,cell_area_um2,3142.4
rtb_bank,core_area_um2,11167.5
rtb_bank,die_area_um2,11408.3
rtb_bank,excepted_endpoints,0
rtb_bank,exceptions,4
rtb_bank,hold_slack_ns,0.005766
rtb_bank,period_ns,0.909
rtb_bank,power_mw,73.2036
rtb_bank,setup_slack_ns,0.009274
rtb_bank,synth_cells,13586
rtb_bank,timed_endpoints,23333
rtb_bank,wire_length_um,145876

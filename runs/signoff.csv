name,figure,value
natore_sic,bench_sample_cycles,16
natore_sic,bench_switch_cycles,34
natore_sic,bench_window_from_ns,473.7
natore_sic,bench_window_to_ns,107499
natore_sic,cell_area_um2,17339.9
natore_sic,core_area_um2,40493.7
natore_sic,die_area_um2,42287.1
natore_sic,excepted_endpoints,4
natore_sic,exceptions,5
natore_sic,hold_slack_ns,0.005009
natore_sic,max_delays_ns,11.4814
natore_sic,period_ns,0.7407
natore_sic,power_mw,77.8006
natore_sic,setup_slack_ns,0.035424
natore_sic,stream_msps,84.375
natore_sic,synth_cells,99049
natore_sic,timed_endpoints,103578
natore_sic,wire_length_um,865260
natore_sic_1500,bench_sample_cycles,16
natore_sic_1500,bench_switch_cycles,34
natore_sic_1500,bench_window_from_ns,426.3
natore_sic_1500,bench_window_to_ns,96744.7
natore_sic_1500,cell_area_um2,17339.9
natore_sic_1500,core_area_um2,40493.7
natore_sic_1500,die_area_um2,42287.1
natore_sic_1500,excepted_endpoints,4
natore_sic_1500,exceptions,5
natore_sic_1500,hold_slack_ns,0.005009
natore_sic_1500,max_delays_ns,11.3332
natore_sic_1500,period_ns,0.6666
natore_sic_1500,power_mw,81.8983
natore_sic_1500,setup_slack_ns,0.007825
natore_sic_1500,stream_msps,93.75
natore_sic_1500,synth_cells,99049
natore_sic_1500,timed_endpoints,103578
natore_sic_1500,wire_length_um,865260

name,figure,value
natore_sic,bench_sample_cycles,16
natore_sic,bench_switch_cycles,34
natore_sic,bench_window_from_ns,473.7
natore_sic,bench_window_to_ns,107499
natore_sic,cell_area_um2,16772.1
natore_sic,core_area_um2,40493.7
natore_sic,die_area_um2,42287.1
natore_sic,excepted_endpoints,4
natore_sic,exceptions,6
natore_sic,hold_slack_ns,0.002539
natore_sic,max_delays_ns,11.4814
natore_sic,period_ns,0.7407
natore_sic,power_mw,75.4689
natore_sic,setup_slack_ns,0.008809
natore_sic,stream_msps,84.375
natore_sic,synth_cells,94807
natore_sic,timed_endpoints,82495
natore_sic,wire_length_um,852249

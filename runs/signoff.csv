name,figure,value
ixora_pru,bench_pass_cycles,9308
ixora_pru,bench_peak_end_ns,2206.5
ixora_pru,bench_peak_start_ns,1439.5
ixora_pru,cell_area_um2,13046.7
ixora_pru,core_area_um2,47827.1
ixora_pru,die_area_um2,49817.2
ixora_pru,excepted_endpoints,60
ixora_pru,exceptions,12
ixora_pru,hold_slack_ns,0.005478
ixora_pru,max_delays_ns,1
ixora_pru,period_ns,1
ixora_pru,power_mw,76.6113
ixora_pru,setup_slack_ns,0.041415
ixora_pru,synth_cells,74441
ixora_pru,timed_endpoints,59714
ixora_pru,wire_length_um,696627

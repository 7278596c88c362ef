name,figure,value
ixora_pru,bench_pass_cycles,14429
ixora_pru,bench_peak_end_ns,2735.62
ixora_pru,bench_peak_start_ns,1776.88
ixora_pru,cell_area_um2,12139.4
ixora_pru,core_area_um2,47827.1
ixora_pru,die_area_um2,49817.2
ixora_pru,excepted_endpoints,60
ixora_pru,exceptions,12
ixora_pru,hold_slack_ns,0.005339
ixora_pru,max_delays_ns,1.25
ixora_pru,period_ns,1.25
ixora_pru,power_mw,56.4271
ixora_pru,setup_slack_ns,0.081522
ixora_pru,synth_cells,67744
ixora_pru,timed_endpoints,59156
ixora_pru,wire_length_um,706212
ixora_pru_tap_eco,bench_pass_cycles,14429
ixora_pru_tap_eco,bench_peak_end_ns,2735.62
ixora_pru_tap_eco,bench_peak_start_ns,1776.88
ixora_pru_tap_eco,cell_area_um2,12139.5
ixora_pru_tap_eco,core_area_um2,47827.1
ixora_pru_tap_eco,die_area_um2,49817.2
ixora_pru_tap_eco,excepted_endpoints,60
ixora_pru_tap_eco,exceptions,12
ixora_pru_tap_eco,hold_slack_ns,0.005339
ixora_pru_tap_eco,max_delays_ns,1.25
ixora_pru_tap_eco,period_ns,1.25
ixora_pru_tap_eco,power_mw,56.4271
ixora_pru_tap_eco,setup_slack_ns,0.081523
ixora_pru_tap_eco,synth_cells,67864
ixora_pru_tap_eco,timed_endpoints,59156
ixora_pru_tap_eco,wire_length_um,706206

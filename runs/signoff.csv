name,figure,value
ixora_pru,bench_pass_cycles,14429
ixora_pru,bench_peak_end_ns,2735.62
ixora_pru,bench_peak_start_ns,1776.88
ixora_pru,cell_area_um2,12615
ixora_pru,core_area_um2,47827.1
ixora_pru,die_area_um2,49817.2
ixora_pru,excepted_endpoints,60
ixora_pru,exceptions,12
ixora_pru,hold_slack_ns,0.00921
ixora_pru,max_delays_ns,1.25
ixora_pru,period_ns,1.25
ixora_pru,power_mw,62.1981
ixora_pru,setup_slack_ns,0.056575
ixora_pru,synth_cells,74550
ixora_pru,timed_endpoints,59020
ixora_pru,wire_length_um,696069
ixora_pru_restitch,bench_pass_cycles,14429
ixora_pru_restitch,bench_peak_end_ns,2735.62
ixora_pru_restitch,bench_peak_start_ns,1776.88
ixora_pru_restitch,cell_area_um2,12615
ixora_pru_restitch,core_area_um2,47827.1
ixora_pru_restitch,die_area_um2,49817.2
ixora_pru_restitch,excepted_endpoints,60
ixora_pru_restitch,exceptions,12
ixora_pru_restitch,hold_slack_ns,0.00921
ixora_pru_restitch,max_delays_ns,1.25
ixora_pru_restitch,period_ns,1.25
ixora_pru_restitch,power_mw,62.1982
ixora_pru_restitch,setup_slack_ns,0.056575
ixora_pru_restitch,synth_cells,74550
ixora_pru_restitch,timed_endpoints,59020
ixora_pru_restitch,wire_length_um,696076

# Times in ps, loads in fF (ASAP7 Liberty units)

# CLOCKS
# The clock mux passes tck to the core tree, so every register runs on tck
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift: the core tree takes tck and every scan flop takes its SI input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT ELECTRICALS
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set tap_inputs [get_ports {tms tdi}]
set other_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser status_* tdo}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk tck rst_n trst_n test_mode scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $tap_inputs
set_load 10 $scan_outputs
set_load 10 $other_outputs
set_load 20 [get_ports {status_*}]

# SCAN INTERFACE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# OTHER PORTS
# The stream, status and TAP ports still switch on tck while the chains shift, so every input keeps its full
# hold check from the edge
set_input_delay {*}$outside -max 3000 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_input_delay {*}$outside -max 3000 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max 2500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# ASYNCHRONOUS RESETS
# rst_n lands only in the core reset's three-stage synchronizer, and trst_n only in two-flop synchronizers on
# tck and on clk. Both are asynchronous at the pins, so a bound of one core period keeps their wires short
# and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# Times in ps, loads in fF (ASAP7 Liberty units)

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Mission mode: the clock mux passes clk to the core tree and every scan flop takes its D input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT ELECTRICALS
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set status_outputs [get_ports {status_*}]
set tap_inputs [get_ports {tms tdi}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk tck rst_n trst_n test_mode scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $tap_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
set_load 10 $stream_outputs
set_load 20 $status_outputs
set_load 10 [get_ports tdo]
set_load 10 $scan_outputs

# CORE CLOCK INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# correspondence stream and result ready
set_input_delay {*}$outside -max 500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# result stream and correspondence ready
set_output_delay {*}$outside -max 550 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# status lines
set_output_delay {*}$outside -max 625 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan ports, timed on clk because each scan_out follows the last flop of its chain in this mode too
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 550 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# TEST CLOCK INTERFACE
# tdo changes on the falling edge of tck, so it has half a period
set test_outside [at_mean_arrival tck]
set_input_delay {*}$test_outside -max 3000 $tap_inputs
set_input_delay {*}$test_outside -min 0 $tap_inputs
set_output_delay {*}$test_outside -max 2500 [get_ports tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# rst_n lands only in the core reset's three-stage synchronizer, and trst_n only in two-flop synchronizers on
# tck and on clk. Both are asynchronous at the pins, so a bound of one core period keeps their wires short
# and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# TEST CLOCK CROSSINGS
# Every crossing between tck and clk is bounded to one core period and its hold is not checked. The BIST
# request and acknowledge pass two-flop synchronizers. The host keeps the inject fields unchanged while the
# request is high (interface note), so they are steady when clk takes them at the synchronized request,
# and the handshake holds the answer word while tck takes it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

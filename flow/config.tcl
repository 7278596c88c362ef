set design ixora_pru
set flow_dir $::env(FLOW_DIR)
set threads $::env(THREADS)

# FLOORPLAN
# The outline was fixed at the release 1.0 RTL freeze, at 54% starting utilization and 1.8:1. The SoC's
# footprint, its bump anchor and the abutting vision-fabric port depend on it.
set die_size {297.594 167.4}
set target_utilization 0.54
set target_aspect 1.8
set core_margin 2.16                ;# 8 rows, 40 sites, 45 M4 tracks
set site_width 0.054
set row_height 0.27

# PACKAGE BUMPS
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 20.0
set column_reach 6.0                ;# a die this close to the next bump column is widened to take it

# MACROS
set record_master fakeram_256x128
set result_master fakeram_256x64
set set_a_pattern {*set_a*}
set set_b_pattern {*set_b*}
set result_pattern {*result_store*}
set macro_channel 10.0
set macro_spacing 0.96              ;# 20 M4 pitches, rounded to 0.938 um back to back
set channel_mouth 5.0
set macro_halo 1.08

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_pitch 0.768                 ;# 16 M5 tracks
set north_layer M5
set side_layer M4
set west_pins {clk rst_n tck trst_n tms tdi tdo test_mode scan_en scan_in*}
set east_pins {scan_out*}

# ROUTING
set signal_layers M2-M7
set clock_layers M2-M7
set top_signal_layer M7

# SCAN
set scan_chains 16
set scan_skip {*u_tap*}             ;# the TAP stays off the chains; other flops on tck are skipped by clock
set scan_sync {*sync*}              ;# synchronizer stages, never the tail of a chain
set scan_gate_group 96              ;# flops under a gate that a chain keeps together
set scan_twins {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_enable_fanout 24
set scan_enable_gate_fanout 12        ;# clock gates on one leaf; the macro gates spread along the whole south edge
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L

# PORT STRIP
set north_ports_pattern {[sm]_axis_*}
set skid_pattern {u_stream_in.*}
set port_strip_depth 15.0
set port_strip_margin 5.0

# PLACEMENT
set place_density 0.62

# FILL
# Plain fillers of both Vt flavors only. Decap cells carry M1 shapes of their own and would go in after
# routing, which was not tried.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

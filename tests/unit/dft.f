rtl/pru_sync.sv
rtl/pru_reset_sync.sv
rtl/pru_clock_mux.sv
rtl/pru_clock_gate.sv
rtl/pru_tap.sv
rtl/pru_bist_link.sv
rtl/pru_bist.sv
rtl/pru_sram_256x128.sv
rtl/pru_sram_256x64.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/AO22x2_ASAP7_75t_L.v
tb/models/INVx2_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tests/unit/dft_tb.sv

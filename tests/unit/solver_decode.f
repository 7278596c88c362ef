rtl/pru_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_L.sv
rtl/pru_fma_lzc.sv
rtl/pru_fma_multiplier.sv
rtl/pru_fma.sv
rtl/pru_solver_constants.sv
tests/unit/solver_decode_rom.sv
rtl/pru_solver.sv
tb/pru_rtl_checks.sv
tests/unit/solver_decode_tb.sv

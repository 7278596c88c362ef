rtl/pru_pkg.sv
rtl/pru_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_L.sv
rtl/pru_robust_log_table.sv
rtl/pru_robust_multiplier.sv
rtl/pru_robust_square.sv
rtl/pru_robust_sqrt.sv
rtl/pru_robust_divider.sv
rtl/pru_robust_weight.sv
tests/unit/robust_tb.sv

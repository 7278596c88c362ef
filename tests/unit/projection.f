rtl/pru_pkg.sv
rtl/pru_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_L.sv
rtl/pru_proj_multiplier.sv
rtl/pru_proj_normalize.sv
rtl/pru_proj_reciprocal.sv
rtl/pru_projection.sv
rtl/pru_pass_ctrl.sv
tb/pru_rtl_checks.sv
tests/unit/projection_tb.sv

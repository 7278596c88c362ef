rtl/pru_pkg.sv
rtl/pru_clock_gate.sv
tb/models/ICGx2_ASAP7_75t_L.sv
rtl/pru_acc_lane.sv
rtl/pru_accumulator.sv
tests/unit/accumulator_tb.sv

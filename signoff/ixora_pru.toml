include = ["signoff/ixora_pru.limits.toml", "signoff/ixora_pru.checks.toml", "build/ixora_pru/power_sources.toml"]
design = "design.json"

# The layout to judge; -D layout=route takes the routed database before the final one exists
[vars]
layout = "final"

[files]
synth = "build/ixora_pru/synth/ixora_pru.v"
def = "build/ixora_pru/$layout.def"
gds = "build/ixora_pru/$layout.gds"

# FAULTS
# Mutant survivors of earlier draws, each caught in the unit benches by a check bound into its unit or, for the
# halt decode, by the solver bench on a test ROM of the unused opcodes.
# Sign-off's own mutant runs simulate a flattened copy without assertions, so these show the checks at work.
[[fault]]
patch = "tests/faults/loader_copy_decode.patch"
command = "make --no-print-directory unit-io || { grep -h 'BENCH FAIL' build/unit/io/run.log; false; }"
says = "BENCH FAIL loader: set read of row 0 outside a configuration copy"

[[fault]]
patch = "tests/faults/loader_config_beat.patch"
command = "make --no-print-directory unit-io || { grep -h 'BENCH FAIL' build/unit/io/run.log; false; }"
says = "BENCH FAIL loader: configuration beat count 1 in a record packet, expected 7"

[[fault]]
patch = "tests/faults/solver_row_reset.patch"
command = "make --no-print-directory unit-solver || { grep -h 'BENCH FAIL' build/unit/solver/run.log; false; }"
says = "BENCH FAIL solver: register row 73"

[[fault]]
patch = "tests/faults/reciprocal_first_remainder.patch"
command = "make --no-print-directory unit-projection || { grep -h 'BENCH FAIL' build/unit/projection/run.log; false; }"
says = "BENCH FAIL reciprocal: after 1 digits"

[[fault]]
patch = "tests/faults/solver_halt_decode.patch"
command = "make --no-print-directory unit-solver-decode || { grep -h 'BENCH FAIL' build/unit/solver_decode/run.log; false; }"
says = "BENCH FAIL solver decode: the program stopped before the marker of opcode 20 in pass 1"

# The release 3.0 lane-group boundary at six lanes. The results stay right, and only the testbench's boundary check
# sees that lanes 2 and 3 of nine pair sums sit in different groups.
[[fault]]
patch = "tests/faults/accumulator_group_boundary.patch"
command = "make --no-print-directory unit-accumulator-6 || { grep -h 'BENCH FAIL' build/unit/accumulator/run_6.log; false; }"
says = "BENCH FAIL: term 1 pairs lanes 2 and 3 across the group boundary at lane 3 (width 48)"

[[fault]]
patch = "tests/faults/accumulator_select_copy.patch"
command = "make --no-print-directory unit-accumulator-6 || { grep -h 'differs from select_slot_q' build/unit/accumulator/run_6.log; false; }"
says = "cycle word copy of lane group 1 differs from select_slot_q"

# A kept pass that missed its column scale: the miss must reach the solver, the repeat must end before
# the next attempt and must not run at the limit, and the projection's slack must be four bits.
[[fault]]
patch = "tests/faults/problem_miss_unsampled.patch"
command = "make --no-print-directory unit-solver || { grep -h 'BENCH FAIL' build/unit/solver/run.log; false; }"
says = "BENCH FAIL: problem 16 pass 1: scale_missed 0, the last kept pass missed its scale"

[[fault]]
patch = "tests/faults/solver_repeat_no_wait.patch"
command = "make --no-print-directory unit-solver || { grep -h 'BENCH FAIL' build/unit/solver/run.log; false; }"
says = "BENCH FAIL: problem 16: attempt 1 on the equations of pass 0, which missed its scale, before its repeat ended"

[[fault]]
patch = "tests/faults/solver_repeat_at_limit.patch"
command = "make --no-print-directory unit-solver || { grep -h 'BENCH FAIL' build/unit/solver/run.log; false; }"
says = "BENCH FAIL: problem 18 pass 5: command 1 after keeping a pass that missed its scale at the limit of 2 attempts, not the final pass"

[[fault]]
patch = "tests/faults/projection_slack_five.patch"
command = "make --no-print-directory unit-projection || { grep -h 'BENCH FAIL' build/unit/projection/run.log; false; }"
says = "BENCH FAIL: segment 17 after its records: scale_miss 0, the model's miss 1 (the scale more than 4 bits below its nearest record's)"

# Mutant 7 of run 36's draw (bit 2 of the depth bound's z operand stuck at 1); the top-level bench catches it
# in depth_bound_edge, the io unit bench in its comparison with the model.
[[fault]]
patch = "tests/faults/depth_bound_point_bit.patch"
command = "make --no-print-directory unit-io || { grep -h 'BENCH FAIL' build/unit/io/run.log; false; }"
says = "BENCH FAIL: 2 errors"

include = ["signoff/ixora_pru.limits.toml", "signoff/ixora_pru.checks.toml", "build/ixora_pru/power_sources.toml"]
design = "build/eco/design.json"

# The TAP test enable ECO on the routed release 2.0 database. The RTL and the testbench are the patched copies
# under build/eco, and files.synth is that RTL synthesized.
[files]
synth = "build/eco/synth/ixora_pru.v"
def = "build/ixora_pru/tap_eco.def"
gds = "build/ixora_pru/tap_eco.gds"

# FROZEN RELEASE 2.0 LAYOUT
[frozen]
start = "build/ixora_pru/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "release 2.0's cells, tree, pins and outline stay; only the two TAP gates' test enables move to tie cells"

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

# FAULTS
# Four mutant survivors of release 2.0's draw, each caught by a check bound into its unit in the unit benches.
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

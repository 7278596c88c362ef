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

include = ["signoff/ixora_pru.limits.toml", "signoff/ixora_pru.checks.toml", "build/ixora_pru/power_sources.toml"]
design = "design.json"

# The scan re-stitch ECO on the routed release 1.0 database
[files]
synth = "build/ixora_pru/synth/ixora_pru.v"
def = "build/ixora_pru/restitch.def"
gds = "build/ixora_pru/restitch.gds"

# METAL-ONLY CHANGE
# Every cell, its place and size, the clock tree, the pins and the outline stay as in release 1.0, and so do
# the wires and vias from V5 up. Only three SI connections change.
[frozen]
start = "build/ixora_pru/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["u_bist_link.u_trst_sync.first$_DFF_P_", "u_bist_link.u_trst_sync.q$_DFF_P_", "u_stream_in.port_beat[58]$_SDFF_PP0_"]
reason = "the re-stitch gives these three scan flops new SI drivers, so that the first stage of the trst_n synchronizer into clk feeds only its own second stage"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The three nets that lose or gain an SI pin
[[goal]]
figure = "nets_rerouted"
min = 3
max = 3

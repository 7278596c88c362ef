include = ["signoff/ixora_pru.limits.toml", "signoff/ixora_pru.checks.toml", "build/ixora_pru/power_sources.toml"]
design = "design.json"

# The layout to judge; -D layout=route takes the routed database before the final one exists
[vars]
layout = "final"

[files]
synth = "build/ixora_pru/synth/ixora_pru.v"
def = "build/ixora_pru/$layout.def"
gds = "build/ixora_pru/$layout.gds"

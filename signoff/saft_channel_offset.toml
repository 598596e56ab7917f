include = ["signoff/saft_channel_offset.limits.toml", "signoff/saft.sources.toml", "signoff/saft.common.toml"]
design = "eco/design.json"
patience = 3

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/saft.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 1.0 after its closure stage and before fill
[frozen]
start = "build/layout/9_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds per-channel trace offsets to the signed-off layout of release 1.0 by a functional ECO"

[[goal]]
figure = "cells_moved"
max = 0

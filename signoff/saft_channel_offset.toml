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
start = "build/layout/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The 1.0 offset register's next-state logic (ten muxes or their equivalent, the load
# decode behind them) and the buffers and inverters that led the common offset to lanes 1
# to 5 are left without a load by the change and removed. Channel 0's register gets new
# next-state logic like the other channels.
except = [
  "_39458_",
  "_39459_",
  "_39461_",
  "_39462_",
  "_39463_",
  "_39464_",
  "_39465_",
  "_39466_",
  "_39467_",
  "_39468_",
  "rebuffer14326",
  "_39457_",
  "_39460_",
  "rebuffer14812",
  "_35802_",
  "_39456_",
  "_39455_",
  "_39454_",
]
reason = "release 1.1 adds per-channel trace offsets to the signed-off layout of release 1.0 by a functional ECO; the excepted cells are the start cells that the change leaves without a load"

# no start cell moves, and the change adds and removes exactly the cells of its run record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 251
max = 251

[[goal]]
figure = "cells_removed"
min = 18
max = 18

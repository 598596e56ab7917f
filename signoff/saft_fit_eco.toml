include = ["signoff/saft.limits.toml", "signoff/saft.sources.toml", "signoff/saft.common.toml"]
design = "eco/design.json"
patience = 3

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/saft.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[rebuilt]]
committed = "abstract/saft_pins.lef"
built = "build/eco/views/saft_pins.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "12.5", SAFT_ADC_PERIOD_NS = "25.0", SAFT_SAMPLE_INPUT_NS = "9.0", SAFT_COMMAND_INPUT_NS = "5.0", SAFT_OUTPUT_NS = "6.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "12.5", SAFT_SHIFT_PERIOD_NS = "40.0", SAFT_TESTER_NS = "10.0" }

[[extra_bench]]
top = "saft_tb"
files = ["build/eco/tb/saft_tb.sv"]
plusargs = ["+test=gates"]

# The decoder refuses a FIT taken with fewer than three pairs, so the fit unit's own count test
# (reject = pair_count < 7'd3 under op_count) sees three pairs or more from every input. The line
# still runs, with reject low, and has no branch of its own, so coverage finds no point there to
# exclude: an exclusion of it matches nothing, which sign-off fails. The default mutant draw
# places no mutant in it, so no module is kept out of the draw either.

# metal-only change on the signed-off layout of release 1.4
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "release 1.5 refuses a FIT taken with fewer than three pairs by connecting spare cells of release 1.4 in mcon, met1, via, met2, via2 and met3 alone"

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

# the nets of eco/fit_nets.txt, listed before the change was routed
[[goal]]
figure = "nets_rerouted"
min = 9
max = 9

# release 1.3's power goals at 80 MHz
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.76

[[goal]]
figure = "clock_power_mw"
max = 7.40

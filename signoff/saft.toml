include = ["signoff/saft.limits.toml", "signoff/saft.sources.toml", "signoff/saft.common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/saft.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The clock-gate cases run as a bench of their own, since the main bench holds
# the twelve runs that sign-off allows. make signoff runs them as well.
[[extra_bench]]
top = "saft_tb"
files = ["tb/saft_tb.sv"]
plusargs = ["+test=gates"]

# the chip's view: release 1.1's abstract, which the chip's floorplan and grid
# are built on
[[rebuilt]]
committed = "abstract/saft.lef"
built = "build/views/saft.lef"

# release 1.2 targets, against release 1.1 as run power-1 measured it from
# sign-off run release-2: logic power 24.639 mW, clock power 8.068 mW, cell
# area 539,654 um2 and setup slack +0.256 ns at ss
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.943

[[goal]]
figure = "clock_power_mw"
max = 6.051

[[goal]]
figure = "cell_area_um2"
max = 539654

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.25

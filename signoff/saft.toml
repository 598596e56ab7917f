include = ["signoff/saft.limits.toml", "signoff/saft.sources.toml", "signoff/saft.common.toml"]
design = "eco/design.json"
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/saft.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The chip's floorplan and grid are built on release 1.1's abstract. Both sides
# are compared without the pins' antenna figures, which follow each new routing
# of the port nets and reach the chip through the views of each release.
[[rebuilt]]
committed = "abstract/saft_pins.lef"
built = "build/views/saft_pins.lef"

# the 80 MHz grade's periods and port budgets, which the SDCs read and the flow
# takes from here
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "12.5", SAFT_ADC_PERIOD_NS = "25.0", SAFT_SAMPLE_INPUT_NS = "9.0", SAFT_COMMAND_INPUT_NS = "5.0", SAFT_OUTPUT_NS = "6.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "12.5", SAFT_SHIFT_PERIOD_NS = "40.0", SAFT_TESTER_NS = "10.0" }

# The clock-gate cases run as a bench of their own, since the main bench holds
# the twelve runs that sign-off allows. make signoff runs them as well.
[[extra_bench]]
top = "saft_tb"
files = ["build/eco/tb/saft_tb.sv"]
plusargs = ["+test=gates"]

# release 1.3 goals: the 80 MHz product keeps release 1.2's power, as run signoff-8
# measured it (logic power 21.86 mW, clock power 6.80 mW), with the spread between
# builds that run power-2 measured (0.9 and 0.6 mW)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.76

[[goal]]
figure = "clock_power_mw"
max = 7.40

include = ["signoff/saft_100mhz.limits.toml", "signoff/saft.sources.toml", "signoff/saft.common.toml"]
design = "eco/design_100mhz.json"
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

# the 100 MHz grade's periods and port budgets, which the SDCs read and the flow
# takes from here
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "10.0", SAFT_ADC_PERIOD_NS = "20.0", SAFT_SAMPLE_INPUT_NS = "7.2", SAFT_COMMAND_INPUT_NS = "4.0", SAFT_OUTPUT_NS = "4.8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "10.0", SAFT_SHIFT_PERIOD_NS = "40.0", SAFT_TESTER_NS = "10.0" }

# The clock-gate cases run as a bench of their own, since the main bench holds
# the twelve runs that sign-off allows. Every run of this grade gives the bench
# the sample clock's half period.
[[extra_bench]]
top = "saft_tb"
files = ["build/eco/tb/saft_tb.sv"]
plusargs = ["+test=gates +adc_half_ns=10.0"]

include = ["signoff/saft_rx7_100mhz.limits.toml", "signoff/saft_rx7.sources.toml", "signoff/saft_rx7.common.toml"]
design = "rx7/design_100mhz.json"
patience = 3

[vars]
layout = "build/rx7/build/layout"

[files]
synth = "build/rx7/build/synth/saft.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The derivative's chip view is its own abstract, committed from the layout. Both sides
# are compared without the pins' antenna figures, as the six-channel part's are.
[[rebuilt]]
committed = "abstract/saft_rx7_pins.lef"
built = "build/rx7/build/views/saft_pins.lef"

# the 100 MHz grade's periods and port budgets, which the SDCs read
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "10.0", SAFT_ADC_PERIOD_NS = "20.0", SAFT_SAMPLE_INPUT_NS = "7.2", SAFT_COMMAND_INPUT_NS = "4.0", SAFT_OUTPUT_NS = "4.8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SAFT_CORE_PERIOD_NS = "10.0", SAFT_SHIFT_PERIOD_NS = "40.0", SAFT_TESTER_NS = "10.0" }

[[extra_bench]]
top = "saft_tb"
files = ["build/rx7/tb/saft_tb.sv"]
plusargs = ["+test=gates +cases=tests/cases/rx7 +adc_half_ns=10.0", "+test=random +cases=tests/cases/rx7 +seed=2 +adc_half_ns=10.0", "+test=random +cases=tests/cases/rx7 +seed=3 +adc_half_ns=10.0"]

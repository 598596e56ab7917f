include = ["signoff/saft.limits.toml", "signoff/saft.sources.toml", "signoff/saft.common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/saft.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

include = ["signoff/txsched.limits.toml", "signoff/txsched.common.toml"]
design = "design.json"

[vars]
layout = "build/final"

[files]
synth = "build/synth/txsched.v"
def = "$layout/txsched.def"
gds = "$layout/txsched.gds"

include = ["signoff/txsched.limits.toml", "signoff/txsched.common.toml"]
design = "design.json"

[vars]
layout = "build/final"

[files]
synth = "build/synth/txsched.v"
def = "$layout/txsched.def"
gds = "$layout/txsched.gds"

# Release 1.3 targets: the hold buffers recovered without losing setup
[[goal]]
figure = "placed_cells"
max = 76000

[[goal]]
figure = "cell_area_um2"
max = 11500

[[goal]]
figure = "power_mw"
max = 124.802

[[goal]]
figure = "setup_slack_r64_SS_ns"
min = 0.020

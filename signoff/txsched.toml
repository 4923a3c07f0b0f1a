include = ["signoff/txsched.limits.toml", "signoff/txsched.common.toml"]
design = "design.json"

[vars]
layout = "build/final"

[files]
synth = "build/synth/txsched.v"
def = "$layout/txsched.def"
gds = "$layout/txsched.gds"

# Release 1.4 targets: spare cells for metal-only fixes, with the hold
# buffers and setup of release 1.3 kept
[[goal]]
figure = "placed_cells"
max = 76000

[[goal]]
figure = "cell_area_um2"
max = 11700

[[goal]]
figure = "power_mw"
max = 125.0

[[goal]]
figure = "setup_slack_r64_SS_ns"
min = 0.020

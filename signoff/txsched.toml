include = ["signoff/txsched.limits.toml", "signoff/txsched.common.toml"]
design = "design.json"

# The timing audit of each mode and corner took over the command's 60
# minutes on the release 1.6 layout (run closure-8, 40,105 of release 1.5's
# 77,280 audit rows in that time, with other runs on the machine), so every
# time-out is tripled.
patience = 3

[vars]
layout = "build/final"

[files]
synth = "build/synth/txsched.v"
def = "$layout/txsched.def"
gds = "$layout/txsched.gds"

# modes, the main one first, with tx64_clk at the specification's 1.0 GHz
[[mode]]
name = "r64"
sdc = ["constraints/r64.sdc"]
vars = { TXS_TX64_PERIOD = "1000" }

[[mode]]
name = "r32"
sdc = ["constraints/r32.sdc"]
vars = { TXS_TX64_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { TXS_TX64_PERIOD = "1000" }

# Release 1.6 targets at 1.0 GHz on the layout built for the fast grade
[[goal]]
figure = "setup_slack_r64_SS_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 131.0

[[goal]]
figure = "cell_area_um2"
max = 12100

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

# modes, the main one first, with tx64_clk at the fast grade's 1.1 GHz
[[mode]]
name = "r64"
sdc = ["constraints/r64.sdc"]
vars = { TXS_TX64_PERIOD = "909" }

[[mode]]
name = "r32"
sdc = ["constraints/r32.sdc"]
vars = { TXS_TX64_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { TXS_TX64_PERIOD = "909" }

# The fast grade: tx64_clk at 909 ps in every mode. Port budgets,
# uncertainties and derates stay the specification's in absolute terms.
# The workload runs tx64_clk at the fast grade's period, so that power
# (and the static drop that follows it) is the 1.1 GHz figure. The bench
# takes the first +period_ns it is given. Macro power stays the locked
# 1.0 GHz figure, so the command's power and drop at this grade count the
# memories at their 1.0 GHz power.
[power]
workload = "test=workload +period_ns=0.909"

[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "setup_slack_r64_SS_ns"
min = 0.0

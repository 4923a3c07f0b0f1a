include = ["signoff/txsched.limits.toml", "signoff/txsched.common.toml"]
design = "build/late_seen/src/design.json"

[vars]
layout = "build/late_seen/final"

[files]
synth = "build/late_seen/synth/txsched.v"
def = "$layout/txsched.def"
gds = "$layout/txsched.gds"

# Release 1.5 is release 1.4's layout with STATUS[8] wired from spare cells
# on metal alone. The cells, their places, the fill, the taps, the clock tree
# and M1 stay as they are, and the changed nets are routed on M2 and M3, so
# nothing from V3 up changes either.
[frozen]
start = "build/final/txsched.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells placed in release 1.4 take the new state bit and its logic, so no cell is added, removed, resized or moved, and only the nets whose pins change are routed again, on M2 and M3"

# The ECO's own targets. nets_rerouted is the count of nets whose pins
# change, derived in the run record from the mapping.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21

[[goal]]
figure = "setup_slack_r64_SS_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 125.0

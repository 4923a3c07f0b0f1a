include = ["signoff/txsched.limits.toml", "signoff/txsched.common.toml"]
design = "build/late_seen/src/design.json"

[vars]
layout = "build/late_seen/final"

[files]
synth = "build/late_seen/synth/txsched.v"
def = "$layout/txsched.def"
gds = "$layout/txsched.gds"

# Release 1.5 is release 1.4's layout with STATUS[8] wired from spare cells
# on metal alone. The cells, their places, the fill, the taps and the clock
# tree stay as they are. The new routes run on M2 and M3, but every net
# whose pins change is routed again whole, so the old wires of the tapped
# nets go from the layers that they used, up to M5 for the two read decodes,
# and each new pin connection lands a V1 via pad on the M1 pin. V5 and up
# stay as they are.
[frozen]
start = "build/final/txsched.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells placed in release 1.4 take the new state bit and its logic, so no cell is added, removed, resized or moved, and only the 21 nets whose pins change are routed again; their new routes use M2 and M3, their old wires left V1 to M5; no supply shape changes, and nothing changes from V5 up"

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

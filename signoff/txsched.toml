include = "signoff/txsched.limits.toml"
design = "design.json"

[vars]
layout = "build/final"

[files]
synth = "build/synth/txsched.v"
def = "$layout/txsched.def"
gds = "$layout/txsched.gds"

# modes, the main one first
[[mode]]
name = "r64"
sdc = ["constraints/r64.sdc"]

[[mode]]
name = "r32"
sdc = ["constraints/r32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# scan, added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; scan_out is tied low in the RTL until then"

# crossings in shift mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ll_rate64", "core_rst_n", "u_rate_ctrl.rate_sel_q*", "u_clock_mux.core_ready_q*", "u_clock_mux.u_en64_sync", "u_clock_mux.u_en32_sync"]
reason = "scan_mode holds both PLL branches off and bypasses the reset synchronizers, while the branch enable synchronizers keep running on their own clocks; the rate-switch test covers the mux, and shift timing bounds these paths"

# crossings in the functional modes
[[crossing]]
scheme = "synchroniser"
from = ["ll_rate64"]
gated_by = ["u_clock_mux.core_ready_q*", "u_reset_core.u_stage2", "u_clock_mux.u_en64_sync", "u_clock_mux.u_en32_sync"]
reason = "the link layer's asynchronous rate request; each branch enable synchronizer takes it behind the request mux, whose select is the released core reset, and behind the other branch's enable, and the rate controller has its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_bridge.req_q*", "u_apb_regs.u_core.ack_q*", "u_reset_core.u_stage2"]
reason = "the APB four-phase handshake, and the released core reset seen by the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_bridge.addr_q*", "u_apb_regs.u_bridge.write_q*", "u_apb_regs.u_bridge.wdata_q*", "u_apb_regs.u_core.rdata_q*", "u_apb_regs.u_core.err_q*"]
reason = "access and read data held for the handshake, sampled only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
modes = ["r64", "r32"]
from = ["core_rst_n", "apb_rst_n"]
reason = "each domain's reset asserts asynchronously and is released through a two-flop chain in its own clock"

# Signals of the release netlist that the late_seen mapping taps
# Each line gives a name, the register inputs whose cones hold the signal,
# and its function of register outputs and cell pins. A register's QN is its
# inverted state, so ~{X/QN} reads register X.

# late completion counted at this edge
event u_apb_regs.u_core.*/D ~{u_completer.ev_late_cpl*/QN}

# core domain out of reset
core_run u_apb_regs.u_core.*/D {u_reset_core.u_bypass/Y}

# write data bit 2 held by the APB bridge
wdata_bit2 u_apb_regs.u_core.*/D ~{u_apb_regs.u_bridge.wdata_q[2]*/QN}

# served write to STAT_CLEAR (word 0x01E)
clear_write u_apb_regs.u_core.*/D ~{u_apb_regs.u_core.u_sync_req.q*/QN} & {u_apb_regs.u_core.ack_q*/QN} & ~{u_apb_regs.u_core.armed_q*/QN} & ~{u_apb_regs.u_bridge.write_q*/QN} & {u_apb_regs.u_bridge.addr_q[0]*/QN} & ~{u_apb_regs.u_bridge.addr_q[1]*/QN} & ~{u_apb_regs.u_bridge.addr_q[2]*/QN} & ~{u_apb_regs.u_bridge.addr_q[3]*/QN} & ~{u_apb_regs.u_bridge.addr_q[4]*/QN} & {u_apb_regs.u_bridge.addr_q[5]*/QN} & {u_apb_regs.u_bridge.addr_q[6]*/QN} & {u_apb_regs.u_bridge.addr_q[7]*/QN} & {u_apb_regs.u_bridge.addr_q[8]*/QN} & {u_apb_regs.u_bridge.addr_q[9]*/QN}

# served read
read_access u_apb_regs.u_core.rdata_q*/D ~{u_apb_regs.u_core.u_sync_req.q*/QN} & {u_apb_regs.u_core.ack_q*/QN} & ~{u_apb_regs.u_core.armed_q*/QN} & {u_apb_regs.u_bridge.write_q*/QN}

# address of STATUS (word 0x01D)
status_select u_apb_regs.u_core.rdata_q*/D ~{u_apb_regs.u_bridge.addr_q[0]*/QN} & {u_apb_regs.u_bridge.addr_q[1]*/QN} & ~{u_apb_regs.u_bridge.addr_q[2]*/QN} & ~{u_apb_regs.u_bridge.addr_q[3]*/QN} & ~{u_apb_regs.u_bridge.addr_q[4]*/QN} & {u_apb_regs.u_bridge.addr_q[5]*/QN} & {u_apb_regs.u_bridge.addr_q[6]*/QN} & {u_apb_regs.u_bridge.addr_q[7]*/QN} & {u_apb_regs.u_bridge.addr_q[8]*/QN} & {u_apb_regs.u_bridge.addr_q[9]*/QN}

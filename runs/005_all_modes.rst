Repair in every mode
====================

This run took the same netlist as the full flow (commit eef17e7) through the
fixes that the full flow asked for:

- The clock tree, routing and final stages read r64, r32 and shift, each at
  SS and FF, in one session, and repair setup and hold in all six scenes. Hold
  is repaired to 10 ps after the tree and 8 ps on the routes.
- Placement buffers the ports.
- The register file abstract gets an M4 obstruction over the open strip at
  its pin edge before routing.
- Each memory's clock driver is fed from a register tree net two stages above
  the leaves, or three if its clock arrives less than 45 ps ahead of the
  register mean at SS. The driver stands halfway between that net's buffer
  and the memory.
- The repairs leave out the shift mode's bounds on core_rst_n, which ask for
  1 ns after a 4 ns input delay. Sign-off still times them.

The router closed with no markers, and sign-off's slack and electrical checks
came down to three faults:

.. code-block:: text

   fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_clk, scan_out[0], ...
   fail setup/r64/SS: -0.002215 ns, u_calendar.walk_time[0] to u_calendar.u_hdr_hi.u_mem/ren_in; 1 of 32244 endpoints miss
   fail setup/shift/SS: -4.2278 ns, core_rst_n to u_clock_mux.u_en64_meta/D; 2 of 32247 endpoints miss
   figures: period_ns=1 setup_slack_ns=-4.2278 hold_slack_ns=0.010623

The one r64 miss is a path into a memory whose clock comes 58 ps early. The
routed repair read most nets quickly and left 1.1 ps, where the final stage's
exact extraction found -4.4 ps, so the routed repair now extracts every net
exactly. buffer_ports left scan_out, constant outside shift mode, and the
scan_clk input without buffers, and placement now buffers those by hand.

Hanging the memories' drivers halfway along the wire put half of that wire on
the register tree: 12 memories came 18 to 74 ps ahead of the register mean,
but skew at SS rose from 36 to 64 ps and the latest register to 347 ps,
3 ps inside the limit. The next run stands each driver beside its tree buffer
and routes the memory's clock net with the trunk's rule on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full flow
     - This run
   * - Router markers
     - 1,778
     - 0
   * - WNS r64 SS, final stage (ps)
     - +22.8
     - -4.4
   * - Worst hold, all modes, sign-off (ps)
     - -96.2 (shift)
     - +10.6
   * - Insertion delay at SS, r64 (ps)
     - 327.3
     - 346.9
   * - Skew at SS, r64 (ps)
     - 35.7
     - 63.7
   * - Memory clocks ahead of the register mean at FF (ps)
     - -17 to +11
     - +10 to +53
   * - Memory inputs behind hold cells
     -
     - 255 of 1,968 (260 cells)
   * - Hold cells in the layout
     -
     - 5,336
   * - Stage times: clock tree, routing, final (s)
     - 40, 149, 21
     - 155, 434, 56

The floorplan check at the routed stage passed (no signal on a reserved M7
track, 19,185 M7 shapes), as did the SLVT share (4.8%). DRC, LVS, IR drop and
the other sign-off checks were not run.

Full flow through make
======================

The whole back end ran through ``make final`` on the 11-entry netlist of
commit eef17e7 (65,714 cells after synthesis, 77,220 after routing), on four
threads. Stage times were 13 s for synthesis, 4 s for the floorplan, 30 s for
placement, 40 s for the clock tree, 149 s for routing and 21 s for the final
stage. The trunk repeater of the first routed layout was gone, and the trunk
nets got double width and spacing on M6 and M7.

The tree met its targets on the extracted routes in both functional modes:

.. code-block:: text

   PASS skew_r64_slow: 35.7 ps from 291.6 to 327.3, at most 80
   PASS insertion_r64_slow: 327.3 ps at the latest register, mean 312.4, at most 350
   PASS skew_r64_fast: 34.6 ps from 174.3 to 208.9, at most 80
   INFO macros_r64_slow: memory clock pins from 301.6 to 339.0 ps, -26.6 to 10.8 ps ahead of the register mean

The router left 1,778 markers, now at the pin edges of all six register
files. In each case the router ran M4 wire up to 0.1 um inside the macro,
against the ends of its own supply rails 0.048 um from the edge. The register
file abstract leaves that strip of M4 open, while the 256x128 memory's
obstruction covers its whole M4. Via-in-pin access on M4 (1,758 markers) and a
quarter of each layer kept back in global routing did not help, and an M4
obstruction in the DEF over the strip clashed with the supply rails (2,325).
An obstruction added to the register file abstract in the database, over the
strip and clear of the pins, routed to zero markers on the same clock tree.

Sign-off's slack and electrical checks found four faults of the flow:

.. code-block:: text

   fail hold/r64/FF: -0.0023 ns, u_completer.svc_req[6] to u_completer.svc_req[15]/SI; 11 of 32240 endpoints miss
   fail hold/shift/SS: -0.096242 ns, u_apb_regs.u_bridge.wdata_q[19] to u_apb_regs.u_core.cfg_cr_data_inf[3]/D; 90 endpoints miss
   fail slew/r64/SS: 5 pins over; worst u_reset_core.u_bypass/B2 0.3896 ns (at most 0.32)
   fail port_buffers: 351 ports meet logic with no buffer or pad between

The flow repaired r64 alone, so the APB to core paths, which share scan_clk in
shift mode, kept the 170 ps between the APB tree and the core tree. The next
run repairs every mode at both corners in one session, with a hold margin of
10 ps, buffers the ports at placement, and adds the abstract's obstruction
before routing. Its memories are hung on a tree net chosen by their measured
clock arrival, since six of them were late here.

Sign-off also fails setup and recovery in shift mode from core_rst_n to the
clock mux enables (-4.01 ns). The shift constraints bound that port to 1 ns
after a 4 ns input delay, which no layout meets. That is for the constraints,
and the flow's repairs now leave those paths alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After routing
     - Sign-off
   * - WNS r64 SS (ps)
     - +5.3
     - +22.8
     - met
   * - Worst hold r64 (ps)
     - +5.8
     - +3.4 (FF)
     - -2.3 (FF)
   * - Worst hold shift (ps)
     - not repaired
     - -94.4 (SS)
     - -96.2 (SS)
   * - Router markers
     -
     - 1,778
     -
   * - Hold buffers inserted in the stage
     - 1,806
     - 2,232
     -
   * - SLVT share
     -
     - 6.2%
     -

DRC, LVS and the other sign-off checks were not run.

Memory clocks beside the tree
=============================

This run kept the netlist of commit eef17e7 and changed three things after
the run that repaired every mode. Each memory's clock driver now stands beside
the tree buffer that feeds it, and its net to the memory takes the trunk's
double width and spacing on M6 and M7, so that the register tree no longer
carries the long wire. The repair on the routes extracts every net exactly.
Placement buffers scan_out and scan_clk by hand.

The tree came back to its earlier shape, and every memory's clock now comes
ahead of the registers:

.. code-block:: text

   PASS skew_r64_slow: 27.9 ps from 300.1 to 328.0, at most 80
   PASS insertion_r64_slow: 328.0 ps at the latest register, mean 315.9, at most 350
   INFO macros_r64_fast: memory clock pins from 145.9 to 171.6 ps, 26.4 to 52.1 ps ahead of the register mean

Sign-off's slack and electrical checks left two faults:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: tx32_clk, tx64_clk
   fail setup/shift/SS: -0.18583 ns, core_rst_n to u_clock_mux.u_en64_meta/D; 1 of 32247 endpoints miss
   figures: period_ns=1 setup_slack_ns=-0.18583 hold_slack_ns=0.007841

The shift constraints changed during the run (commit 5c72b93) to bound
core_rst_n after its input delay. The flow had kept its repairs off those
paths while they could not be met, and now repairs them again. The two PLL
clock inputs reach the branch gates and the enable synchronizers with no
buffer, and placement now gives them one, as it does scan_clk.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair in every mode
     - This run
   * - WNS r64 SS, final stage (ps)
     - -4.4
     - +7.2
   * - Worst hold, all modes, sign-off (ps)
     - +10.6
     - +7.8
   * - Insertion delay at SS, r64 (ps)
     - 346.9
     - 328.0
   * - Skew at SS, r64 (ps)
     - 63.7
     - 27.9
   * - Memory clocks ahead of the register mean at FF (ps)
     - +10 to +53
     - +26 to +52
   * - Memory inputs behind hold cells
     - 255 (260 cells)
     - 115 (123 cells)
   * - Hold cells in the layout
     - 5,336
     - 4,564
   * - Router markers
     - 0
     - 0
   * - Stage times: clock tree, routing, final (s)
     - 155, 434, 56
     - 154, 309, 54

The routed floorplan check passed with 20,923 M7 shapes, none on a reserved
track, and SLVT stood at 5.0% of 78,899 cells. DRC, LVS, IR drop and the
other sign-off checks were not run.

Slack and electrical checks pass
================================

This run took the netlist of commit 5c72b93 (the shift constraints that bound
core_rst_n after its input delay) through ``make final`` on four threads. Two
things changed from the run with the memory clocks beside the tree:

- Placement buffers tx64_clk, tx32_clk and scan_clk with a BUFx6f_ASAP7_75t_SL
  each, as it already did scan_out.
- The tool's own commands and options moved to the layout tool's hooks in
  ``tools/``, which the stages source through ``TXS_PNR_HOOKS``. The flow
  scripts keep to OpenROAD's commands. The run used the hooks, so the tool
  did the same work as before.

The flow's repairs now take the shift mode's core_rst_n paths again, and
every scene met after routing. Sign-off's slack and electrical checks passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 270 s
   PASS  slack        66 of 66 items passed, 271 s
   figures: period_ns=1 setup_slack_ns=0.021531 hold_slack_ns=0.01053

The port buffers on the PLL clocks moved the latest register at SS from 328
to 340 ps, 10 ps inside the insertion limit, with skew still at 33 ps:

.. code-block:: text

   PASS skew_r64_slow: 32.5 ps from 307.8 to 340.3, at most 80
   PASS insertion_r64_slow: 340.3 ps at the latest register, mean 324.4, at most 350
   PASS skew_r32_fast: 31.2 ps from 190.8 to 222.0, at most 80
   INFO macros_r64_fast: memory clock pins from 151.5 to 179.9 ps, 27.4 to 55.8 ps ahead of the register mean

The flow's own timing after routing, on exact extraction:

.. list-table::
   :header-rows: 1

   * - Scene
     - WNS setup (ps)
     - WNS hold (ps)
   * - r64 SS
     - +19.9
     - +29.0
   * - r64 FF
     - +205.5
     - +10.9
   * - r32 SS
     - +441.0
     - +29.0
   * - r32 FF
     - +624.9
     - +10.9
   * - shift SS
     - +44.7
     - +29.0
   * - shift FF
     - +437.1
     - +10.9

No scene had negative TNS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Memory clocks beside the tree
     - This run
   * - Sign-off setup slack (ps)
     - -185.8 (shift)
     - +21.5
   * - Sign-off hold slack (ps)
     - +7.8
     - +10.5
   * - Insertion delay at SS, r64 (ps)
     - 328.0
     - 340.3
   * - Skew at SS, r64 (ps)
     - 27.9
     - 32.5
   * - Memory inputs behind hold cells
     - 115 (123 cells)
     - 234 (238 cells)
   * - Hold cells in the layout
     - 4,564
     - 6,142
   * - Router markers
     - 0
     - 0
   * - Cell area without memories (um2)
     - 12,014
     - 12,127
   * - SLVT share
     - 5.0%
     - 5.8%

Stage times were 10 s for synthesis, 3 s for the floorplan, 30 s for
placement, 159 s for the clock tree, 292 s for routing and 557 s for the final
stage. The final stage usually takes about a minute, and its steps logged only
seconds here, so most of that time went waiting on a loaded machine.

Global routing left one gcell over by one M4 track before the repair, and the
detailed route closed with no markers. The routed floorplan check passed
(19,211 M7 shapes, none on a reserved track). The repair on the shift mode
added about 1,600 hold cells over the last run, most on the APB to core paths
that share scan_clk there. DRC, LVS, IR drop, power, the clocks check and the
other sign-off checks were not run. The insertion delay has 10 ps left at SS,
and the tree is where to look first if a later netlist grows.

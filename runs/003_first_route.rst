First routed layout
===================

The first pass through the clock tree, routing and final stages ran on the
16-entry netlist of commit 4ceb1e3 (72,959 cells), placed by the committed
flow. The tree had a root buffer at the mux, one trunk repeater at the core
centre and the tree builder's levels below it. The r64 constraints alone
drove the repairs, at SS and FF.

Setup and hold closed on the extracted routes in r64, but the tree missed its
insertion delay at SS by 10 ps, and the router left 254 markers:

.. code-block:: text

   FAIL insertion_r64_slow: 360.2 ps at the latest register, mean 339.5, at most 350
   PASS skew_r64_slow: 37.4 ps from 322.8 to 360.2, at most 80
   [WARNING DRT-9910] 254 violations are left after 7 rounds; this layout does not close.

The tree's latency at SS split into 107 ps in the port, the branch gate and
the AO221 that combines the branches, 87 ps in the root buffer and the trunk
repeater, and about 200 ps in five stages below the repeater. The repeater at
the centre took 52 ps, because it drove the tree builder's first stage across
the die. Without it the tree builder places its own first repeaters, and the
latest register came 14 ps earlier in a trial on the same placement, so the
repeater was dropped. A larger skew target gave no gain, and clock gates
driving their leaf buffers directly made the latency worse (403 ps).

Of the markers, 197 sat at the pin edge of one completion table register file
(u_completer.u_fields.u_mem), on M4 against the ends of the macro's own supply
rails. That was followed up in the next run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree
     - After routing
   * - WNS r64 SS (ps)
     - +29.6 (ideal clocks)
     - 0.0
     - -2.4
   * - Worst hold, SS and FF (ps)
     -
     - +5.4
     - +6.9
   * - Insertion delay at SS, latest register (ps)
     -
     - 396 (placement estimate)
     - 360
   * - Skew at SS (ps)
     -
     - 44.5
     - 37.4
   * - Router markers
     -
     -
     - 254
   * - Global route overflow
     -
     -
     - 0

Only r64 was timed in the flow. The r32 and shift modes, the port buffers and
sign-off's own checks were not run on this layout.

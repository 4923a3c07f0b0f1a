First placement
===============

The first placement of the 16-entry netlist (layout run ``real1``) missed
timing at SS in r64 by far, with placement alone and ideal clocks:

.. code-block:: text

   worst slack max -349.28
   tns max -23868.70

The paths were logic depth, not wire: the completer's eight-way earliest
deadline compare (about 35 levels), the window's pick loop and the calendar's
free-node search (about 27 levels). Global routing showed no overflow (17.5%
of M2 to M7 used), so the floorplan was not the cause.

Placement then gained setup repair by sizing and threshold swaps after the
first global placement and scan stitching. Run ``real4`` met r64 with
+26.6 ps and r32 with +482 ps, SLVT at 11.0% of 81,372 cells. The same flow
on the 11-entry netlist (run ``place-w11``) gives:

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Core (um)
     - WNS r64 (ps)
     - TNS r64 (ps)
     - Utilization after placement
   * - real1
     - 16 entries
     - 172.4 x 275.7
     - -349.3
     - -23,869
     - not recorded
   * - real4
     - 16 entries
     - 172.4 x 275.7
     - +26.6
     - 0
     - 53.9%
   * - place-w11
     - 11 entries
     - 168.4 x 269.5
     - +36.9
     - 0
     - 53.8%

Many endpoints lie within 50 ps of the clock, and the tree's skew and the hold
buffers for the macros will take some of that margin. Hold, shift-mode timing
and IR drop were not checked at placement. The scan stitch found more flops
than sixteen chains of 800 can hold, which stands open in the pending list.

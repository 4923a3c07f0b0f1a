Integration notes
=================

``txsched`` is one flat hard block. It abuts the link layer on its east edge
and shares its PLL clocks. This page gives what the chip needs to place,
connect, power and time it. The port behaviour is in :doc:`interface` and the
floorplan in :doc:`plan`.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Clock pin
     - Root
     - Tree
   * - ``tx64_clk``
     - PHY PLL for 64 GT/s, 1.0 GHz
     - core tree, through the clock mux
   * - ``tx32_clk``
     - second PHY PLL, 500 MHz
     - core tree, through the clock mux
   * - ``scan_clk``
     - tester, 100 MHz
     - core tree through the mux, APB tree through the test mux
   * - ``apb_clk``
     - system, 100 MHz, asynchronous
     - APB tree through the test mux

All clock pins are at the centre of the south edge, with the mux beside them.
The core tree starts at the mux output, so one tree serves both PLL ports. It
must meet these targets in ``r64`` and ``r32`` at SS and FF:

* skew at most 80 ps over the core's sinks,
* insertion delay at most 350 ps from ``tx64_clk`` and from ``tx32_clk`` to
  every sink.

The insertion target matches the link layer's tree, and the port budgets
count from the mean clock arrival at the port registers. Deliver the link
layer's clock to its own port registers at the same latency, or the budgets no
longer add up. The macros' clock pins are tapped at least 18 ps early for hold,
inside the skew target. In ``shift`` only ``scan_clk`` runs and the trees have
no target beyond the 10 ns period.

The PHY must keep the PLL of the selected branch running until ``ll_rate_ack``
shows the other branch, and must not stop either PLL while ``core_rst_n`` is
low. The full rate-switch protocol is in :doc:`interface`.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - East
     - ``ll_tx_`` over the pattern store, ``ll_cr_`` and ``ll_rx_`` at the north
       end, ``ll_rate64`` and ``ll_rate_ack`` at the south end, on M4 and M6
   * - West
     - ``sl_``
   * - South
     - ``apb_p`` in the west part, clocks and resets at the centre, ``scan_``
   * - North
     - none

The ``ll_tx_`` pins follow the bit order of the output register along the
edge, so the link layer can take the 512-bit bus straight across the
abutment.


Routing and power
-----------------

The block routes signals on M1 to M7 and leaves M8 and M9 to power. Every
third M7 track is reserved for the host buses of the top. The reserved tracks
are M7 tracks 0, 3, 6 and so on from the block's west edge, at x = 0.016 um +
n x 0.192 um. They carry no block wiring and no via stacks, and the abstract
shows them free. Align the top's M7 track grid with the block's origin.

The block's grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M8
and M9 straps, with ``VDD`` and ``VSS`` pins on M9. The specification's
static IR-drop limit of 3% per rail is shared between the block and the top,
because their drops add. The block takes 2% (12.6 mV of 0.63 V) from its M9
pins to every cell and macro, and the top keeps 1% (6.3 mV) from its supply to
the block's M9 pins. The analysis takes 4 mW for each 256x128 macro and 2 mW for
each 128x64 macro at 1.0 GHz, 44 mW in all.


Modes and constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Case analysis
     - Use
   * - ``r64``
     - ``scan_mode`` = 0, ``scan_en`` = 0, mux enables on the 64 branch
     - functional at 1.0 GHz
   * - ``r32``
     - ``scan_mode`` = 0, ``scan_en`` = 0, mux enables on the 32 branch
     - functional at 500 MHz
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - scan shift at 100 MHz

Each mode has its own SDC. No clock groups are declared. Each crossing has a
maximum delay that ignores clock latency, with a hold false path and a written
reason. Treat ``ll_rate64``, ``core_rst_n`` and ``apb_rst_n`` as asynchronous
at the top.

The block has sixteen scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted on ``scan_clk`` with ``scan_mode`` and ``scan_en`` high. One chain holds
the APB bridge and the other fifteen hold the core. Their length comes from the
stitched netlist. The mux enables and the reset synchronizers are not scanned.
In the functional modes tie ``scan_mode`` and ``scan_en`` low.


Hand-off views
--------------

Build the views from a clean checkout with ``make views``, or one at a time
with the targets below. They are written to ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - View
     - Target
     - Content
   * - GDS
     - ``make gds``
     - merged layout with the macros
   * - LEF
     - ``make lef``
     - abstract with pins, obstructions and the free M7 tracks
   * - Liberty
     - ``make lib``
     - timing model at SS and FF for ``r64`` and ``r32``
   * - Netlist
     - ``make netlist``
     - routed Verilog netlist with scan
   * - SPEF
     - ``make spef``
     - parasitics of the routed block
   * - SDC
     - ``make sdc``
     - constraints for ``r64``, ``r32`` and ``shift``

The macros' Liberty is typical-only, so every timing figure of the Liberty
view that passes through a macro is an estimate.


Status
------

The block is not signed off. The first whole run of the sign-off command on
the routed layout passed 24 checks, among them setup and hold in all three
modes at SS, TT and FF (setup +21.5 ps, hold +10.5 ps), clocks, electrical
rules, routing, LVS by trace, crossings and equivalence. The clock tree has
32.5 ps of skew and 340.3 ps of insertion at SS. These items are open, each
with its figure in the pending list and the run records:

* the register-by-register comparison of the final netlist with the RTL,
  which finds renamed registers in the window and the packer,
* gate simulation of the bench from an all-ones start,
* static IR drop, 4.56% on VDD and 4.44% on VSS against 3% for the block,
  at the north-east register files,
* one DRC marker (V0.M1.AUX.3),
* the scan chain length (up to 1,020 flops against 800),
* the rate-switch test on the routed netlist with SS and FF delays.

The hand-off views are built by ``make handoff`` from the final layout; they
have not been checked against a top level.

Integration notes
=================

``txsched`` is one flat hard block of about 65,000 cells and 14 memory
macros. Release 1.5 (run ``closure-7``) has the die of releases 1.1 to 1.4,
172.854 x 274.050 um, with the long edges east and west. Its LEF abstract
holds the lines of release 1.4's, which is byte for byte release 1.2's, with
the supply pins listed first. Its clock tree, cells and supply are those of
release 1.4, and the figures below from run ``closure-6`` hold for it
(``closure-7`` measured the same clock tree, drop and power). It abuts the link layer on its east edge, takes script
loads from host DMA on its west edge, and has its clocks, resets, APB and scan
ports on its south edge. What you see at the ports is specified in
:doc:`interface`, and the floorplan and clocking in :doc:`plan`.


Pins
----

The signal pins sit on M4 on the east and west edges and on M5 on the south
edge. The north edge has none. Each bus runs in bit order along its edge, so
you can take it straight across the abutment. The LEF view gives the place of
each pin.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Layer
     - Pins, from the south or west end
   * - East
     - M4
     - ``ll_rate64`` and ``ll_rate_ack`` at the south end. Along the pattern
       store ``ll_tx_data[0]`` to ``ll_tx_data[511]``, then
       ``ll_tx_data_last``, ``ll_tx_data_valid``, ``ll_tx_hdr0``,
       ``ll_tx_hdr1``, ``ll_tx_hdr_valid``, ``ll_tx_ready`` and
       ``ll_tx_valid``. The ``ll_cr_`` and ``ll_rx_`` pins at the north end,
       above the pattern store.
   * - West
     - M4
     - ``sl_`` along the script store
   * - South
     - M5
     - ``apb_p`` in the west half. At the centre ``core_rst_n``, then
       ``tx64_clk``, ``tx32_clk``, ``scan_clk`` and ``apb_clk``, then
       ``apb_rst_n``. The ``scan_`` pins in the east half.


Routing over the block
----------------------

The block routes its signals on M2 to M7 and keeps M8 and M9 for its power
grid. Route no signal over it on M8 or M9.

One M7 track in three is reserved for your host buses. M7 runs north to south
on a 64 nm pitch that starts 0.016 um from the west edge of the die, and the
reserved tracks are tracks 0, 3, 6 and so on, at x = 0.016 + 0.192n um in the
coordinates of the block. A routing blockage covers each of them over the full
die height from the first floorplan on. The block's M7 power straps stand on
the two tracks after a reserved one, so no via stack from M6 to M8 touches a
reserved track. Place the block at an x that is a multiple of 0.064 um and do
not mirror it east to west, or its tracks will not line up with yours. That
leaves you 901 M7 tracks across the block at a pitch of 0.192 um. The LEF
abstract of ``make handoff`` obstructs M7 in stripes between them, so that only
minimum-width wires on the reserved tracks pass, and its header states the
count. In run ``closure-1`` none of the routed M7 shapes of the block lay on a
reserved track.


Power
-----

The supply pins of the block are its ``VDD`` and ``VSS`` straps on M9, nine
of each, 1.6 um wide at a pitch of 19.2 um for each net. They run north to
south over the full core height, and each strap is one pin shape. Feed each of
them over its length, either with M9 straps of the top on the same positions
or from the Pad layer above. The static IR drop of the block is computed with
all its M9 pin shapes held at the supply, so the drop from your supply to those
shapes counts against the part of the 3% limit that the top keeps.

In run ``closure-6`` the block's own drop at the workload's power of
124.95 mW (TT, 0.7 V) was 1.93% (13.5 mV) on VDD and 2.29% (16.0 mV) on VSS,
which leaves the top 7.5 mV and 5.0 mV of the 21 mV limit. The worst cell is
the clock leaf buffer ``clkbuf_leaf_1__016777_`` on the first sites of a row
beside the calendar's halo (release 1.3: 1.02% and 1.04%, at clock buffers at
row ends beside the macros). If you feed the straps only at points,
add the drop along M9 to your share: with a point every 40 um on each strap
the block read 1.58% and 1.86% on the layout of run ``grid-3``, by OpenROAD's
solver alone and not by the sign-off check. The power grid is derived in
:doc:`plan`, section Power grid.

The release 1.6 build (run ``closure-13``) puts a strap of each net on the
first sites of every row that ends beside a macro. Its drop at 125.30 mW is
1.10% (7.68 mV) on VDD and 1.01% (7.05 mV) on VSS by the sign-off check.
OpenROAD's solver reads 1.94% VDD and 1.91% VSS at the fast grade with the
memories at 4.4 and 2.2 mW, and read 1.77% and 1.74% at 1.0 GHz on the
layout of run ``closure-8``, at the register file
``u_calendar.u_hdr_hi.u_mem`` in both. Take the larger
figures for your share until the difference is traced.


Clocks
------

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 14 12 30 44

   * - Port
     - Frequency
     - Source
     - Drives
   * - ``tx64_clk``
     - 1.0 GHz
     - PHY PLL for 64 GT/s
     - 64 branch of the clock mux and its enable synchronizer
   * - ``tx32_clk``
     - 500 MHz
     - second PHY PLL, 32 GT/s and below
     - 32 branch of the clock mux and its enable synchronizer
   * - ``scan_clk``
     - 100 MHz
     - tester
     - scan branch of the clock mux, APB test mux
   * - ``apb_clk``
     - 100 MHz
     - system, asynchronous
     - APB bridge, through the APB test mux

The four clock pins sit at the centre of the south edge, and the clock mux
stands beside them. ``tx64_clk``, ``tx32_clk`` and ``scan_clk`` each drive one
port buffer (``BUFx6f_ASAP7_75t_SL``). The core tree starts at the mux output,
so one tree serves both PLL ports, and its latency counts from whichever of
them runs.

.. list-table:: Core tree at the register clock pins (run ``closure-6``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Earliest
     - Mean
     - Latest (insertion)
     - Skew
   * - ``r64`` at SS
     - 289.3 ps
     - 315.7 ps
     - 333.7 ps
     - 44.4 ps
   * - ``r64`` at FF
     - 194.3 ps
     - 218.6 ps
     - 235.2 ps
     - 40.9 ps
   * - ``r32`` at SS
     - 289.9 ps
     - 316.4 ps
     - 334.4 ps
     - 44.5 ps
   * - ``r32`` at FF
     - 194.1 ps
     - 218.4 ps
     - 235.0 ps
     - 40.9 ps

Release 1.4 builds the tree with the settings of release 1.3, and the tree
also clocks the 124 spare flops. Its latest arrivals lie 7 to 8 ps later
than release 1.3's and its skew is 5 to 9 ps larger.

The figures count registers alone. The clock pins of the memories are tapped
earlier for hold and are not part of them. The branch gates and the combining
gate of the clock mux are SLVT cells fixed in the first row at the clock pins,
and the core tree starts at a root buffer above them. The port budgets of :doc:`interface` count from
that mean, so build your tree so that the link layer's registers on these
ports see the clock at the block's mean arrival. ``apb_clk`` and ``scan_clk``
have no insertion target, and the APB port budgets count from the mean arrival
of the APB tree.


Rate switch
-----------

``ll_rate64`` chooses the PLL that runs the core, and ``ll_rate_ack`` reports
the branch that runs it. Each branch of the clock mux has a clock gate whose
enable comes from a two-flop synchronizer in the clock of that branch, and a
branch starts only after it has seen the enable of the other branch low. The
old PLL must therefore run until its branch has stopped, and the new one must
run before its branch can start. The block synchronizes ``ll_rate64`` into the
core, holds ``sl_ready`` and ``ll_rx_ready`` low, and hands the request to the
mux after a short drain. The core clock stops for a few cycles and carries no
partial pulse. Host DMA needs no action, because ``sl_ready`` holds the script
load.

The PHY and the link layer must do the following at each switch:

1. The PHY starts the PLL of the new rate and waits until its clock is
   stable.
2. The link layer stops every transfer on ``ll_tx``, ``ll_cr`` and ``ll_rx``,
   and then changes ``ll_rate64``.
3. The link layer restarts its transfers once ``ll_rate_ack`` equals
   ``ll_rate64``.
4. The PHY stops the old PLL only after that.

Do not stop either PLL while ``core_rst_n`` is low, or after a core reset
before ``ll_rate_ack`` has followed ``ll_rate64``, because ``ll_rate_ack`` is
forced low during the reset and shows no branch. Keep ``ll_rate64`` steady from
``core_rst_n`` rising until ``ll_cr_resync`` is high. The timing views cover
each rate with the mux settled on its branch, and the switch itself is not a
timed state. The exact sequence is in :doc:`interface`, section Rate switch.


Resets
------

Each domain has a reset of its own, asserted asynchronously and released
through a two-flop synchronizer in the clock of that domain.

.. list-table::
   :header-rows: 1
   :widths: 14 30 36 20

   * - Port
     - Resets
     - Released by
     - Needs
   * - ``core_rst_n``
     - the core, the register map and the clock-mux enables
     - ``u_reset_core`` on the core clock, after the branch that
       ``ll_rate64`` selects has restarted that clock
     - that PLL running, and ``core_rst_n`` low for at least three
       ``apb_clk`` cycles (30 ns)
   * - ``apb_rst_n``
     - the APB bridge alone
     - ``u_reset_apb`` on ``apb_clk``, two edges after the port rises
     - ``apb_clk`` running

Either reset may assert at any time, and the other domain runs on. When
``core_rst_n`` falls the core clock stops at once, and ``ll_tx_valid``,
``sl_ready``, ``ll_rx_ready`` and ``ll_rate_ack`` fall with it, so no port
accepts a transfer. After the release the block raises ``ll_cr_resync``, and
the link layer must re-send its credits and replay space as :doc:`interface`
describes in section Credit resync. APB accesses to core registers end with
``apb_pslverr`` during a core reset. An APB reset leaves the settings and
traffic of the core alone.

Treat ``ll_rate64``, ``core_rst_n`` and ``apb_rst_n`` as asynchronous in your
constraints. In ``shift``, ``scan_mode`` bypasses both synchronizers, so the
resets reach the registers directly and are timed against ``scan_clk`` like
the other ports.


Scan
----

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``scan_mode``
     - in
     - 1 puts ``scan_clk`` on all scanned flops, holds both PLL branches off
       and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1 shifts, with the scan flops on their scan inputs and the clock gates
       open
   * - ``scan_in[14:0]``
     - in
     - inputs of the fifteen core chains
   * - ``scan_out[14:0]``
     - out
     - outputs of the core chains
   * - ``scan_in[15]``
     - in
     - input of the APB chain
   * - ``scan_out[15]``
     - out
     - output of the APB chain
   * - ``scan_clk``
     - in
     - shift clock

Each ``scan_out`` bit is gated with ``scan_mode`` and stays low in the
functional modes. The APB domain takes chain 15 alone, so that no chain
crosses between the APB and core trees. The core flops are balanced over
chains 0 to 14 within one flop, and no chain holds more than 1,040 flops. The
clock-mux enables and the reset synchronizers are not scanned, and no chain
ends on the first stage of a synchronizer.

The chains hold 1,019 or 1,020 core flops each (chains 4, 9 and 14 hold 1,020)
and 80 APB flops in chain 15, 15,368 in all. A load therefore takes 1,020 shift
cycles, or 10.2 us at the 10 ns ``scan_clk`` period. Each flop shifts through
its inverting output, so chains with an odd count of inversions deliver the
complement of what you shift in: chains 0 to 3, 5 to 8 and 10 to 13 invert in
the placed netlist. ``make scan-flush`` traces the chains of a netlist and
reports the polarity of each, because repair can add inverter pairs.

Tie ``scan_mode`` and ``scan_en`` low in functional use. Shift is the only
timed test mode, with the port budgets that :doc:`interface` gives for it.
Capture with ``scan_en`` low is not timed.


Spare cells
-----------

The block carries 124 groups of spare cells for fixes made on metal alone.
Every group holds one ``SDFHx1``, two ``INVx2``, two ``NAND2x1``, two
``NOR2x1``, one each of ``AOI22x1``, ``AO22x1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x1``, ``BUFx4`` and ``HB1xp67``, and its own ``TIELOx1`` and
``TIEHIx1``, in three stacked rows of 2.43 um. Every function register has a
group within 32 um, and every control register within 20 um but 222 that
stand in the keep-outs of the 512-bit channel and the clock mux. The plan's section on spare cells gives the mix and
the reach with their reasons.

You find the spares by name. Group ``NNN`` is ``spare_NNN_00`` to
``spare_NNN_13`` (the flop first, then the gates in the order above), with
the tie cells ``spare_NNN_tie_low`` and ``spare_NNN_tie_high`` on the nets
``spare_NNN_low`` and ``spare_NNN_high``. The inputs of ``NOR2x1`` and ``OAI21x1`` are on the tie-high net and
all other inputs on the tie-low net. Every spare output is open. The flop's
clock is on its nearest leaf of the core tree, so a fix that uses it leaves
the tree as it is. Its ``D``, ``SI`` and ``SE`` are tied low, and it is on no
scan chain. ``make check-spares`` (placed design) and ``make
check-spares-routed`` (final layout) list the groups and hold them to the
plan.

A fix uses the spares in four steps, which start from the release's final
DEF and netlist. Release 1.5's commit (05fa75d, tag ``v1.5``) holds a
script for each of them.

1. Find the existing nets that carry the signals the fix needs. Simulate
   the cones of the release netlist against the function of each signal,
   with every combination of the function's register terms, each against
   random values of the other leaves, and list every net that carries the
   signal or its inverse. On random vectors alone, a decode that is true
   for one combination in thousands can match the wrong net.
2. Pick the groups nearest the logic to change and rewire their spares.
   Disconnect the inputs that the fix needs from their tie net, connect
   them to the signals, and connect the outputs to the loads. Tap each
   signal on the net with the most setup slack within 30 um, because the
   new load slows every path through it. Of equal slacks, take the net
   whose wires stay on the lowest layers.
3. For a new state bit, keep the flop's clock as it is, and connect ``SI``,
   ``SE`` and ``QN`` into a chain of 1,019 flops.
4. Route the nets whose pins changed, and no other. The router moves the
   wires of neighbouring nets even when they are marked fixed, so hold
   every other net as fixed special shapes while it runs. Then splice the
   new routes back into the DEF, so that every other wire stays exactly as
   it was. Keep the existing wires of each tapped net and route only its
   new branch, from a point on the old wire to the spare's pin.

The cells, their places, fill, decaps and taps, V0 and what lies below it
do not change, nor do the power grid and the reserved M7 tracks. M1 changes
by the landing pad of each new V1 cut on a cell pin and by nothing else,
and the frozen check of the sign-off counts each pad as a change of M1. A
fix changes V1 and every layer up to the highest one of any net that it
routes again, because a net that is routed again loses its old wires. A
fix that keeps the wires of its tapped nets and adds only branches
therefore changes no more than the layers of its new wiring. The plan's
section on spare cells gives the reasons.

Release 1.5
~~~~~~~~~~~

Release 1.5 added ``STATUS[8]`` (``late_seen``, see :doc:`interface`) to the
layout of release 1.4 on metal alone. It used seven spares of two groups:

.. list-table:: Spares in use in release 1.5
   :header-rows: 1
   :widths: 10 18 14 58

   * - Group
     - Cell
     - Type
     - Function
   * - 000
     - ``spare_000_00``
     - ``SDFHx1``
     - ``late_seen_q``, on scan chain 4 (then 1,020 flops)
   * - 000
     - ``spare_000_09``
     - ``AOI21x1``
     - ``late_seen_q`` and not the clear (``STAT_CLEAR`` write with bit 2)
   * - 000
     - ``spare_000_08``
     - ``AO22x1``
     - next state: out of reset, and a late completion or the term above
   * - 094
     - ``spare_094_05``
     - ``NOR2x1``
     - the served read of ``STATUS``
   * - 094
     - ``spare_094_13``
     - ``HB1xp67``
     - hold delay of that read, whose path from the APB tree is short in
       shift mode
   * - 094
     - ``spare_094_01``
     - ``INVx2``
     - ``late_seen_q`` from the flop's ``QN``
   * - 094
     - ``spare_094_08``
     - ``AO22x1``
     - ``rdata_q[8]``'s next state: the old term or the ``STATUS`` read

The hold delay cell ``hold17244`` at ``rdata_q[8]`` was taken out of its
chain with its input tied low, so the read path kept its setup slack. No
cell was added, removed, resized or moved. The 21 nets whose pins changed
were routed again on M2 and M3, and every other net kept its wiring. The
masks that changed were M1 (via pads only), V1 to V4 and M2 to M5, since
two of the tapped read decodes had wires up to M5. V5 and everything above,
the reserved M7 tracks included, were unchanged.

After release 1.5, 122 groups were untouched. Group 000 had 11 free gates
and no free flop, and group 094 had 10 free gates and its flop. For every
type that a group used up, every register still had a group with a free
cell of that type within 31.00 um (``make check-spares-routed`` on the ECO
layout), as before the ECO. Release 1.5's commit keeps the scripts and the
sign-off configuration of the ECO.

From release 1.6 on, ``STATUS[8]`` is part of the RTL and is built into the
new layout like any other register. Every spare is free again on that
layout. The release 1.6 build (run ``closure-13``) has 132 groups, three
of them in the 512-bit channel or the clock root's room for the control
registers that the placer puts there, so every control register has a group
within 20 um (18.85 um at most) and every function register within 32 um
(31.16 um at most).


Fast grade
----------

The block also runs with ``tx64_clk`` at 1.1 GHz (909 ps), in an exerciser
that drives its link layer 10% above the nominal beat rate in margin tests.
Both grades use one layout, which is signed off at 1.0 GHz and at 909 ps.
For the fast grade, supply ``tx64_clk`` from a PLL at 1.1 GHz. ``tx32_clk``
stays at 500 MHz, ``scan_clk`` and ``apb_clk`` at 100 MHz, and the pins,
the power grid and the reserved M7 tracks are as above.

The port budgets of :doc:`interface` keep their values in ns at the fast
grade, and count from the block's mean clock arrival at the port registers
as at 1.0 GHz. Your side of each path keeps its time, and the shorter cycle
comes out of the block's side.

.. list-table:: Port budgets in r64 at both grades
   :header-rows: 1
   :widths: 34 10 26 15 15

   * - Ports
     - Budget
     - Your side
     - Block, 1.0 GHz
     - Block, 1.1 GHz
   * - ``ll_tx_`` outputs, ``ll_cr_resync``, ``ll_rx_ready``,
       ``ll_rate_ack``
     - 400 ps
     - wires, setup and your clock uncertainty after the output is valid
     - valid 600 ps after the edge
     - valid 509 ps after the edge
   * - ``ll_tx_ready`` and the ``ll_cr_`` inputs
     - 450 ps
     - clock to output and wires
     - 550 ps
     - 459 ps
   * - ``ll_rx_valid``, ``ll_rx_hdr``
     - 500 ps
     - clock to output and wires
     - 500 ps
     - 409 ps
   * - ``sl_`` inputs and ``sl_ready``
     - 550 ps
     - host DMA's delay across the die
     - 450 ps
     - 359 ps

The APB ports keep their 4 ns against ``apb_clk``, and ``r32`` and
``shift`` keep their budgets. Build your tree so that your registers on
these ports see the clock at the block's mean arrival, as for 1.0 GHz.

The rate switch is unchanged. ``ll_rate64`` and ``ll_rate_ack`` follow the
sequence of section Rate switch, with the 1.1 GHz PLL in place of the 1.0
GHz one, and ``ll_rate64`` stays asynchronous.

The fast grade's constraints are the mode constraints of the block read
with the ``tx64_clk`` period at 909 ps. The clock uncertainties and
derates stay as at 1.0 GHz, and the crossing bounds of one core period
follow the period (909 ps, or 4.909 ns where ``shift`` adds its 4 ns port
delay). :doc:`plan` lists them in section Fast grade. ``make handoff``
writes the SDC views of both grades in one run, ``txsched_MODE.sdc`` at
1.0 GHz and ``txsched_fast_MODE.sdc`` at 909 ps, each with its period set
for that view alone. One set of Liberty views serves both grades, because a
model written at 909 ps equals the one written at 1.0 GHz but for the last
digit of one minimum period.

The power and IR drop figures above were measured at 1.0 GHz. At the fast
grade the sign-off command reads 132.80 mW in the workload (run
``closure-13``, against 125.30 mW at 1.0 GHz on the same layout) and a
static drop of 1.20% VDD, 1.08% VSS, with the memories at the
specification's 1.0 GHz power. With the memories' power scaled to 1.1 GHz
(4.4 and 2.2 mW), OpenROAD's solver reads 1.94% VDD and 1.91% VSS (run
``closure-13``, ``make ir-fast``). Plan the supply of the fast grade for the
larger figures; the memories' power is an estimate (section Estimates).


Timing models and views
-----------------------

``make handoff`` builds the views from the final layout into ``build/views``
and writes a manifest of them.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 52 36

   * - View
     - Content
     - Made for
   * - Liberty
     - timing model of the block, without the drive of its inputs, which
       the analysis of the top times
     - ``r64`` and ``r32`` at SS and FF, and TT where it is extracted
   * - SDC
     - the mode constraints as read, with the port budgets resolved against
       the layout's mean clock arrival
     - ``r64``, ``r32`` and ``shift``, at 1.0 GHz and at the fast grade
   * - SPEF
     - parasitics of the routed block
     - each extracted corner
   * - Verilog
     - routed netlist with scan
     - one file
   * - LEF
     - abstract with pins and obstructions
     - one file
   * - GDS
     - merged layout, with the memories as empty cells because the kit
       ships no layout for them
     - one file


Estimates
---------

The memories are the kit's abstract models ``fakeram_256x128`` and
``fakeregfile_128x64``. They have no real layout, their Liberty is
typical-only and takes a 10% derate at every corner, and their power is taken
as 4 mW per 256x128 and 2 mW per 128x64 macro at 1.0 GHz. The figures that
rest on them are estimates:

* timing of the paths into and out of the memories, in the sign-off of the
  block and in the Liberty views,
* the hold buffers in front of the memory inputs,
* the power of the block (124.75 mW in the workload of run ``closure-5``,
  98.8 mW of it in the macros) and its static IR drop,
* DRC and LVS, which do not see inside the empty memory cells of the GDS.

With real memories these figures must be made again. The README lists the
open items of the release with their figures.

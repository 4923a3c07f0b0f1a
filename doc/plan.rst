Design specification
====================

``txsched`` is the transmit TLP scheduler of a PCIe 6.0/CXL protocol exerciser
with one x8 port. It plays scripted TLP sequences toward the abutting link
layer at up to two headers and one 64-byte data beat a cycle, answers the
non-posted requests that the link layer receives, and injects timed TLPs. It is
one flat level in ASAP7 of about 65,000 cells and 14 SRAM macros, signed off
at 1.0 GHz at SS (0.63 V, 100 C) in the modes ``r64``, ``r32`` and ``shift`` on
one layout. The cell count is corrected from the requirements' estimate of
about 50,000 in `Sizes and margins`_. What you see at the ports and registers
is specified in :doc:`interface`.


Units and data flow
-------------------

Headers flow from west to east. The script engines read descriptors from their
own SRAMs and build headers. These enter a shared candidate window together
with timed TLPs released by the calendar queue and completions from the
completion inserter. The two-wide pick takes up to two headers a cycle against
the credits held by the credit tracker. Payload is read from the pattern store,
aligned into 64-byte beats and sent on the east edge beside its header.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 32 12

   * - Unit
     - Instance
     - Memories
     - Main state
     - Cells (estimate)
   * - Script load
     - ``u_script_load``
     - writes all eight 256x128
     - input register, target decode, pipeline to the pattern store
     - 1,500
   * - Script engine (4)
     - ``u_engine[0..3]``
     - one 256x128 each
     - three-descriptor buffer (one running, two prefetched), repeat, gap, address and tag counters
     - 4 x 2,500
   * - Calendar queue
     - ``u_calendar``
     - four 128x64 two-port
     - cycle counter, slot head, tail and occupancy, free-node bitmap,
       eight-entry lookahead buffer
     - 6,000
   * - Completion inserter
     - ``u_completer``
     - two 128x64 two-port
     - per-class lists in flops, eight-way deadline compare, split counter
     - 5,000
   * - Credit tracker
     - ``u_credits``
     - none
     - header and data counts for 4 VCs x 3 classes, replay space, headroom
       flags
     - 2,000
   * - Candidate window and pick
     - ``u_window``
     - none
     - ``WINDOW_ENTRIES`` entries of about 170 bits, age and pass matrices
     - 16,000 at 16 entries
   * - Pattern store, aligner, output
     - ``u_packer``
     - four 256x128
     - bank address registers, row register, chunk rotator, beat register,
       output and two-entry skid register
     - 8,000
   * - APB registers
     - ``u_apb_regs``
     - none
     - bridge, handshake, core-side registers and counters
     - 3,000
   * - Clock mux, rate control, resets
     - ``u_clock_mux``, ``u_rate_ctrl``, ``u_reset_core``, ``u_reset_apb``
     - none
     - enable and request synchronizers
     - 100

Hold buffers in front of the macros and the clock tree add an estimated 3,000
to 5,000 cells.

A descriptor is two 128-bit words, so one 256-bit script-load beat carries one
descriptor. Each repeat of a descriptor advances the address by the length and
the tag by one, so a sweep needs a single descriptor. An engine holds the
descriptor that runs and two more prefetched, which gives one header a cycle while a descriptor
repeats at least twice and one header every two cycles for single-shot
descriptors. The engines do not track tags, because completions to their
requests return on the receive path of the chip.

The calendar has 128 slots of 2\ :sup:`k` cycles each (k set over APB from 0 to
7). A timed delay is 1 to 127 slots. Slot head, tail and occupancy are flops,
and the four register files hold next pointers, node metadata (including the
full due time) and the two header halves. An insertion therefore writes each
memory once. The lookahead walks occupied slots one node a cycle into an eight-
entry buffer of flops, four cycles ahead of the due time. A node waits that long
in the buffer, so at one insertion a cycle the buffer keeps room for the two
insertions in flight. Every node in a slot's list is due at that slot's time or
earlier, so the walk takes each node that it reads and never releases one early.
An injection due inside the lookahead goes straight into the buffer. While the
next slot is already due, the walk carries its slot's list into the next slot,
in front of that slot's own nodes: the whole list while the buffer is full, and
the rest of the list behind each node that it takes otherwise. The walk so keeps
pace with the cycle counter, the nodes that wait stay in one list in due order,
and no injection is taken meanwhile, since an append would take the one link of
its cycle from the carry. An injection due a round or more after the walk's slot
waits in the insertion pipeline until the walk has moved on, so that a list never
holds two rounds, and no other injection is taken behind it. A walk two slots or
more behind the counter restarts at the current slot once no list is left in the
slots that it has still to pass.

The completer gives every received non-posted request a deadline (arrival plus
the response time of its traffic class). Within a class the deadlines are in
arrival order, so one list per class and an eight-way compare of the list heads
schedule every request. Response times can only be changed while the
completer is empty, which keeps that order.

The APB registers hold the configuration and five statistics counters in the
core domain. A write of ones to ``STAT_CLEAR`` clears the counters that it
names, so that a test plan can read the counts of each phase without a core
reset. A cleared counter takes the events of the clearing cycle instead of its
old value plus those events, so no event is lost across a clear. The clear
selects between that cycle's events and the incremented count after the adder,
and its decode uses the access, direction and address alone, because
``STAT_CLEAR`` is always defined and never locked. The paths from the
completer and calendar status through the access error then stay off the
counters.


Streams and ordering
--------------------

A stream is the TLPs of one source (engine 0 to 3, calendar, completer) on one
VC in one class (P, NP, Cpl). Every TLP is delivered exactly once and in order
within its stream. Between the streams of one source the PCIe passing rules
apply: posted requests and completions may pass a blocked non-posted request,
and nothing passes a posted request. Streams of different sources interleave
freely. A timed TLP leaves its engine's streams and joins the calendar's.

The window is a shared pool of ``WINDOW_ENTRIES`` entries. Each source owns one
reserved entry and may hold at most half of the rest, so a source without
credit can never lock the others out. Slot 0 takes the oldest eligible entry
and slot 1 the oldest other eligible entry that still fits after slot 0. A beat
carries the data of one TLP, so two TLPs with payload never leave in the same
cycle and a header-only TLP shares the cycle with a payload TLP.


Throughput and latency
----------------------

An x8 link at 64 GT/s moves 64 bytes a nanosecond, which is one beat a cycle at
1.0 GHz. Flit mode carries 236 TLP bytes in each 256-byte flit, so the link
takes at most 92% of a beat a cycle. The block is built for two headers and one
beat a cycle, and the workload run must reach 95% of both (the specification's
goals).

The pick, the consumption and the count update form a one-cycle loop, because
slot 1 and the next cycle's picks must see what was just spent. Only registered
state enters the loop (headroom flags, counts, order bits, ``lane_free``,
``out_stall``), and the subtract that produces the flags sits outside it. At
1.0 GHz, after 30 ps of setup uncertainty, 5% OCV and about 60 ps of flop
clock-to-Q and setup at SS, about 870 ps remain for logic. At about 27 ps a
level (the plan review, finding R8, put 37 levels at about 1.0 ns) that is
about 30 levels. Placed timing of the loop at SS decides it.

.. list-table:: Latency budgets in core cycles
   :header-rows: 1
   :widths: 34 46 10 10

   * - Path
     - Stages, one cycle each
     - Budget
     - Limit
   * - Credit return at the port to a pick that spends it
     - input register, count update, flag register, pick
     - 3
     - 4
   * - Calendar due time to ``ll_tx``
     - lookahead buffer to calendar output, window entry, pick, header
       register, output register
     - 5
     - 10
   * - Pattern read to ``ll_tx_data``
     - bank read, row register, rotator and beat register, output register
     - 4
     - none

A returned credit is spendable when a pick can take a TLP against it, so the
credit limit is met when a return at the port in cycle r can be picked by cycle
r+4. The header of that pick reaches ``ll_tx`` two cycles after the pick, so
the bench sees the limit as the header on the port by cycle r+6. The bench
run ``credits`` measured at most 5 cycles from a return to its header on the
port, which is a pick at most 3 cycles after the return, and the limit is met.
The return path fits the limit with one cycle to spare, which is the cycle a
VC and class may be blocked after its own pick. The calendar path leaves five
cycles for contention. The pattern path sets how far a first beat trails its
header, which :doc:`interface` states as a port rule.


Credit headroom
---------------

A flag is registered from a count that is itself updated once a cycle, so the
flag used by a pick in cycle t reflects the picks up to cycle t-2. The picks of
cycles t-1 and t are not in it, which is at most two picks a cycle over two
cycles, or four TLPs. A maximum TLP carries 128 DW, which is 32 data credits
and 33 units of replay space (payload plus one header unit). The thresholds are
therefore:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Counter
     - Four maximum TLPs
     - Flag set at or above
   * - Header credits, per VC and class
     - 4 x 1
     - 4
   * - Data credits, per VC and class
     - 4 x 32
     - 128
   * - Replay space, shared
     - 4 x 33
     - 132

The data and replay figures are conservative, since at most one TLP a cycle
carries payload. Below a flag the pick compares the exact need with the
registered count. The same VC and class is then never taken in both slots, and
it is blocked for the two cycles after each pick, because the counts see a pick
from the pick register two cycles after it is made. The replay space is one pool for
every VC and class, so two picks of different VCs could both pass their own
compare and overrun it. Below the replay flag at most one pick is made a cycle,
and none in the two cycles after a pick.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 32 8 22 20 18

   * - Use
     - Count
     - Macro
     - Wrapper
     - Size (um)
   * - Script store, one per engine
     - 4
     - ``fakeram_256x128``
     - ``sram_sp_256x128``
     - 16.72 x 84.0
   * - Pattern store, 16 KB in four banks
     - 4
     - ``fakeram_256x128``
     - ``sram_sp_256x128``
     - 16.72 x 84.0
   * - Calendar lists
     - 4
     - ``fakeregfile_128x64``
     - ``sram_tp_128x64``
     - 8.36 x 33.6
   * - Completion table
     - 2
     - ``fakeregfile_128x64``
     - ``sram_tp_128x64``
     - 8.36 x 33.6

Every macro has its pins on one long edge on M4 and blocks M1 to M4. The
pattern store is interleaved by 16 bytes with separate bank addresses, so a
single read returns any 64-byte window that starts on a 16-byte boundary. Host
loads meet engine and payload reads on the single-port memories, and
:doc:`interface` gives the outcome of each case. The register file has no usable
model in the kit, so the project has its own with read-during-write defined. The
design never relies on that outcome.

The macros need 50 ps of hold on every input at every corner, which the 40 ps
FF clock-to-Q of a flop does not cover. Their clock pins take an earlier tap of
the tree, at least 18 ps early (50 ps hold plus 8 ps uncertainty, less 40 ps),
and the flops that launch into them are placed beside them. The wire from
that tap to a memory at the die edge runs about 200 um, so it is repeated
every 60 um to keep its edge short and the memory ahead of the registers.
Hold buffers cover the rest.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``tx64_clk``
     - 1.0 ns
     - PHY PLL for 64 GT/s
     - clock mux and its 64 enable synchronizer
   * - ``tx32_clk``
     - 2.0 ns
     - second PHY PLL, 32 GT/s and below
     - clock mux and its 32 enable synchronizer
   * - ``scan_clk``
     - 10 ns
     - tester
     - clock mux, APB test mux
   * - ``apb_clk``
     - 10 ns
     - system, asynchronous
     - APB bridge

The glitch-free mux ``u_clock_mux`` is built from kit cells. Each PLL branch has
an ICG whose enable comes from a two-flop synchronizer in that branch's clock,
and a branch enables only after it has seen the other branch's enable low. The
output therefore stops for a few cycles at a switch and never carries a partial
pulse, provided ``ll_rate64`` stays steady from ``core_rst_n`` rising until
``ll_cr_resync`` is high. Until a cycle after the core reset is released,
``ll_rate64`` drives both enable synchronizers directly, so a change soon after
``core_rst_n`` rises can enable both branches. The enable flops reset
asynchronously to off with ``core_rst_n`` and are not scanned. A third ICG
passes ``scan_clk`` when ``scan_mode`` is high, which also holds both PLL
branches off.

The three gated clocks are combined by one ``AO221x1`` with the 64 branch on
pin A2. The 1 GHz half period equals the 500 ps pulse limit, so any difference
between rise and fall delay on the 64 branch makes one phase short. From the
kit's SS Liberty, with about 5 fF of load, the ICG and A2 arc differ by about 2
ps in RVT and 1 ps in SLVT, against about 6 ps through ``OR2x2`` and 17 ps
through ``OR3x1``. The same path takes about 95 ps in RVT and 60 ps in SLVT. The
four mux cells are therefore swapped to SLVT by the flow, which keeps the mux
inside its 80 ps share of the insertion budget. The ``tx64_clk`` port buffer
is placed 7 um from its pin, because the slower edges of the longer wires
into the buffer and the branch gate widen the short phase at both SS and FF
for about 5 ps of insertion delay.

All core logic runs on the mux output ``clk_core``, one tree for both PLL
ports. The APB bridge runs on ``apb_clk`` through a plain test mux
(``u_apb_clock_mux``), so every scanned flop runs on ``scan_clk`` in ``shift``.
No clock groups are declared. Every crossing has a two-flop synchronizer or a
four-phase handshake with held data, and each gets a maximum delay that ignores
clock latency and a hold false path, with a written reason in the constraints.


Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer in its own clock.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Synchronizer
     - Resets
   * - ``core_rst_n``
     - ``u_reset_core`` on ``clk_core``
     - the core, every register of the map, and the mux enables (the core
       clock stops while it is low)
   * - ``apb_rst_n``
     - ``u_reset_apb`` on the APB clock
     - the APB bridge alone

ASAP7 scan flops have no asynchronous reset, so only the mux enables and the
reset synchronizers use one. Other flops take the synchronized reset as a
synchronous reset, and datapath registers have none. Because the core clock
stops during a core reset, ``ll_tx_valid``, ``sl_ready``, ``ll_rx_ready`` and
``ll_rate_ack`` are gated by the synchronized reset at the port and fall at
once. In ``shift`` the synchronizers are bypassed. After a core reset the credit
counts start at zero while the partner still holds its grants, so the block
asks the link layer to re-send them (``ll_cr_resync``).


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 46 22 20

   * - Mode
     - Case analysis
     - Clocks
     - Setup uncertainty
   * - ``r64``
     - ``scan_mode`` = 0, ``scan_en`` = 0, mux on the 64 branch
     - tx64, tx32, apb
     - 30 ps (tx32 60 ps)
   * - ``r32``
     - ``scan_mode`` = 0, ``scan_en`` = 0, mux on the 32 branch
     - tx64, tx32, apb
     - 60 ps
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - tx64, tx32, scan
     - 60 ps

Hold uncertainty is 8 ps in every mode. The tx64 branch stays defined in
``r32`` because its enable flops run while the PLL restarts before a switch
back.


Timing constraints
------------------

Each mode has its own SDC, and the three read one common file of port lists,
drivers, loads and derates. Apart from these, the clocks, their uncertainties
and the port budgets, the SDCs hold only the exceptions in the table below. No
mode has a multicycle path, a disabled timing arc, a generated clock or a
clock group.

The clock mux needs no generated clock, because it passes its source clocks
unchanged. Case analysis leaves one source on the core tree in each mode
(``tx64_clk`` in ``r64``, ``tx32_clk`` in ``r32`` and ``scan_clk`` in
``shift``). The other PLL clocks stay defined for the enable synchronizers of
their own branches.

No clock groups are declared. Every signal that passes between clocks, and
every asynchronous input (``ll_rate64``, ``core_rst_n`` and ``apb_rst_n``),
enters a two-flop synchronizer or is a word held stable behind one. Each such
path gets ``set_max_delay -ignore_clock_latency`` for setup and
``set_false_path -hold``. The bound is at most one period of the capturing
clock, so a new value reaches the synchronizer within one of its cycles. In
``shift``, paths from ``scan_clk`` and from ``core_rst_n`` carry the 4 ns port
delay of that mode on top. Asynchronous clock groups would remove these
bounds together with the hold checks and leave a long route into a
synchronizer untimed, and the sign-off constraint check requires every
crossing to keep its bound.

Every false path is therefore a hold false path on a bounded crossing. None
lies inside one clock, so no exception depends on a path being functionally
false or slow. What each row does depend on is its synchronizer or handshake,
and the last column names what covers it. The crossing check of the sign-off
command verifies the synchronizer, handshake and reset structure of the
functional modes, and it passed in run ``signoff-1`` together with every
bench run named below.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 5 13 17 19 11 19 16

   * - Row
     - Command
     - From
     - To
     - Modes, bound
     - Reason
     - Covered by
   * - T1
     - ``set_case_analysis 0``
     - port ``scan_mode``
     - every path through it
     - ``r64``, ``r32``
     - The APB test mux passes ``apb_clk``, the scan branch of the clock mux
       is shut and the reset synchronizers are in use.
     - mode setting
   * - T2
     - ``set_case_analysis 0``
     - port ``scan_en``
     - every path through it
     - ``r64``, ``r32``
     - Every scan flop takes its functional input and every clock gate
       follows its enable.
     - mode setting
   * - T3
     - ``set_case_analysis 0``
     - port ``scan_clk``
     - every path through it
     - ``r64``, ``r32``
     - ``scan_clk`` is idle in the functional modes. The constant keeps it off
       the core tree even for a timer that does not carry the scan gate's
       enable through the gate's latch.
     - mode setting
   * - T4
     - ``set_case_analysis``, 1 in ``r64`` and 0 in ``r32``
     - pin ``u_clock_mux.u_en64_sync/QN``
     - every path through it
     - ``r64``, ``r32``
     - QN of the second stage is the 64 branch enable. Each functional mode is
       timed with the mux settled on its own branch. The core clock stops
       during a switch, so the switch is not a timed state.
     - rate-switch test (``make rate-switch``) in run ``closure-2``. It
       passes on the RTL, and on the routed netlist with SS and FF delays
       every TLP arrives once and in order. The netlist's narrowest phases
       (low 499.325 ps at SS, high 499.657 ps at FF) miss the 500 ps limit
       and are listed as open.
   * - T5
     - ``set_case_analysis``, 0 in ``r64`` and 1 in ``r32``
     - pin ``u_clock_mux.u_en32_sync/QN``
     - every path through it
     - ``r64``, ``r32``
     - The 32 branch enable, as in T4.
     - as T4
   * - T6
     - ``set_case_analysis 1``
     - port ``scan_mode``
     - every path through it
     - ``shift``
     - ``scan_clk`` runs the core and the APB domain, both PLL branches are
       held off and the reset synchronizers are bypassed.
     - scan flush through every chain of the final netlist (``make
       scan-flush``), run ``closure-2``
   * - T7
     - ``set_case_analysis 1``
     - port ``scan_en``
     - every path through it
     - ``shift``
     - Every scan flop takes its scan input and every clock gate is open.
     - as T6
   * - T8
     - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - port ``ll_rate64``
     - ``u_clock_mux.u_en64_meta/D``
     - ``r64`` 1 ns, ``shift`` 1 ns
     - The asynchronous rate request enters the 64 branch enable
       synchronizer. In ``r32`` the other branch's enable holds this request
       off.
     - crossing check, bench run ``rate_switch`` on the RTL and the final
       netlist, and the rate-switch test of T4, all in run ``closure-2``.
       Nothing in ``shift``.
   * - T9
     - as T8
     - port ``ll_rate64``
     - ``u_clock_mux.u_en32_meta/D``
     - ``r32`` 2 ns, ``shift`` 2 ns
     - The same request enters the 32 branch enable synchronizer. In ``r64``
       the other branch's enable holds it off.
     - as T8
   * - T10
     - as T8
     - port ``ll_rate64``
     - ``u_rate_ctrl.u_sync_rate.meta_q*/D``
     - ``r64`` 1 ns, ``r32`` 2 ns, ``shift`` 10 ns
     - The rate controller's own synchronizer, which starts the drain before
       a switch.
     - as T8
   * - T11
     - as T8
     - port ``core_rst_n``
     - ``u_reset_core.u_stage1/RESETN``, ``u_reset_core.u_stage2/SETN``,
       ``u_clock_mux.u_en*_meta/RESETN``, ``u_clock_mux.u_en*_sync/SETN``
     - ``r64`` 1 ns, ``r32`` 2 ns
     - The recovery bound of the asynchronous core reset. Its release is
       asynchronous to every clock and the second stage of each chain absorbs
       metastability, so removal is not checked.
     - crossing check, bench run ``reset_core`` on the RTL and the final
       netlist, four-state reset simulation on the RTL and the final netlist
       (``make reset-x``), all in run ``closure-2``
   * - T12
     - as T8
     - port ``core_rst_n``
     - ``u_clock_mux.u_en*_meta/RESETN``, ``u_clock_mux.u_en*_sync/SETN``
     - ``shift`` 5 ns
     - In ``shift`` the core reset arrives 4 ns after ``scan_clk`` and still
       releases the mux enables in their own clocks. The bound adds one
       ``tx64_clk`` period.
     - nothing
   * - T13
     - as T8
     - ``u_apb_regs.u_bridge.req_q*``
     - ``u_apb_regs.u_core.u_sync_req.meta_q*/D``
     - ``r64`` 1 ns, ``r32`` 2 ns
     - The request of the four-phase APB handshake enters the core's
       synchronizer.
     - crossing check, bench runs ``registers``, ``reset_core`` and
       ``reset_apb`` on the RTL and the final netlist, run ``closure-2``
   * - T14
     - as T8
     - ``u_apb_regs.u_core.ack_q*``
     - ``u_apb_regs.u_bridge.u_sync_ack.meta_q*/D``
     - ``r64``, ``r32`` 10 ns
     - The core's acknowledge enters the APB synchronizer.
     - as T13
   * - T15
     - as T8
     - ``u_reset_core.u_stage2``
     - ``u_apb_regs.u_bridge.u_sync_core_reset.meta_q*/D``
     - ``r64``, ``r32`` 10 ns
     - The bridge reads the released core reset to end an access with an
       error while the core is in reset.
     - crossing check, bench runs ``registers`` and ``reset_core`` on the
       RTL and the final netlist, run ``closure-2``
   * - T16
     - as T8
     - ``u_apb_regs.u_bridge.addr_q*``, ``write_q*``, ``wdata_q*``
     - registers of ``tx64_clk`` (``r64``) or ``tx32_clk`` (``r32``)
     - ``r64`` 1 ns, ``r32`` 2 ns
     - Address, direction and write data are held from before the request
       rises until the bridge lowers it on the synchronized acknowledge. The
       core reads them only while its acknowledge is low. Within one core
       period they settle before the request leaves the synchronizer.
     - crossing check (the core samples them only after the synchronized
       request), bench run ``registers``, assertion ``a_request_stable`` in
       every bench run (``make apb-handshake``), seen to fail on a broken
       bridge (``make apb-handshake-faults``)
   * - T17
     - as T8
     - ``u_apb_regs.u_core.rdata_q*``, ``err_q*``
     - registers of ``apb_clk``
     - ``r64``, ``r32`` 10 ns
     - Read data and error are held from before the acknowledge rises until
       the request falls.
     - crossing check (the bridge samples them only after the synchronized
       acknowledge), assertion ``a_response_stable`` in every bench run,
       seen to fail on a core that reloads them (``make
       apb-handshake-faults``)
   * - T18
     - as T8
     - port ``apb_rst_n``
     - ``u_reset_apb.u_stage1/RESETN``, ``u_reset_apb.u_stage2/SETN``
     - ``r64``, ``r32`` 10 ns
     - The recovery bound of the APB reset at its own synchronizer. Removal
       is left to the chain.
     - crossing check, bench run ``reset_apb`` on the RTL and the final
       netlist, ``make reset-x``, run ``closure-2``
   * - T19
     - as T8
     - clock ``tx32_clk``
     - ``u_clock_mux.u_en64_meta/D``
     - ``shift`` 1 ns
     - The 32 branch enable gates the 64 branch request, so a branch starts
       only after the other has stopped.
     - nothing in ``shift``. The function rests on the rate-switch test on
       the RTL and the routed netlist (T4).
   * - T20
     - as T8
     - clock ``tx64_clk``
     - ``u_clock_mux.u_en32_meta/D``
     - ``shift`` 2 ns
     - The 64 branch enable gates the 32 branch request, as in T19.
     - as T19
   * - T21
     - as T8
     - clock ``scan_clk``
     - ``u_clock_mux.u_en64_meta/D``
     - ``shift`` 5 ns
     - The request mux (rate select, its release flag, and ``core_rst_n``
       through the reset bypass) runs on ``scan_clk`` in ``shift``. The bound
       is the 4 ns port delay plus one ``tx64_clk`` period.
     - nothing
   * - T22
     - as T8
     - clock ``scan_clk``
     - ``u_clock_mux.u_en32_meta/D``
     - ``shift`` 6 ns
     - As T21, plus one ``tx32_clk`` period.
     - nothing
   * - T23
     - as T8
     - ``u_clock_mux.u_en*_sync``
     - ``u_rate_ctrl.u_sync_run.meta_q*/D``
     - ``shift`` 10 ns
     - Both branch enables enter the rate controller's status synchronizer,
       which runs on ``scan_clk`` in ``shift``.
     - nothing

Some rows have no proof or test behind them. The sign-off crossing check does
not judge data stability, so the held words of T16 and T17 rest on two
assertions bound into the APB registers, which run with every bench run
outside the sign-off bench, because that bench must not reach inside the
design. They saw 14 to 104 handshakes a run and no failure. The ``shift`` rows
(T8 to T10 in ``shift``, T12 and T19 to T23) are taken by sign-off on their
written reason alone, and no test changes ``ll_rate64`` or ``core_rst_n`` in
``shift``. Note that the crossings between the two branch enables (T19, T20)
and from the enables to the rate controller (T23) are constant under T4 and T5
in the functional modes. They are therefore bounded only in ``shift``, and in
normal operation they rest on the rate-switch test.

Fast grade
~~~~~~~~~~

A fast grade runs ``tx64_clk`` at 1.1 GHz (909 ps), for an exerciser that
drives its link layer 10% above the nominal beat rate in margin tests.
``tx32_clk`` stays at 500 MHz, and ``scan_clk`` and ``apb_clk`` at 100 MHz.
One layout serves both grades and is signed off twice, at the
specification's 1.0 GHz in the primary configuration
(``signoff/txsched.toml``) and at 909 ps (``signoff/txsched_fast.toml``).
The flow builds the layout against the fast grade's constraints, so the
1.0 GHz reading has more slack than it needs.

The three mode files take the period in ps from the environment variable
``TXS_TX64_PERIOD``, and use 1000 when it is unset. Nothing else in them
names a grade. The port budgets, the clock uncertainties and the derates
keep the specification's values in picoseconds, because they stand for the
link layer's and host DMA's own delays and for the clock's jitter, none of
which shrinks when a part is binned faster. The 91 ps are therefore taken
from the block's share of every path. The pick loop of section Throughput
and latency keeps about 780 ps for logic after uncertainty, OCV and the
flops, which is about 29 levels.

A bound that the constraints state as one core period follows the period.
The rows of the table above change as follows at the fast grade, and every
other bound keeps its value:

.. list-table:: Bounds that follow the tx64_clk period
   :header-rows: 1
   :widths: 8 40 14 19 19

   * - Row
     - Path
     - Mode
     - 1.0 GHz
     - Fast grade
   * - T8
     - ``ll_rate64`` into the 64 branch enable synchronizer
     - ``r64``, ``shift``
     - 1 ns
     - 909 ps
   * - T10
     - ``ll_rate64`` into the rate controller's synchronizer
     - ``r64``
     - 1 ns
     - 909 ps
   * - T11
     - ``core_rst_n`` into the reset and mux enable synchronizers
     - ``r64``
     - 1 ns
     - 909 ps
   * - T13
     - APB request into the core's synchronizer
     - ``r64``
     - 1 ns
     - 909 ps
   * - T16
     - the bridge's held address, direction and write data into
       ``tx64_clk``
     - ``r64``
     - 1 ns
     - 909 ps
   * - T19
     - ``tx32_clk`` into the 64 branch enable synchronizer
     - ``shift``
     - 1 ns
     - 909 ps
   * - T12
     - ``core_rst_n`` into the mux enable synchronizers
     - ``shift``
     - 5 ns
     - 4.909 ns
   * - T21
     - ``scan_clk`` into the 64 branch enable synchronizer
     - ``shift``
     - 5 ns
     - 4.909 ns

T12 and T21 keep the 4 ns port delay of ``shift`` and add one ``tx64_clk``
period. In ``r32`` only the ``tx64_clk`` period itself changes, because
that clock runs nothing there but the 64 branch enable synchronizer, and
every bound of that mode is a ``tx32_clk`` or ``apb_clk`` period.


Scan and clock gating
---------------------

Every flop of the block is a scan flop (``SDFH``) except the clock mux enables
and the reset synchronizers, which gives 15,368 scan flops. The flops are
swapped in after the floorplan and stitched by location after the first global
placement into sixteen chains, one for each pair of scan ports. Once the clock
tree stands, the clock-tree stage takes the chains apart and stitches them
again along the tree, on the same ports. In ``shift``
mode ``scan_mode`` puts ``scan_clk`` on the core and on the APB domain, and
``scan_en`` selects the scan input of every flop and holds every clock gate
open.

.. list-table:: Scan ports
   :header-rows: 1
   :widths: 22 12 66

   * - Port
     - Direction
     - Use
   * - ``scan_clk``
     - in
     - shift clock, 10 ns (100 MHz), through the clock mux and the APB test mux
   * - ``scan_mode``
     - in
     - selects ``scan_clk`` for every scan flop, holds both PLL branches off
       and enables ``scan_out``
   * - ``scan_en``
     - in
     - shift enable, driven through its own buffer tree
   * - ``scan_in[14:0]``
     - in
     - core chains 0 to 14
   * - ``scan_in[15]``
     - in
     - APB chain
   * - ``scan_out[14:0]``
     - out
     - core chains 0 to 14
   * - ``scan_out[15]``
     - out
     - APB chain

``scan_mode`` and ``scan_en`` hold one value in every mode, so the timer
gives the cells behind them no output slew and the layout tools' repair
passes their nets by, while sign-off judges them at their real slew.
``scan_en`` has its own buffer tree, kept from resizing. ``scan_mode`` gets a
buffer at its port, and each repair of slew, capacitance and fanout runs
with its case analysis lifted in every mode and then restored; the buffers,
inverters and nets behind the port are then kept from timing repair, which
would otherwise shrink them. Each layout stage reports the limits of those
nets with the case analysis lifted.

The last flop of each chain drives its ``scan_out`` through an AND gate with
``scan_mode``, so every ``scan_out`` is low in ``r64`` and ``r32``. Each flop
shifts through its inverting ``QN`` output. A chain with an odd number of
flops therefore delivers the complement of what you shift in, and your
patterns must allow for it.


Chains
~~~~~~

The APB domain has a chain of its own on port 15. It is the only chain on the
APB clock tree, so no chain crosses between the two trees and no lockup latch
is needed. The core flops fill the fifteen chains on ports 0 to 14, which must
meet these rules:

- The longest and the shortest core chain differ by at most one flop.
- No chain holds more than 1,040 flops.
- Each scan flop is on one chain only, and each of the sixteen port pairs
  carries a chain.
- No chain ends on the first stage of a synchronizer.

At placement the core is cut into fifteen vertical stripes of equal flop
count, with chain 0 in the westmost stripe, and each chain runs up the west
half of its stripe and back down the east half. That order serves placement
and the early checks, but it crosses from one clock-tree leaf to another at
almost every other hop, and a hop between leaves needs hold delay wherever
the capturing leaf is clocked later than the launching one.

The clock-tree stage therefore stitches the chains again, before its timing
repair:

- The flops are grouped by the tree buffer that drives their clock pin (their
  leaf). Flops on one leaf share their clock up to that buffer's output, so a
  hop between them has no skew beyond the leaf net's own.
- The core's leaves are cut into fifteen vertical stripes of whole leaves, of
  nearly equal flop count, west to east.
- Within a stripe the chain starts at the leaf with the latest mean clock
  arrival at SS and goes on from its last flop to the nearest leaf whose
  clock arrives no more than 3 ps later, and to the nearest leaf of all only
  where none is left.
- Within a leaf the flops follow each other by nearest neighbour from where
  the chain enters it, and any stretch whose reversal shortens the path is
  reversed.
- The order of all stripes is cut into fifteen chains that differ by at most
  one flop. The APB flops form their own chain in the same way.

The buffers that the placement stage put on the old hops are taken out, and
the stage's repair buffers long new hops and pads with a delay cell each hop
that still misses the hold margin. The chains' ends no longer lie next to
the scan ports, so each ``scan_in`` and ``scan_out`` net runs from the south
edge to its chain.

The 15,288 core flops give 1,019.2 flops a chain. The limit of
1,040 leaves room for 312 more core flops (about 20 a chain) before a chain
must be added, and a new chain would change the scan port list.


Shift time
~~~~~~~~~~

A load takes as many shift cycles as the longest chain holds flops, and the
unload of one pattern overlaps the load of the next. With 1,020 flops in the
longest chain, a pattern takes 1,020 shift cycles, or 10.2 us at the 10 ns
shift period. At the limit of 1,040 flops it would take 10.4 us.


Measured chains
~~~~~~~~~~~~~~~

The placement stage's chains were traced on the placed layout, the routed
layout and its netlist of run ``m2-route``. The chains stitched along the tree
were traced on the routed layout and final netlist of run ``closure-4``, where
the stripes of whole leaves put the extra flops on chains 0 to 2. Repair can
add buffers or inverter pairs to a hop, which change neither length nor
polarity.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 20 20 20 20 20 20

   * - Chains
     - Domain
     - Flops each
     - Polarity
     - Flops in all
     - Layout
   * - 0 to 3, 5 to 8, 10 to 13
     - core
     - 1,019
     - inverting
     - 12,228
     - placed (``m2-route``)
   * - 4, 9, 14
     - core
     - 1,020
     - non-inverting
     - 3,060
     - placed (``m2-route``)
   * - 0 to 2
     - core
     - 1,020
     - non-inverting
     - 3,060
     - routed (``closure-4``)
   * - 3 to 14
     - core
     - 1,019
     - inverting
     - 12,228
     - routed (``closure-4``)
   * - 15
     - APB
     - 80
     - non-inverting
     - 80
     - both

You can check the chains of a layout with ``make check-floorplan`` (placed)
and ``make check-routed`` (routed), which trace every chain from its
``scan_in`` port and hold it to the rules above. ``make scan-flush`` shifts a
``0011`` pattern and then a single one through every chain of a netlist in
simulation, and passes when each chain returns the pattern after as many
cycles as it holds flops.


Clock gating
~~~~~~~~~~~~

ICGs (``ICGx1_ASAP7_75t_R`` and larger, test enable on ``scan_en``) sit behind
the ``clock_gate`` wrapper and gate each window entry, the engines' descriptor
buffers, the packer's row register, the completer's tables and the core-side
setup registers. No ICG drives more flops than the 60 ps slew at a clock pin
allows.


Floorplan
---------

The plan sized the core from an estimate of 7,600 um\ :sup:`2` of cells and
12,900 um\ :sup:`2` of macros at 52% utilization with a height to width ratio
of 1.6, about 157 um wide and 251 um tall. The first synthesis at eleven window
entries replaced the estimate, and the outline was frozen with the RTL at 52%
and 1.6:1 of that netlist: a core of 168.534 x 269.730 um inside a 2.16 um
margin, which is a die of 172.854 x 274.050 um (47,371 um\ :sup:`2`, against
the specification's goal of at most 47,400). The floorplan stage takes the
outline as given, and the floorplan check compares it exactly. The east and
west edges are the long ones.

Macros are placed from the data flow:

* The pattern store stands in two columns of two in the east half, mirrored so
  that the pins face east. The rotator, the beat register and the skid register
  fill the strip between the outer column and the east edge, with the output
  bits in the order of the ``ll_tx_`` pins, so the 512-bit path never turns
  back west. The inner column's nets cross the outer column on M6, the only
  free horizontal layer over a macro, through a channel of at least 12 um.
* The script store stands in two columns of two in the west half, mirrored so
  that its pins face east toward the engines. Script load is registered at the
  west edge and piped east to the pattern store.
* The calendar's four register files stand in a column between the engines and
  the window. The window, the pick and the credit tracker form one cluster in
  the centre.
* The completer's two register files sit above the pattern store, near the
  ``ll_cr_`` and ``ll_rx_`` pins at the north end of the east edge.
* The clock mux sits beside the clock pins at the centre of the south edge.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Count
   * - East
     - ``ll_tx_`` in the middle, ``ll_cr_`` and ``ll_rx_`` at the north end,
       ``ll_rate64`` and ``ll_rate_ack`` at the south end
     - 946
   * - West
     - ``sl_``
     - 269
   * - South
     - ``apb_p`` in the west part, clocks and resets at the centre, ``scan_``
     - 121

Signal routing uses M2 to M7, and pins on M1 are reached by V1 alone. Every
third M7 track is kept free from the first floorplan on for the host buses of
the top. M7 runs north to south at a 64 nm pitch, so of the 2,700 tracks
across the die 901 are left to the top, at a pitch of 0.192 um. The power
grid is described in `Power grid`_. Its via stacks through M7 stand only on
tracks that the block may use.

The farthest sinks lie about 330 um of wire from the clock pins (half the width
plus the height). The insertion limit is 350 ps from either PLL port.

.. list-table:: Clock-tree insertion budget at SS
   :header-rows: 1
   :widths: 52 16 32

   * - Stage
     - Budget
     - Estimate
   * - Port input, ICG and combining gate
     - 80 ps
     - 60 ps in SLVT (95 ps in RVT)
   * - Repeated SLVT trunk on M6 and M7, double width and spacing
     - 150 ps
     -
   * - Gates and leaves
     - 100 ps
     -
   * - Total
     - 330 ps
     - limit 350 ps

The first tree is checked against 320 ps, so it must come in 10 ps under the
stage sum, and the remaining 30 ps cover growth through routing and hold
repair. Skew is held to 80 ps, which also bounds the early tap of the macros.


Spare cells
~~~~~~~~~~~

Groups of spare cells are spread over the standard-cell rows, so that a fix
found after the base layers are made can be wired on metal alone. A fix in
this block is most likely in the control paths: the credit tracker's
spendable-credit compare, the pick's eligibility and age terms, the
calendar's due-time compare and free-node search, and the register file's
decode and status bits. Those are AND-OR terms with a few inverters, a
compare bit, now and then an extra state bit, and a hold delay where a new
path is short. Every group holds the same mix.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Use in a fix
   * - ``SDFHx1``
     - 1
     - a new state bit or a retimed condition, of the scan type that the
       function's flops use, so that a fix can also put it on a chain
   * - ``INVx2``
     - 2
     - polarity, and a second inverter to make a buffer
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - new product and sum terms, the commonest gates of a decode fix
   * - ``AOI22x1``, ``AO22x1``
     - 1 each
     - a 2:1 select or an enable that holds a flop, as synthesis builds the
       control muxes
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term added to or masked out of an existing condition
   * - ``XOR2x1``
     - 1
     - a compare or count bit in the credit tracker or the calendar
   * - ``BUFx4``
     - 1
     - drive for a long fix wire or a split fanout
   * - ``HB1xp67``
     - 1
     - hold delay on a new short path, the cell that hold repair uses
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's own constants

The gates are the x1 and x2 drives that the control logic uses, because a
fix drives a few loads over some tens of micrometres and never a bus. No
clock gate is in the mix. A new gated branch would join the tree unbalanced
against the branches that the tree builder sized, while a spare flop with an
``AO22x1`` feedback makes the same enable without touching the tree. One
flop a group keeps the clock load down (see below). A fix that needs more
takes flops from the neighbouring groups: a group's nearest neighbour stands
5.1 um away at the median and 45 um at most.

A group is 16 cells, 1.764 um\ :sup:`2`, laid out in three stacked rows 2.43
um wide, so that it also fits the narrow strips beside the memories.

Every input of a spare gate is tied to a tie cell of its own group, never to
a rail. The inputs of ``NOR2x1`` and ``OAI21x1`` go to the tie-high cell and
all other inputs to the tie-low cell, which leaves each gate's off stack with
its transistors in series. The flop's ``D``, ``SI`` and ``SE`` are tied low.
Every spare output is left open. The tie nets carry nothing but the group's
own inputs, and the cells and tie nets are kept from sizing, buffering and
removal.

Each spare flop hangs on the core clock tree. Its clock pin joins the core
clock before the tree is built, so that the tree builder puts it on its
nearest leaf and balances it with the rest. A flop with its clock pin tied
off was tried first and is an unclocked register, which the timing checks
count as unconstrained. The clock costs power: in a trial on the placed
layout the flop's own clock pin took 0.47 to 0.53 uW at TT, and its 0.48 fF
of pin capacitance adds about 0.2 uW of switching on the leaf. The 124
flops of the release add 124 sinks to about 15,500, less than 1% of the
tree's load. The spare flops stay outside the scan chains, because a flop on
a chain would drive the next flop's ``SI`` and no output of a spare may be
loaded. The chain rule is unchanged. The spare cells are therefore
untestable by scan, which costs nothing while they carry no function. A fix
that uses a spare flop connects its ``SI``, ``SE`` and ``QN`` into a chain of
1,019 flops, which keeps the chains within one flop of each other.

Groups are placed by query on the placed design, after global placement and
before timing repair. Every function register must have a group within
32 um (Manhattan, centre to centre), and a register of the credit tracker,
the window with the pick, the calendar or the register file within 20 um.
The reach follows from what a late fix can spend in one 1 ns cycle. A fix
puts one spare x1 gate into an existing path with a detour of two wires of
the reach's length, one driven by the path's own x1 driver and one by the
spare, each at about 6.5 ps/fF at SS into 0.173 fF/um of M2 and M3, with
20 ps for the gate itself::

    delay(d) = 20 ps + 2 x 1.12 ps/um x d + 2 x 0.0021 ps/um2 x d^2

The fix must leave nine paths in ten positive after the 20 ps that sign-off
keeps at r64. On release 1.3 the flow's timer read the tenth percentile of
setup slack at SS in ``r64`` as 116 ps over all register inputs and 86.7 ps
over the credit tracker's, the tightest control unit. That leaves 96 ps and
67 ps for the fix, so d is 32.5 um and 20.5 um, taken as 32 and 20
um. Groups are then added one at a time. Each goes to the centre of the
uncovered registers around the register that misses its reach by most, on
the nearest stretch of three rows that is clear of the keep-outs, the fixed
cells and 1 um around every group before it. The flow covers each reach
less 1 um, which later legalization may take. The keep-outs are:

- each macro's halo, and 2 um more on its pin edge for the hold buffers of
  the memory inputs,
- the clock mux's fixed row and the clock pins, 10 um around them and 35 um
  above, where the tree's root buffer and its first wires stand,
- the channel between the pattern store's columns, which the 512-bit path
  crosses.

The spares stay locked in place, and the function's cells are legalized
around them. The placer puts some control registers inside the 512-bit
channel (on release 1.5, 220 of the window's ``ent_hdr`` bits) or beside the
clock mux (2), where no group outside the keep-outs lies within 20 um. A
second pass therefore gives those registers groups of their own, placed in
the same way with the channel and the room above the clock root open, but
still clear of the macro halos and 10 um from the mux and its pins. A group
in the channel takes 1.764 um\ :sup:`2` of its rows. ``make check-spares``
accepts a group there only if it is the one group within 20 um of some
control register. Release 1.5 has 124 groups, of which the control area
holds the denser part. On the placement of the netlist with ``STATUS[8]``
in the RTL, the first pass gives 125 groups and the second 3, all in the
channel.

The spares take 218.8 um\ :sup:`2`, 1.93% of the function's 11,319
um\ :sup:`2`, and raise the placed utilization by less than half a point.
The check allows up to 2.2%, which leaves room for the groups of the second
pass.
Since no group stands within 2 um of a memory's pin edge, the routes into
the register files keep their room.

A metal-only fix reaches the spares on the signal layers alone. The cells,
their places, the fill and decap cells, the taps, the M1 pins and rails, V0
and everything below it stay as they are. The router reaches every pin by
V1 from M2 and puts no wire on M1, so the tie nets run on M2 and above. M1
still changes, because each new V1 cut lands an M1 pad on the cell pin.
These pads are the only change on M1, and the frozen check of the sign-off
counts each of them as a change of that layer. Every cell pin in the kit is
on M1, so no fix that connects a pin leaves the M1 mask as it was.

A net that is routed again loses its old wires, so a fix also changes every
layer that a rerouted net used before. Release 1.5 routed its 21 changed
nets on M2 and M3 alone, but the two read decodes that it tapped had wires
up to M5, and M4 and M5 changed with them. Its masks were M1 (V1 pads
only), V1 to V4 and M2 to M5. V5 and above, the power grid and the reserved
M7 tracks did not change.

A metal-only fix therefore changes the M1 pads under its new V1 cuts, and
V1 and every layer up to the highest one of any net that it routes again.
To keep that to the layers of the new wiring, the next fix keeps the
existing wires of every net that it taps and adds only the new branch,
routed from a point on the old wire to the spare's pin. Only the layers of
the new nets and branches then change. A fix must leave the power grid (the
M1 and M2 rails and the straps on M5 to M9) and the reserved M7 tracks as
they are.


Power grid
----------

The grid is one mesh for each of VDD and VSS, from the M1 and M2 rails up to
the M9 straps, which are the block's supply pins. M5 straps cross the M4 supply
pins of every macro, and the register files, which draw the most current per
area, get M6 rows of their own. Every M6 row lies under an M8 row of the same
net, and the via stacks between the two stand on single-track M7 straps that
keep off the reserved tracks. ``flow/pdn.tcl`` builds it in the floorplan
stage and finds the macros by unit, so the rows over a macro follow it if you
move it.

Current
~~~~~~~

Static drop is judged at the power of the workload run on the final netlist,
at TT (0.7 V). That power is 124.8 mW, or 178 mA on each rail. Sign-off adds
the specification's macro power (4 mW for each ``fakeram_256x128``, 2 mW for
each ``fakeregfile_128x64``) to what the macros' own Liberty gives for the
workload, so the 14 macros take 98.8 mW where the specification counts 44 mW.
The drop figures below are therefore estimates on the safe side.

.. list-table:: Current by load
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Load
     - Power
     - Current per rail
     - Area
     - Current per area
   * - Logic and clock tree
     - 26.0 mW
     - 37 mA
     - 32,500 um2
     - 1.1 uA/um2
   * - ``fakeram_256x128``, each of 8
     - 6.8 to 6.9 mW
     - 9.7 to 9.8 mA
     - 1,404 um2
     - 7.0 uA/um2
   * - ``fakeregfile_128x64``, each of 6
     - 7.4 mW
     - 10.6 mA
     - 281 um2
     - 38 uA/um2

A register file draws five times the current per area of a memory and 34
times that of the logic, and all of it enters through the 44 rows of M4 supply
pin that each net has across the macro, 0.768 um apart. The grid is sized for
the register files. The logic needs little.

Feeds
~~~~~

The supply pins are the nine M9 straps of each rail, 1.6 um wide at a 19.2 um
pitch. Sign-off holds every pin at the supply over its whole length, so the
top must connect each strap along its length, for example with a pad-layer
strap or a row of bumps over it. The drop from the top's bumps down to these
straps belongs to the top's share of the limit (6.3 mV).

A top with bumps alone was also tried. With a 1.6 um square on every M9 strap
every 40 um (a bump array of 19.2 by 40 um for each rail), the same solver
with sign-off's resistances reads 1.58% on VDD and 1.86% on VSS on the layout
of run ``grid-3``. From such bumps to the worst cell the drop is then
13.0 mV, within the 18.9 mV of the whole limit. These two figures come from
the solver alone, not from a sign-off run.

Layers
~~~~~~

.. list-table:: Grid layers (widths and pitches in um, pitch of one VDD and VSS pair)
   :header-rows: 1
   :widths: 20 34 10 12 24

   * - Layer
     - Use
     - Width
     - Pitch
     - Vias to the layer below
   * - M1, M2
     - rails on every row edge
     - 0.018
     - 0.54
     - V1 along the whole rail
   * - M5
     - straps over the logic
     - 0.12
     - 5.4
     - V2, V3 and V4 stacked at every rail (3, 2 and 2 cuts)
   * - M5
     - five pairs across each memory
     - 0.216
     - 2.88
     - V4 at every supply pin row, two bar cuts (16 cuts)
   * - M5
     - five pairs across each register file
     - 0.216
     - 1.44
     - as over a memory
   * - M6
     - rows under every other M8 row
     - 0.288
     - 13.2
     - V5, two bar cuts (16) on 0.12 um M5, four (32) on 0.216 um M5
   * - M6
     - rows under every M8 row over a register file
     - 0.288
     - 6.6
     - V5, four bar cuts (32)
   * - M7
     - the two free tracks after a reserved one, every 30 tracks
     - 0.032
     - 1.92
     - V6, 4 cuts at a 0.078 pitch
   * - M8
     - mesh
     - 0.96
     - 6.6
     - V7, 12 cuts at a 0.078 pitch
   * - M9
     - block pins
     - 1.6
     - 19.2
     - V8, 8 by 14 cuts at a 0.114 pitch

Sign-off counts a bar cut by its cut class, so a V4 bar of 0.216 um and a V5
bar of 0.288 um count as eight cuts each.

In the first grid the M6 rows lay 3 um from the M8 rows, so the current of a
row ran 3 um along M7 straps one track wide (12.5 ohm/um). Each M6 strap now
lies under the inner edge of the M8 strap of its own net, and V6 and V7 stand
on the same spot of the M7 strap. M8 is 0.96 um wide because from 1 um up its
spacing rule rises from 0.5 to 1 um, and the M6 pair under it would then leave
a gap that counts as a channel over the pattern store. With M6 under every
other M8 row the channels over the pattern store are 12.1 um wide, against
the 12 um that the floorplan needs.

The M7 straps are one track wide because a wider strap would reach a reserved
track. A pair every 30 tracks takes 2 of the 20 tracks that the block may use
in each 30, and it gives four via stacks for each M6 row over a register
file.

Five pairs of 0.216 um M5 straps cross a register file and end at least 1.5 um
before its pin edge, which leaves the pins their access from M5. With an M6 row under
every M8 row, no strap carries current more than 3.3 um to a row, which costs
(10.6 mA / 5 / 33.6 um) x 2.1 ohm/um x (6.6 um)^2 / 8 = 0.7 mV. A memory has
five pairs at 2.88 um under the core rows 13.2 um apart, which costs
(9.7 mA / 5 / 84 um) x 2.1 ohm/um x (13.2 um)^2 / 8 = 1.1 mV. The V4 and V5
arrays add under 0.2 mV to either.

Core straps are cut 3 um to each side of a macro but not above or below it,
so they reach the rows that start 2 um past its upper and lower edges. A row
that ends beside a macro would then be fed along its rails alone from the
first strap past the halo, up to 5.4 um away. The M1 and M2 rails take
28 ohm/um together, so a strong clock buffer on the first sites of such a
row dropped about 10 mV on that stub alone (release 1.5, 13.3 mV on VDD
and 15.7 mV on VSS at ``clkbuf_leaf_1__016777_`` by OpenROAD's solver).
Every rail end farther than 1 um from a strap of its net therefore gets a
core strap of that net 0.3 um inside the row end, or a strap pitch further
in where another supply strap stands in the way, with the via stacks of the
core straps down to the rails and up to the M6 rows of its net. The
floorplan has 25 such straps: beside the script store, the calendar, the
pattern store and the completion table, and on both sides of the 512-bit
channel. With them the
same buffer reads 4.6 and 5.4 mV, and the worst cell of release 1.5's
layout is the register file ``u_calendar.u_hdr_hi.u_mem`` at 1.77% on VDD
and 1.74% on VSS, by the same solver with the straps added to that layout.

Measured drop
~~~~~~~~~~~~~

Each run below was judged by sign-off's ``power`` and ``ir`` checks on the
routed layout. Run ``grid-0`` is the first grid, and ``grid-3`` is the grid
of ``flow/pdn.tcl``. Sign-off gives the drop as a share of the TT supply
(0.7 V). The block's own share of the limit is 12.6 mV, and ``grid-3`` stays
2.3 mV under it on the worse rail.

.. list-table:: Static drop by run (limit 3% of 0.7 V)
   :header-rows: 1
   :widths: 10 36 27 27

   * - Run
     - Grid
     - VDD
     - VSS
   * - ``grid-0``
     - first grid: one M5 strap across a register file, M6 rows 3 um from
       the M8 rows, an M7 pair every 60 tracks
     - 4.56% (31.9 mV) at ``u_completer.u_deadline.u_mem``
     - 4.44% (31.1 mV) at ``u_calendar.u_next.u_mem``
   * - ``grid-2``
     - M6 under M8, M7 pair every 30 tracks, macro M5 pairs every 1.44 um
       on every macro
     - 1.02% (7.2 mV) at ``u_calendar.u_hdr_hi.u_mem``
     - 1.12% (7.8 mV) at ``clkbuf_3_0__f__016777_``
   * - ``grid-3``
     - as ``grid-2``, memories with pairs every 2.88 um
     - 1.16% (8.1 mV) at ``clkbuf_3_4__f__016777_``
     - 1.47% (10.3 mV) at ``clkbuf_3_3__f__016777_``

A step between them, ``grid-1`` (M6 under M8 with an M7 pair every 60
tracks), read 1.38% and 1.42% from the solver alone on the placed design, with
a third of the drop in the M6 to M8 stacks, and was not routed.

The solver's drop maps show where the drop builds up at the worst register
file of the first grid. In ``grid-3`` the largest part is the run along M8 to
the M9 straps, and the register files lie at 5.1 to 7.2 mV.

.. list-table:: VDD drop at ``u_completer.u_deadline.u_mem`` by layer (mV)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - M8
     - M7
     - M6
     - M5 and pins
   * - ``grid-0``
     - 2.2
     - 18.3
     - 22.6
     - 31.9
   * - ``grid-3``
     - 2.9
     - 3.5
     - 4.8
     - 5.8

The worst cells of ``grid-3`` are clock buffers at the start of the rows east
of the inner pattern store column (x 123.7 um), which are fed from one side
as described above. Their drop depends on where the tree puts its buffers, so
expect it to move by a few millivolts from one build to the next.

Routing and timing stayed where they were.

.. list-table:: Routing and timing, first grid against ``grid-3``
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``grid-0``
     - ``grid-3``
   * - Global route overflow
     - 1 track on one M4 edge
     - none
   * - Router markers
     - 0
     - 0
   * - Signal wire (router)
     - 718,587 um
     - 721,983 um
   * - M5, M6 and M7 capacity at global route (tracks)
     - 1,171,911, 815,522, 549,730
     - 1,137,692, 810,147, 526,054
   * - Setup slack, ``r64`` at SS (flow)
     - +19.9 ps
     - +23.3 ps
   * - Setup and hold slack at sign-off
     - +21.5 and +10.5 ps (run ``signoff-1``)
     - +24.5 and +10.7 ps

On the ``grid-3`` layout the sign-off checks ``grid``, ``macros``,
``routing`` and ``slack`` pass, and the floorplan checks pass after placement
and after routing, with no supply shape on a reserved M7 track. Its DRC run
drew 101 of 504 windows and found four markers of ``V0.M1.AUX.3``, all inside
``OR2x2_ASAP7_75t_R`` and ``OAI21x1_ASAP7_75t_R`` cells. LVS, antennas and
current density were not checked on this layout.


Sizes and margins
-----------------

The window is the size lever. Each entry costs about 1,000 cells, and the
oldest-eligible select grows by one level each time the entry count doubles.

.. list-table:: Window size range
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``WINDOW_ENTRIES``
     - 8
     - 16 (planned)
     - 24
   * - Entries a source may hold
     - 2
     - 6
     - 10
   * - Age-matrix bits
     - 28
     - 120
     - 276
   * - Window cells (estimate)
     - 8,000
     - 16,000
     - 24,000
   * - Block cells (estimate)
     - 42,000
     - 50,000
     - 58,000
   * - Core outline at 52%
     - 152 x 244 um
     - 157 x 251 um
     - 162 x 259 um

At 8 entries a source holds its reserved entry and one more. Dual picks become
rarer there, but the block still picks up to two TLPs a cycle. At 24 the
window costs 8,000 cells more than planned and its select one more level of the
pick loop.

The first synthesis of the full RTL set the size. The block came out larger
than the estimate at every setting, mostly in the calendar, the completer and
the packer, so no setting reaches 50,000 cells. The workload run of the
testbench (two engines of 64-byte posted writes and two of header-only reads)
then decides how small the window can be.

.. list-table:: Window size against cells and workload throughput
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``WINDOW_ENTRIES``
     - Cells after synthesis
     - Flops
     - Header rate
     - Beat rate
   * - 8
     - 62,187
     - 14,782
     - 71%
     - 71%
   * - 10
     - not synthesized
     -
     - 88%
     - 88%
   * - 11 (chosen)
     - 65,045
     - 15,376
     - 100%
     - 100%
   * - 12
     - 66,021
     -
     - 100%
     - 100%
   * - 16
     - 73,075
     - 16,432
     - 100%
     - 100%
   * - 24
     - 83,124
     -
     -
     -

The specification's throughput goals are at least 95% for both rates, so 11 is
the smallest window that meets them, and it is the setting nearest the cell
estimate that does. At 8 and 10 the entries a source may hold are too few to
cover the two-cycle turn of an entry from insertion to pick at two picks a
cycle. The cell counts come from the trial syntheses of the RTL at each setting,
and the rates from the workload run on the RTL at each setting (synthesis runs
``trial_w8``, ``trial_w11``, ``trial_w24`` and the first synthesis at 16; bench
runs ``w8``, ``w10``, ``w11``, ``w12`` and the bench's own run at 16).

The block is therefore about 65,000 cells at 11 entries, against the
requirements' estimate of about 50,000, and the ceiling of 100,000 cells
stays. The first synthesis at 11 entries gave 65,045 cells (run
``synth-w11``). The bench fixes of the window and the beat pipeline raised
that to 65,714 (run ``place-ci``), and placement of the same netlist holds
72,631 cells with its port buffers and repairs. Synthesis that names unpacked
arrays the way the sign-off RTL reader does gave 64,678 cells (run
``synth-arrays``), and 63,960 once the arrays that it could join were declared
as packed vectors (run ``synth-packed``).

The scan chain count is fixed at sixteen by the scan ports. The state listed for
the units comes to about 15,500 flops (window 3,000, calendar 3,600, packer
3,600, engines 2,500, completer 1,400, script load, credits and registers
1,400), and the range is 14,000 to 17,000. With one short chain for the APB
bridge, each of the fifteen core chains holds 930 to 1,130 flops, and a load
takes at most about 11 us at 100 MHz. The chain length is set from the
synthesized flop count. At 0.36 um\ :sup:`2` a scan flop, these flops alone fill
about 5,500 um\ :sup:`2`, so the cell area is likely to come out above the
7,600 um\ :sup:`2` estimate.

The east edge carries 946 ``ll_`` pins over 270 um, a mean pitch of 0.285 um.
The plan let the pins alternate between M4 and M6. They all fit on M4 (48 nm
track pitch), so the east and west pins are on M4 and the south pins on M5.

.. list-table:: East-edge pin pitch
   :header-rows: 1
   :widths: 22 10 22 18 28

   * - Group
     - Pins
     - Span
     - Mean pitch
     - Pitch on one layer
   * - ``ll_tx_``
     - 774
     - 170 um, facing the packer
     - 0.22 um
     - 0.44 um (9 M4 or 7 M6 tracks)
   * - ``ll_cr_``, ``ll_rx_``
     - 170
     - 60 um at the north end
     - 0.35 um
     - 0.71 um
   * - ``ll_rate64``, ``ll_rate_ack``
     - 2
     - south end
     -
     -

The static IR-drop limit is 3% per rail of 0.63 V, or 18.9 mV, shared with the
top because the drops add. The block takes 2% (12.6 mV) and leaves 1% (6.3 mV)
to the top.

.. list-table:: Macro power at 1.0 GHz
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Macros
     - Count
     - Each
     - Total
     - Current
   * - Script store, 256x128
     - 4
     - 4 mW
     - 16 mW
     - 25.4 mA
   * - Pattern store, 256x128
     - 4
     - 4 mW
     - 16 mW
     - 25.4 mA
   * - Calendar, 128x64
     - 4
     - 2 mW
     - 8 mW
     - 12.7 mA
   * - Completion table, 128x64
     - 2
     - 2 mW
     - 4 mW
     - 6.3 mA
   * - All
     - 14
     -
     - 44 mW
     - 69.8 mA

The macros alone draw 70 mA at 0.63 V by these figures. The sign-off power
adds them to what each macro's own Liberty gives for the workload, so the grid
is sized for 98.8 mW in the macros, as `Power grid`_ derives.

The layout's timing repair works to these margins, in ps, over the slack that
the constraints leave after their uncertainty:

.. list-table:: Repair margins
   :header-rows: 1
   :widths: 30 14 56

   * - Repair
     - Margin
     - Reason
   * - Setup, clock tree and global routes
     - 20
     - The r64 setup slack at sign-off must stay at least 20 ps.
   * - Setup, routed wires
     - 15
     - Sign-off read the worst r64 path 4.8 ps better than the flow's last
       report, in two runs.
   * - Hold, clock tree and global routes
     - 10
     - Covers the change of wire delay from estimates to routes.
   * - Hold, routed wires
     - 14
     - Sign-off read the port paths of the core clock at FF 9.6 to 10.5 ps
       worse than the flow, and the other paths within 1.8 ps. The port
       budgets count from a register near the mean clock arrival, which
       the flow chooses for both corners together and sign-off for FF alone.

Every hold repair pads only the ends that miss its margin. An end that
already meets it gets no delay cell. On global routes, after the setup
repair, the setup slack beyond the 20 ps margin is given back for power by
sizing cells down and to slower thresholds, before the hold repair.


Estimates
---------

The macros' Liberty is typical-only, so they carry a 10% timing derate. Every
figure that rests on that model is an estimate: timing into and out of the
macros, the pattern read path, the hold buffer count, the early tap of the
macro clocks and the macro powers in the IR-drop analysis. Cell counts, cell
area, the outline, the flop count and the chain length are estimates until the
first synthesis, and the clock-mux delays above come from the kit's Liberty
without wires.

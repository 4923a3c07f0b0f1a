The fast grade at 909 ps, release 1.6 layout
============================================

Release 1.6 adds a 1.1 GHz grade of the block, ``tx64_clk`` at 909 ps, on a
new layout that is signed off at both grades. The RTL now holds
``STATUS[8]``, which release 1.5 had added on metal alone. This record gives
the failing paths at 909 ps before any change, the fix for each class with
its cause, and the runs that followed.

Before any change
-----------------

Run ``fast-0`` built the folded RTL (commit cfdc2b9) with release 1.5's flow
and settings, still at 1.0 GHz. ``make timing-classes`` then timed its
placed, clock-tree and routed stages at 909 ps, in ``r64`` at SS, as each
stage times itself, and put every failing endpoint in the first class that
its worst path matches. The sign-off command's timing of release 1.5's own
layout at 909 ps gave ``setup_slack_r64_SS_ns`` -0.0629, on the engines'
address adders, the calendar walk and ``sl_valid``, with the APB bridge's
bounded crossings at -0.0510.

.. list-table:: Failing r64 setup endpoints at SS and 909 ps in ``fast-0``
   (count / WNS ps; TNS and the worst path's cells at the routed stage)
   :header-rows: 1
   :widths: 24 11 11 11 10 7 7 10

   * - Class
     - Placed
     - Tree
     - Routed
     - TNS ps
     - Depth
     - Wire
     - SL, L, R
   * - in ``ll_tx_``
     - 4 / -6.1
     - 4 / -6.5
     - 4 / -26.1
     - -37.5
     - 9
     - 8%
     - 6, 2, 1
   * - in ``ll_rx_``
     - 1 / -27.1
     - 6 / -56.7
     - 8 / -45.3
     - -193.9
     - 9
     - 4%
     - 1, 6, 2
   * - in ``sl_``
     - 0
     - 189 / -61.7
     - 45 / -30.6
     - -500.7
     - 6
     - 7%
     - 3, 1, 2
   * - out ``ll_tx_``
     - 0
     - 0
     - 6 / -68.5
     - -105.8
     - 4
     - 4%
     - 0, 0, 4
   * - out ``ll_cr_``, ``ll_rx_``, ``sl_``
     - 2 / -21.0
     - 0
     - 3 / -40.4
     - -96.9
     - 11
     - 6%
     - 4, 7, 0
   * - memory inputs
     - 19 / -50.9
     - 7 / -18.6
     - 44 / -61.9
     - -1026.8
     - 18
     - 4%
     - 2, 14, 2
   * - memory outputs
     - 0
     - 33 / -35.5
     - 0
     - 0
     - 
     - 
     - 
   * - pick loop
     - 3 / -39.7
     - 36 / -51.7
     - 108 / -71.5
     - -2139.1
     - 23
     - 1%
     - 2, 16, 5
   * - inside the engines (worst of four)
     - 25 / -29.5
     - 80 / -48.7
     - 90 / -43.7
     - -1383.1
     - 23
     - 1%
     - 11, 12, 0
   * - inside ``u_calendar``
     - 75 / -49.8
     - 31 / -43.2
     - 116 / -62.3
     - -3480.5
     - 25
     - 1%
     - 12, 10, 3
   * - inside ``u_completer``
     - 111 / -40.7
     - 7 / -40.2
     - 100 / -64.0
     - -2554.3
     - 16
     - 0%
     - 0, 2, 14
   * - inside ``u_credits``
     - 10 / -48.6
     - 4 / -35.7
     - 5 / -66.8
     - -162.7
     - 22
     - 1%
     - 0, 11, 11
   * - inside ``u_window``
     - 31 / -63.9
     - 13 / -44.8
     - 33 / -59.9
     - -1378.5
     - 23
     - 1%
     - 17, 6, 0
   * - inside ``u_apb_regs``
     - 1 / -16.0
     - 1 / -20.8
     - 8 / -53.1
     - -190.7
     - 30
     - 0%
     - 1, 25, 4
   * - between units
     - 40 / -46.5
     - 71 / -94.2
     - 31 / -66.1
     - -736.1
     - 18
     - 1%
     - 1, 11, 6
   * - all 33,065 endpoints
     - 322
     - 483
     - 601
     - -13986.7
     - 
     - 
     - 

Depth counts the cells of the worst path with the launching register. Wire
is the wire delay over the data path from the launching clock pin. The
``ll_cr_`` inputs, ``ll_rate``, APB, scan, the clock-gate enables,
``u_packer`` and ``u_script_load`` met at every stage. The classes with no
failing endpoint are in the full tables of ``make timing-classes``.

The miss is broad and shallow: about 60 to 70 ps in every deep class, with
the worst paths 16 to 30 cells long and almost no wire in them. The flow had
closed 1.0 GHz with its setup margin and then given the rest back to power
(``repair_timing -recover_power`` after global routing took SLVT from 7.9%
of cells at the tree stage to 2.8%). Two classes had a cause of their own:

- ``ll_rx_valid`` arrives 500 ps into the cycle and fed ``rx_ready_q`` and
  ``free_count`` through the accept term, an 8-bit decrement, the add of a
  released entry and a compare, twelve cells after the port.
- The worst output path to ``ll_tx_hdr1[97]`` ran through two ``HB1xp67``
  cells, one of them the port buffer: power recovery had taken delay cells
  for the port paths that had slack at 1.0 GHz.

The worst path between units at the tree stage, ``u_calendar.free_map[92]``
to ``u_apb_regs.u_core.cfg_cr_data_inf[6]``, runs through the calendar's
empty flag into the lock of a register that this address never writes, so
it cannot switch. It closed with the rest and needed no exception.

Synthesis at 909 ps
-------------------

Synthesis at 909 ps first reported the clock missed by 902 ps and built the
netlist for what it took to be in reach. It timed both PLL clocks through
the clock mux into the core, which the r64 constraints hold off at the
branch enable synchronizer, and 909 ps against 2 ns puts edges of the two
clocks within a few ps. With ``tx32_clk`` held by case analysis in
synthesis alone, the estimate is a miss of 134 ps on the engines' address
path, and the layout repair closes it. Sign-off never sees ``tx32_clk`` in
the core in ``r64``: its timing of release 1.5 at 909 ps had no such path.

Fixes
-----

- The flow builds the layout for the fast grade: ``flow/config.mk`` sets
  ``TXS_TX64_PERIOD`` to 909, so synthesis and every repair aim at 909 ps
  with the same margins (20 ps setup on placement and global routes, 15 ps
  routed). The 1.0 GHz grade reads the same layout with 91 ps more. No
  threshold was swapped in a blanket: repair chose SLVT where a path needed
  it, 8.0% of the cells in ``fast-2``.
- ``rtl/completer.sv`` forms the free count and the ready bit for both
  outcomes of accept, which then selects one, so ``ll_rx_valid`` is two cells
  from the registers. The registers, their function and the latency are
  unchanged, and the bench and equivalence with the RTL pass. The clock-tree
  stage of ``fast-1`` missed it by 37.3 ps after repair, the only class that
  the repair could not close.
- The restitch of the chains along the tree follows inverter pairs from
  ``scan_in``. Repair at 909 ps rebuffered one scan input with two
  inverters, and ``fast-1`` stopped with ``scan_in[0] reaches no SI pin``.
- Hold repair at the branches of setup-critical ends sizes the delay cell
  that an earlier round put on a path up one step (HB1 to HB4) before it adds
  another. The script-load data ports need about 50 ps at FF, and got four
  HB1 cells each in ``fast-1``.
- The routed hold margin is 10 ps in place of 14: ``make hold-correlation``
  on release 1.5's layout read the flow at most 9.0 ps better than sign-off
  over the 33 ends of sign-off's FF hold reports, now that each stage reads
  the port budgets on its own wires.
- The rows that end beside a macro get a strap on their first sites, and the
  control registers in the 512-bit channel get spare groups of their own
  (carried findings, below).

Runs
----

.. list-table:: Flow runs at 909 ps, r64 at SS by the flow's own timer
   :header-rows: 1
   :widths: 12 30 10 10 10 10 18

   * - Run
     - Change
     - Placed
     - Tree
     - Routed
     - After ECO
     - Hold buffers (tree, global, routed)
   * - ``fast-0``
     - release 1.5's flow at 1.0 GHz, timed at 909 ps
     - -63.9
     - -94.2
     - -71.5
     - 
     - 829, 43, not run
   * - ``fast-1``
     - flow at 909 ps, synthesis case analysis
     - +5.1
     - -37.3
     - stopped
     - 
     - 1,636 at the tree
   * - ``fast-2``
     - completer, restitch, branch sizing, routed margin 10 ps
     - +22.3
     - +8.9
     - +16.9
     - +16.8
     - 1,005, 18, 183 (1,206)
   * - ``closure-8``
     - ``fast-2`` with the row-end straps and channel spares, clean clone
     - +21.8
     - +1.3
     - +8.5
     - +16.7
     - 971, 27, 599 (1,597)

``fast-1``'s routing stopped when another run on the machine took the
memory, and was left there, since ``fast-2`` carried its fixes. ``fast-0``
was timed at 909 ps up to routing and not taken further. In
``fast-2`` every class met at 909 ps at every stage; the tightest at the
final stage were the ``sl_`` inputs (+15.8 ps), ``u_apb_regs`` (+19.8) and
the ``ll_rx_`` inputs (+25.9). The sign-off command's timing, clock and
electrical checks of ``fast-2`` passed at both grades (``slack`` 66 of 66 at
each).

Threshold share by unit
-----------------------

Repair picked the threshold path by path. ``make timing-classes`` gives
each unit its named cells and every unnamed cell whose loads all lie in it:

.. list-table:: SLVT share of cells by unit
   :header-rows: 1
   :widths: 44 28 28

   * - Unit
     - ``fast-0`` routed (1.0 GHz flow)
     - ``closure-8`` final (909 ps flow)
   * - engines (each)
     - 1.4 to 2.0%
     - 3.4 to 4.2%
   * - ``u_calendar``
     - 2.9%
     - 9.2%
   * - ``u_completer``
     - 1.2%
     - 2.9%
   * - ``u_credits``
     - 1.7%
     - 5.8%
   * - ``u_window``
     - 3.6%
     - 6.0%
   * - ``u_packer``
     - 0.6%
     - 3.3%
   * - ``u_script_load``
     - 0.4%
     - 1.7%
   * - ``u_apb_regs``
     - 1.9%
     - 6.6%
   * - clock mux, rate control, resets
     - 8.8%
     - 9.9%
   * - cells of no unit (tree, repair, spares)
     - 11.8%
     - 15.3%
   * - all
     - 2.8% of 74,048
     - 6.2% of 76,021

``make check-slvt`` counts 6.1% of 76,788 cells on ``closure-8`` (taps and
fill aside), against the specification's 32%.

Hold buffers in ``closure-8``
-----------------------------

``closure-8`` is ``fast-2``'s flow with the grid straps and the channel
spares, from a clean clone, and its routed repair added 599 hold buffers
where ``fast-2``'s added 183. After detailed routing the flow read hold at
FF at -30.0 ps on 270 ends, against -11.2 ps on 14 in ``fast-2``. The cause
is a net near the top of the clock tree. In ``closure-8`` the tree builder
drove seven sinks from one ``BUFx16f`` on ``clknet_1_0__f__016778_``, a
trunk net on M6 and M7 at double width and spacing, over 285.8 um of
half-perimeter, which routed to 379.5 um. The placement
estimate on which the tree was balanced read 21 ps at FF from that buffer
to ``clkbuf_leaf_3__016778_``, and the routed net reads 61 ps. Every register
below that branch, the pick loop's ``cons_rcost`` among them, captures about
45 ps late at FF, and the routed repair padded the short paths into them::

    u_window.cons_rcost[1]/CLK   placement estimate 210.0 ps   routed 257.2 ps  (FF)
    clknet_1_0__f__016778_ wire  placement estimate  20.6 ps   routed  61.3 ps

In ``fast-2`` the tree took another shape: its widest net near the top had
six sinks over 210.3 um, routed to 259.1 um.

The placement moved with the new straps and spare groups, and the tree
builder took a different shape on it. The count therefore misses the
target of 1,300 in ``closure-8`` (by script-load data 192, APB core
registers 118, pick-loop registers 87 at the routed stage), while
``fast-2`` met it with 1,206 on the same flow without those changes. The
fix is in the tree, not in the hold repair.

The same tree also took the latest register at SS to 356.6 ps from the clock
port (``make check-clock-tree``), against the limit of 350 ps, and the skew
to 62.6 ps. Release 1.5's tree read 333.7 and 44.4 ps.

Bounded tree wires
------------------

Run ``fast-3`` built the tree again on ``closure-8``'s placement with
``clock_tree_synthesis -distance_between_buffers 100``, so that no tree wire
runs longer than 100 um between two cells, and routed it. The tree is one
level deeper on the long branches and follows its estimate after routing:

.. list-table:: Clock tree and hold buffers after routing (``make check-clock-tree``, ``make hold-buffers``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``fast-2``
     - ``closure-8``
     - ``fast-3``
   * - insertion at SS, r64 (limit 350 ps)
     - not measured
     - 356.6 ps (miss)
     - 328.6 ps
   * - skew at SS, r64 (limit 80 ps)
     - not measured
     - 62.6 ps
     - 33.1 ps
   * - insertion and skew at FF, r64
     - not measured
     - 252.7, 58.8 ps
     - 222.7, 29.6 ps
   * - hold buffers (tree, global routes, routed)
     - 1,005, 18, 183
     - 971, 27, 599
     - 1,110, 26, 199
   * - named hold buffers in the final database
     - 1,206 by the census
     - 1,621 (114 on scan shift)
     - 1,344 (51 on scan shift)

``fast-3`` still misses the hold-buffer target by 44. Of its buffers, 867
sit on port paths, 754 between registers and 162 at memory inputs (a buffer
on several classes counts in each). The script-load data ports need about
50 ps at FF, because their registers sat 51 ps at FF after the register
that the port budgets count from (``fast-1``, tree stage), and their enable from
``sl_valid`` keeps the delay off the end. Each takes a branch delay cell on
top of its port buffer. Making the port buffer itself the delay cell
would save one cell on each of the 256 bits.

Port buffers as hold delay
--------------------------

Run ``fast-4`` is ``fast-3`` with the branch hold repair taking an input
port's own buffer as the delay cell: a plain buffer becomes ``HB2`` and then
the next size up, where the setup slack through it covers the need, before
a branch cell is added. On the same netlist the stages added 863, 30 and 141
hold buffers, and ``make hold-buffers`` counts 1,033 in the final database
(52 on scan shift; 569 on port paths, 687 between registers, 156 at memory
inputs), under the target of 1,300. ``make check-clock-tree`` passes 8 of 8
(r64 at SS 327.5 ps and 35.8 ps of skew, at FF 221.5 and 30.1 ps), and the
flow reads r64 setup at SS +15.8 ps and hold at FF +10.1 ps at 909 ps after
its ECO stage. ``fast-3`` and ``fast-4`` have had no sign-off run; both
changes are in the flow for the next build.

Release build: run ``closure-9``
--------------------------------

Run ``closure-9`` is ``make signoff THREADS=8`` on a clean clone of commit
095aa94 (flow of be8f73d, so ``fast-4``'s tree and hold changes) with an
empty build. ``make`` was called twice in the clone. The first call built
every stage from the empty build and ran the project's checks, but passed
``--release --record`` to the sign-off command, which refuses that pair
(``write it in a run of your own``), so neither configuration ran. The
second call, with ``--record``, found every stage up to date by content and
ran both configurations and the project's checks again. The stages of
``closure-9`` equal ``fast-4``'s: the same 1,033 hold buffers and the same
clock-tree figures.

- 1.0 GHz (``signoff/txsched.toml``): ``SIGNOFF PASS txsched: 28 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults, record``, goals
  6 of 6. The timing audit, which timed out in ``closure-8`` with other
  runs on the machine, finished with ``patience = 3`` (the whole run took 62
  minutes).
- Fast grade (``signoff/txsched_fast.toml``): ``SIGNOFF FAIL txsched_fast:
  26 passed; failed: power, ir``. Slack passed 66 of 66 and the goals 5 of
  5. The power check refused the workload, which ran ``tx64_clk`` at 1 ns
  while ``r64`` signs it off at 0.909 ns, and the drop check follows the
  power. The configuration now gives the workload ``+period_ns=0.909``
  (commit 3995e59), and it was run again by hand on the same build (run
  ``fast-5``, below).
- Project checks: every one passes but the rate-switch phases at both
  grades: clock tree 8 of 8, SLVT share, floorplan, M7 and scan chains 28 of
  28, spare cells 12 of 12, scan flush 17 of 17, four-state reset 29 of 29
  on RTL and netlist, APB handshake assertions, hold buffers 2 of 2, static
  drop at 909 ps 2 of 2, hand-off views 37 of 37.

.. list-table:: Release 1.5 against the release 1.6 build
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (``closure-7``, ECO layout)
     - ``closure-9``
   * - r64 setup at SS, 1.0 GHz (sign-off)
     - +28.1 ps
     - +107.4 ps (r32 +526.9, shift +156.2)
   * - r64 setup at SS, 909 ps
     - -62.9 ps (sign-off of release 1.5's layout)
     - slack 66 of 66 by sign-off (``fast-5``); +16.4 ps at the ``sl_``
       inputs by ``make timing-classes``
   * - hold, FF and SS (sign-off)
     - +7.1 and +29.0 ps
     - +5.1 and +28.5 ps
   * - cells after synthesis, placed
     - 64,178, 75,180
     - 63,796, 76,197
   * - standard-cell area
     - 11,537.9 um2
     - 11,653.2 um2 (spares 220.5, 1.93%)
   * - SLVT share of cells (``make check-slvt``)
     - 4.4%
     - 7.3% of 76,197
   * - workload power at 1.0 GHz
     - 124.95 mW
     - 125.25 mW (macros 98.85, leakage 1.92)
   * - static drop at 1.0 GHz (sign-off)
     - 1.93% VDD, 2.29% VSS at a clock leaf buffer on a row end
     - 1.02% (7.17 mV) VDD, 1.01% (7.04 mV) VSS at
       ``u_calendar.u_hdr_hi.u_mem``
   * - static drop at 1.1 GHz (``make ir-fast``)
     - not measured
     - 1.94% VDD, 1.91% VSS at the same register file
   * - clock tree r64, SS: insertion, skew
     - 333.7, 44.4 ps
     - 327.5, 35.8 ps (FF 221.5, 30.1; r32 327.4, 35.8 and 220.7, 30.0)
   * - hold buffers (``make hold-buffers``)
     - 1,304 (127 on scan shift)
     - 1,033 (52 on scan shift; 569 on port paths, 687 between registers,
       156 at memory inputs)
   * - spare reach
     - 124 groups; 222 control registers beyond 20 um
     - 125 groups, all free; control registers 18.79 um at most, registers
       31.00 um
   * - LEF abstract
     - VDD and VSS first, else release 1.4's
     - byte for byte release 1.4's and ``closure-8``'s; the same lines as
       release 1.5's in release 1.4's order
   * - rate switch, 1.0 GHz: SS low, FF high
     - 499.074, 499.668 ps
     - 499.310, 499.632 ps (misses)
   * - rate switch, 1.1 GHz: SS low, FF high
     - 453.574, 454.168 ps
     - 453.810, 454.132 ps (misses)

The final stage of ``closure-9`` timed at 909 ps by ``make timing-classes
STAGE=final`` has no failing endpoint in any class. The tightest classes
are the ``sl_`` inputs (+16.4 ps), the memory inputs (+22.1), the
completer (+22.2), the pick loop (+26.1), the calendar (+27.7), between
units (+30.2) and the credits (+30.3); every other class has more than 34
ps. With no failing endpoint the command prints no worst path.

.. list-table:: SLVT share by unit in ``closure-9`` (with cones, ``make timing-classes``)
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - SLVT
   * - engines (each)
     - 3.3 to 4.2%
   * - ``u_calendar``
     - 12.9%
   * - ``u_window``
     - 8.1%
   * - ``u_apb_regs``
     - 7.6%
   * - ``u_credits``
     - 5.6%
   * - ``u_packer``
     - 3.3%
   * - ``u_completer``
     - 2.9%
   * - ``u_script_load``
     - 1.7%
   * - clock mux, rate control, resets
     - 8.6%
   * - cells of no unit (tree, repair, spares)
     - 15.3%
   * - all
     - 7.4% of 75,430

The rate-switch phases moved by about 0.2 ps from ``closure-8``. The clock
mux's cells are those of every release, but the tree change moved its
wires: ``make rate-switch-stages`` reads the port wire at SS as 6.27 ps
rising and 5.56 falling (``closure-8``: 9.47 and 8.40) and the wire to the
branch gate at 0.32 ps (0.98). The shorter port wire distorts the duty
cycle less, and the port buffer then leaves more of its own (+0.98 ps fall
minus rise at SS). No fourth attempt at the phases was made.

The fast grade on ``closure-9``: run ``fast-5``
-----------------------------------------------

Run ``fast-5`` is ``signoff run signoff/txsched_fast.toml -j 8 --record``
by hand on ``closure-9``'s build, with the workload at 909 ps (commit
3995e59). It ended ``SIGNOFF PASS txsched_fast: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, goals 5 of 5, in 55
minutes.

.. list-table:: Sign-off figures of ``closure-9``'s layout at both grades
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz (``closure-9``)
     - 909 ps (``fast-5``)
   * - setup at SS: r64, r32, shift
     - +107.4, +526.9, +156.2 ps
     - +16.4, +526.9, +65.2 ps
   * - r64 setup at TT and FF
     - +196.2, +241.5 ps
     - +105.2, +150.5 ps
   * - hold at FF and SS, every mode
     - +5.1, +28.5 ps
     - +5.1, +28.5 ps
   * - workload power (TT)
     - 125.25 mW (macros 98.85)
     - 132.75 mW (macros 104.00)
   * - static drop, VDD and VSS
     - 1.02%, 1.01%
     - 1.10%, 1.08%

The command takes the memories' power from the specification's 1.0 GHz
figures at both grades, so its drop at 909 ps does not scale them. With
them scaled to 4.4 and 2.2 mW, ``make ir-fast`` reads 1.94% on VDD and
1.91% on VSS on ``closure-9``, at ``u_calendar.u_hdr_hi.u_mem``.

``fast-5`` followed a ``make signoff`` in which the fast configuration
still ran the workload at 1 ns, so the two verdicts come from one layout
but not from one call of ``make signoff``. The next clean build runs both
with the configurations as committed.

Run ``release-7`` was ``signoff run signoff/txsched.toml -j 8 --release``
on ``closure-9``'s build, while ``fast-5`` was still running. It ended
``SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, goals 6 of 6 and record 18 of 18 against the
figures that ``closure-9`` recorded. The fast grade's release run has not
been made.

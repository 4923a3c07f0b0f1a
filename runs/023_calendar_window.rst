Calendar restart, drain and order, window starvation, on a new layout
=====================================================================

Four defects of the release 1.6 RTL were reported at the ports after run
``closure-11``: three in the calendar and one in the candidate window. They
were mended in one RTL change on a new layout, which also had to bring the
named hold buffers back under 1,300. This record gives each cause and fix,
the bench phases that show them, and the runs that followed.

Calendar restart at k = 0
-------------------------

A walk behind ``now`` restarted at the slot of the current cycle once no
list was left in the slots that it had still to pass. At k = 0 the slot of
``now`` has moved on one cycle later, so the walk was one slot behind again,
found its one passed slot empty and restarted in every cycle. It never got
ahead into its lookahead and read every node after its due cycle. A change
of ``CAL_CFG`` to 0 started this, and so did the end of a backlog at k = 0.
The walk now restarts only when it is two slots or more behind; one slot
behind, it moves on by itself two slots a cycle.

With the loop gone, phase 2 of the ``calendar`` run (four engines inserting
one timed TLP a cycle, delay 9, k = 0) ran in lookahead mode for the first
time since release 1.6's bench check of due plus 5 was added, and missed it
by up to 27 cycles (102 errors). Each node waited the walk's full eight-cycle
lead in the eight-entry buffer, so the buffer filled past the two entries it
keeps for the insertions in flight and the calendar took fewer than one a
cycle. The phase had passed only because the walk was stuck behind. The lead
is now four cycles; leads of 4, 5 and 6 were each run on the ``calendar``
run and pass with 3 cycles of slack (the old RTL had 0).

Calendar drain after a backlog
------------------------------

After a stall the walk took its carried list one node a cycle without moving
its slot, so it fell behind ``now`` by one slot per node and then crossed the
empty slots two a cycle, while nodes appended before the stall waited in
lists ahead of it and the engines waited behind a node held for being a
round away. ``ll_tx`` idled 61 cycles with past-due TLPs in the calendar.

The first fix kept the slot walk and let a walk two slots or more behind go
straight to the next list among the passed slots, from the first two lists
after it found a cycle ahead by a priority tree over the occupancy flags
(commit 21a96be). It passed every bench phase, but synthesis grew by
162 um2 (22,373.7 to 22,535.9 um2 for the calendar change alone, 22,646.7
with the window's) and the placed cells after the clock tree by 258 um2
(12,007.5 against 11,749.5), beyond the goals of 12,100 um2 of cells and
11,800 um2 of function. The two trees and a third 128-way head multiplexer
made most of it. It was replaced (commit 72f1033).

The walk now keeps pace with ``now`` instead. While the next slot is
already due and the walk takes a node, the rest of its list goes into the
next slot in front of that slot's own nodes, as the whole list already did
while the buffer was full. A carry that joins two lists writes a link as an
append does, so the link forwarding to the walk covers both. The calendar
takes no TLP while the walk carries a list behind ``now``, because an
append takes the one link of its cycle. Holding the node in insertion
stage 2 for that was tried first: it stranded a node through a 1,939-cycle
stall, which then went straight into the buffer with the floored wait in
front of carried nodes due earlier, whose waits come from the walk's slot
(duplicate and out-of-order headers in the ``calendar_backlog`` phase).

Calendar order after a hold
---------------------------

A node due a round or more after the walk's slot waits in insertion stage 2,
and the old RTL could take one more node into stage 1 in the cycle after it.
While both waited, a restart of the walk at ``now`` passed their due times,
and both then entered the buffer directly with the same wait floored at -32,
in the order taken. The calendar now takes no TLP behind one that will wait
(a flag made at the take from the walk's lag and the delay), and the
exception to due order is gone from the interface specification.

Window starvation
-----------------

An entry was eligible by its own credit and replay fit alone, and slot 0
takes the oldest eligible entry, so younger one-DW writes of another source
spent every returned data credit, and a 128-DW write of the same VC and
class waited without bound; the same held for the shared replay space. A
registered hold bit per entry now keeps an entry out of the pick while an
older valid entry lacks replay space, or lacks credits of the same VC and
class when the entry carries payload. It is made from the same counts as the
fit bits, so the pick gains no depth and the credit latencies stay. The
oldest entry is never held.

Bench phases
------------

Hold buffers
------------

Run ``closure-11`` had 1,440 named hold buffers against at most 1,300
(``closure-9``: 1,033). The census reports of the earlier builds trace the
rise to the two completer register files ``u_completer.u_fields`` and
``u_completer.u_deadline``. ``flow/cts.tcl`` gives each memory a clock driver
beside the nearest stage-2 tree net, which stands near the core centre, and
that driver runs one unrepeated wire to the memory. At the north edge the two
memories got 203 and 170 um of it, with 25 fF a clock pin at the far end, a
340 to 400 ps clock edge at SS, and clocks 59.7 and 35.8 ps after the register
mean. Hold repair then padded every input of both memories (334 buffers at the
clock-tree stage and 184 at the ECO stage in ``closure-11``, against 130 and
28 in ``flow-10``), and the slow edge is also why sign-off read their hold 14
to 23 ps worse than the flow in ``closure-10``, which the ECO stage's 33 ps of
late-memory margin covers. Port, register and scan-shift buffers stayed close
to ``closure-9``'s.

The new RTL moved the layout: on this run the memory inputs take 360 buffers
(545 in ``closure-11``) and the count is 1,238, under the target with the
flow unchanged. Four memory clock pins are still after the register mean, and
the ECO stage gives them the margin.

A repair at the cause was tried on ``closure-11``'s placement (run
``hold-t2``): a repeater beside each memory's clock pin when the memory is
more than 20 um from its driver, and further repeaters at most the tree's
buffer distance apart, 22 SLVT buffers in all. It gave 884 hold buffers (30 on
memory inputs), clock edges of 23 to 56 ps at the memories, no late memory at
the ECO stage, sign-off setup at 1.0 GHz of +112.7 ps and hold of +7.1 ps at
FF (slack check alone), and a flow to sign-off hold gap at the completer
inputs of 3.4 to 4.4 ps. It was not taken into this layout: it came when the
release build had started, and only its slack was signed off.

Every phase is new and at the end of an existing run, since the bench holds
its maximum of 12 runs. The first four were run on the RTL before the mend
(commit 71b250d, in a scratch copy) and on the mended RTL.

.. list-table:: New bench phases
   :header-rows: 1
   :widths: 24 38 38

   * - Phase (run)
     - RTL of 71b250d
     - Mended RTL
   * - ``calendar_restart`` (calendar): timed TLP of delay 47 after
       ``CAL_CFG`` 7 then 0
     - due plus 7 or later (fails); due plus 4 at k = 0 from reset
     - due plus 4 in both trials
   * - ``calendar_drain`` (calendar): 300 TLPs of delay 13 behind 1,036 and
       1,939 cycles without VC 3 posted header credit
     - 61 idle ``ll_tx`` cycles with a due TLP and its credit, longest run
       30; timed TLP after the drain at due plus 7 or later (fails)
     - 0 idle cycles; timed TLP after the drain at due plus 4
   * - ``calendar_hold_order`` (calendar): delay-127 and delay-1 TLPs of two
       engines behind a 126-TLP backlog drained one credit every 3 cycles,
       three rounds
     - round at offset 2: delay 1 due first by 92 cycles or more, on
       ``ll_tx`` 3 cycles after the delay-127 TLP (fails)
     - delay 1 due first by 43 to 45 cycles or more and first on ``ll_tx``
       in each round
   * - ``window_starvation`` (credits): 128-DW write behind one-DW writes
       that spend every return, for VC 0 posted data credits and for 34 units
       of replay space
     - still waiting after 4,000 cycles in both cases (fails)
     - on ``ll_tx`` 9 and 52 cycles after its engine starts (limit 260)
   * - ``calendar_direct_order`` (ordering): a direct insertion due two
       cycles before a TLP held in lookahead entry 3
     - not run (the phase was written for a mutant of the mended RTL)
     - passes; fails on the mutant with entry 3's wait sign stuck at 1
   * - ``calendar_slot_drain`` (ordering): eight TLPs due per slot at k = 3
       from two engines
     - not run (as above)
     - 0 idle cycles, 5 cycles of slack; fails on the mutant that holds the
       walk whenever the last insertion's slot is the next slot

The last two phases came from the mutant check on the mended RTL, which left
four survivors at first (run on 91274a6): 46 caught, 1 equivalent. With them
48 are caught; bit 5 of a data count in ``u_credits`` stuck at 0 survives as
before (only bits 15 to 7 decide its compare against 128, so it changes no
output), and ``before_now[123]`` stuck at 1 in the walk's restart check
survives. It matters only when slot 123 holds a list while the walk restarts
more than about five slots behind. Restarts at lags of 15 to 31 occur in the
calendar run, but at each of them every list was empty, because the calendar
takes no TLP while its walk carries a list behind ``now``, and 96 further
trials with long delays parked before short backlogs gave no such restart.
No test catches it.

Layout runs
-----------

.. list-table:: Runs of this repair (909 ps flow; sign-off figures at 1.0 GHz unless named)
   :header-rows: 1
   :widths: 14 20 66

   * - Run
     - Commit
     - Result
   * - ``place-11``
     - 315d10f (first calendar fix)
     - synthesis 22,646.7 um2 (``closure-11``: 22,373.7); placed cells after
       the clock tree 12,007.5 um2 against 11,749.5; setup after global
       route +23.6 ps. Stopped at the ECO stage for area; the seek was
       replaced.
   * - ``flow-11``
     - 91274a6
     - ``make final``: synthesis 22,301.4 um2, 65,991 cells by the synthesis report; setup +15.9 ps;
       1,238 hold buffers (360 on memory inputs); function 11,617.6 um2,
       cells 11,850.4 um2; clock tree 8 of 8
   * - ``closure-12``
     - 8973de2 (clean clone)
     - ``make signoff``: same DEF as ``flow-11``. Stopped after 18 checks at
       1.0 GHz: ``FAIL electrical 18 of 19 items passed``, ``fail
       port_buffers: 1 ports meet logic with no buffer or pad between:
       sl_valid`` (setup repair at placement merged its input buffer into an
       AND2 gate, ``remap13796``); slack 66 of 66 and the other 16 passed.
       The input port nets are now held untouched through placement
       (1dffc17).
   * - ``hold-t2``
     - ``closure-11``'s placement, memory clock repeaters in the clock-tree
       stage
     - 884 hold buffers, slack check at 1.0 GHz 66 of 66 (setup +112.7 ps,
       hold +7.1 ps at FF); not taken in (see Hold buffers)
   * - ``closure-13``
     - 1dffc17 (clean clone)
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: ``SIGNOFF PASS
       txsched: 28 passed`` (goals 6 of 6); ``SIGNOFF PASS txsched_fast: 28 passed`` (goals 5 of 5, r64 setup at SS +18.2 ps at 909 ps); 1,144 hold
       buffers; rate switch misses at both grades (listed)

Sign-off of ``closure-13``
--------------------------

Lines from the sign-off command at 1.0 GHz::

  PASS  electrical   19 of 19 items passed, 942 s
  PASS  slack        66 of 66 items passed, 946 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At the fast grade::

  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS txsched_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after, sign-off at 1.0 GHz and project checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``closure-11``
     - ``closure-13``
   * - Setup r64 / r32 / shift at SS
     - +106.3 / +525.7 / +161.8 ps
     - +109.2 / +528.2 / +122.3 ps
   * - Setup r64 at 909 ps
     - +15.3 ps
     - +18.2 ps
   * - Hold at FF / SS
     - +5.7 / +25.4 ps
     - +6.4 / +25.0 ps
   * - Cells after synthesis (sign-off count) / final
     - 66,010 / 78,441
     - 65,977 / 78,168
   * - Standard-cell area / function area
     - 11,924.6 / 11,714.7 um2
     - 11,847.9 / 11,615.0 um2
   * - Power at 1.0 GHz / 1.1 GHz
     - 125.04 / 132.51 mW
     - 125.30 / 132.80 mW
   * - Static drop at 1.0 GHz, VDD / VSS
     - 1.06 / 1.02%
     - 1.10 / 1.01%
   * - Hold buffers (scan shift)
     - 1,440 (95)
     - 1,144 (63)
   * - Clock insertion r64 at SS / skew
     - 334.5 / 37.3 ps
     - 343.2 / 28.4 ps
   * - Spare groups, farthest control / any register
     - 119, 18.63 / 30.94 um
     - 132, 18.85 / 31.16 um
   * - Rate switch 1.0 GHz SS low / FF high
     - 499.579 / 499.681 ps
     - 499.461 / 499.608 ps
   * - Rate switch 1.1 GHz SS low / FF high
     - 454.079 / 454.181 ps
     - 453.961 / 454.108 ps

Not checked or still open: the release runs (``signoff run --release``) at
both grades were not made on this build; the repeater chain of run
``hold-t2`` is not in the flow; the mutant ``before_now[123]`` stuck at 1
survives without a test; the rate-switch phases miss by under 1 ps as on
every earlier layout.

Hold buffer recovery for release 1.3
====================================

Release 1.2 carried 6,343 hold buffers (run ``hold-census``,
``runs/016_hold_buffers.rst``), 4,486 of them on scan-shift paths, and the
worst r64 setup path ran through 141 ps of hold buffers placed after the
gate where ``sl_valid`` enables the script-load data registers. Release 1.3
implements the function of 1.2 again from its RTL, with ``STAT_CLEAR``
written into the core register file, and removes those buffers at their
causes. The runs below measured the causes on the 1.2 flow, tried the fixes
at the clock-tree stage and global route, and then took them to sign-off.

Measurements on the 1.2 flow
----------------------------

Run ``hold-base`` built the folded RTL with the flow of release 1.2 (commit
66c73c0, 8 threads), which adds a census to each hold repair: the worst hold
slack of every endpoint before the repair, and each new ``holdN`` buffer
sorted by whether the ends that it feeds missed the margin then. Run
``hold-nohold`` took the same placement through the clock tree and routing
with hold repair left out (``TXS_HOLD_REPAIR=0``, 4 threads).

.. list-table:: Buffers added by each hold repair of run ``hold-base``
   :header-rows: 1

   * - Repair
     - Margin ps
     - Ends under the margin before
     - Buffers added
     - On ends that missed (scan)
     - On ends that met it (scan)
   * - clock tree, placement estimates
     - 10
     - 1,726
     - 1,795
     - 1,719 (1,029)
     - 76 (39)
   * - global routes
     - 10
     - 90
     - 1,905
     - 105 (98)
     - 1,800 (1,356)
   * - routed wires
     - 8
     - 50
     - 2,082
     - 91 (1)
     - 1,991 (1,649)

The two repairs after the clock tree gave 3,791 of their 3,987 buffers to
ends that already met the margin, 3,005 of them on scan hops, because the
hold repair keeps slack in hand there unless it is told to pad only the ends
that miss. ``make hold-buffers`` on the final layout counted 5,806
``holdN`` buffers (scan shift 4,192, port 1,275, register to register
1,155, memory inputs 140) in 77,856 cells.

``make scan-hops`` measured the hold slack of every hop from a scan flop to
the next flop's SI at FF, before any hold repair, split by whether both flops
hang on the same clock-tree leaf buffer. The figures are the same in all
three modes.

.. list-table:: Scan hops of the placement-stage chains without hold repair (ps)
   :header-rows: 1

   * - Layout and hops
     - Count
     - < 0
     - 0 to 10
     - 10 to 20
     - Worst
     - Median
   * - clock tree (``hold-base``), one leaf
     - 8,538
     - 0
     - 6
     - 114
     - 6.6
     - 29.0
   * - clock tree (``hold-base``), across leaves
     - 6,814
     - 198
     - 812
     - 2,974
     - -16.1
     - 18.3
   * - routed (``hold-nohold``), one leaf
     - 8,538
     - 0
     - 4
     - 117
     - 7.1
     - 29.1
   * - routed (``hold-nohold``), across leaves
     - 6,814
     - 187
     - 762
     - 2,981
     - -15.5
     - 18.3

The chains of the placement stage run through vertical stripes by location,
so 44% of their hops cross from one leaf to another. Those hops hold every
hop that misses hold and 99% of those under the margin. A hop on one leaf
shares its clock up to the leaf buffer's output and never missed.

Fixes
-----

Each fix follows from one of the measurements:

- The clock-tree stage stitches the chains again after the tree, before
  its timing repair (``flow/scan_restitch.tcl``, plan section Chains). The
  flops are grouped by leaf, the leaves cut into fifteen stripes west to
  east, and each stripe ordered from the latest leaf to the nearest leaf
  whose clock arrives no more than 3 ps later. The ports, the chain rule and
  the APB chain stay.
- Every hold repair pads only the ends that miss its margin. The layout
  tool's hold repair hook in ``tools/`` sets this.
- An endpoint whose setup slack would not survive the delay at its own pin
  gets the delay before the latest cell input of its hold path whose setup
  slack covers it (``hold_delay_at_branches`` in ``flow/settings.tcl``). At
  the script-load registers that is the AO32 input from ``sl_data``, not the
  flop's D pin, which the ``sl_valid`` enable shares.
- The routed hold margin rises from 8 to 14 ps, from the correlation below,
  and setup repair aims 20 ps past the clock before routing and 15 ps on
  routed wires.
- The stages read their routed parasitics back from the SPEF they write
  before they report or count. ``extract_parasitics`` annotated none of the
  mode scenes, so the routing stage's last report showed global-route
  estimates and the timing ECO stage's first report had no wires at all.
  The repair on routed wires extracts on its own and was not affected.

Runs ``recover-1`` to ``recover-3`` took the fixes in turn, each through
the whole flow at 8 threads.

.. list-table:: Trial runs
   :header-rows: 1

   * - Run
     - Change
     - ``holdN`` (scan)
     - Cells
     - r64 setup, flow and sign-off ps
     - Hold at FF, flow and sign-off ps
   * - ``recover-1``
     - stitch by leaf in arrival tiers, pad only missing ends
     - 863 (54)
     - 72,978
     - +7.6, +12.4
     - +8.2, -1.3
   * - ``recover-2``
     - nearest no-later leaf, setup margins, routed hold margin 14, a first
       branch rule that moved 6 delay cells
     - 1,081 (138)
     - 73,217
     - +26.0, +30.8
     - +14.0, +4.2
   * - ``recover-3``
     - hold delay off setup-critical branches (commit 7621cd3)
     - 1,212 (152)
     - 73,285
     - +37.8, +47.8
     - +14.0, +3.5
   * - ``recover-4``
     - shorter restitched chains, spare setup slack given back for power
       (commit 6eb95bb, the release flow)
     - 1,099 (109)
     - 72,492
     - +16.5, +28.0
     - +14.1, +7.2

Sign-off in these rows is ``signoff run --only slack,electrical`` on each
layout, and for ``recover-4`` also power. ``recover-1`` failed hold at FF by 1.3 ps, from ``ll_cr_data[1]`` to
``u_credits.ret_data_q[1]``, where the flow had read +8.8 ps.

Hold correlation at FF
----------------------

``make hold-correlation`` reads every end of sign-off's FF hold reports and
times it in the flow on the same database and SPEF. On ``recover-2``:

.. list-table:: Sign-off against the flow, hold at FF (ps)
   :header-rows: 1

   * - Ends
     - Sign-off
     - Flow
     - Flow less sign-off
   * - APB write data registers, all modes
     - 12.4 to 13.8
     - 14.2 to 14.4
     - 0.4 to 1.8
   * - script-load and credit-return registers (core clock port paths)
     - 4.2 to 5.7
     - 14.1 to 16.2
     - 9.6 to 10.5
   * - clock mux enable synchronizers
     - 16.3
     - 16.4
     - 0.1

The port budgets count from a register near the mean clock arrival. The flow
reads each mode's constraints with both corners loaded and takes the
register that suits both (``u_credits.ret_data_q[5]``, 190.8 ps at FF), while
sign-off at FF takes the one nearest the FF mean (``u_window.ent_cls[11]``,
188.1 ps). On ``recover-1`` its SPEF also read that path 2.4 ps faster than
the flow's. The other paths agree within 1.8 ps. The routed hold margin of 14 ps leaves the
core clock's port paths at +3.5 ps or more at sign-off. The reset
synchronizers' second stages are left out of the table (sign-off 62.1 and
90.0 ps in shift, the flow 19.7 and 17.0 ps): the flow's query takes every
pin of the cell and found another path than sign-off's report, which was not
looked into further.

Check of the hold-buffer targets
--------------------------------

``make hold-buffers`` now fails above 3,000 named hold buffers or 1,000 on
scan shift. Run on the ``hold-base`` layout it failed as it should::

    FAIL hold_buffers.total: 5806 named hold buffers, at most 3000
    FAIL hold_buffers.scan_shift: 4192 named hold buffers, at most 1000

Power
-----

Run ``closure-4`` (``make signoff`` on a clean clone of 7621cd3, the layout
of ``recover-3``) passed every check of the sign-off command but the power
goal, ``fail power_mw: 124.93 (at most 124.8)``. Against release 1.2 the
switching power rose by 0.106 mW and the flops' power by 0.066 mW, with 3%
more wire capacitance (115.1 pF against 111.8 pF). Part of that wire hangs
on the flops' outputs: the chains stitched along the tree ran 40.2 mm from
flop to flop, against 34.4 mm for the placement-stage chains. Two changes
followed:

- The restitch chooses the next leaf by its distance from the chain's last
  flop rather than between leaf centres, and shortens each leaf's path by
  reversing any stretch whose reversal shortens it. Tried on the clock-tree
  database of ``closure-4`` that gave 36.6 mm instead of 40.2 mm, and 37.0 mm
  in ``recover-4``. A looser arrival tolerance of 6, 10 or 20 ps took the
  trial only to 35.7, 35.3 and 34.9 mm, so the 3 ps stays.
- The global-route stage gives the setup slack beyond its 20 ps margin back
  for power (``repair_timing -recover_power``) before its hold repair. In
  ``recover-4`` it resized 13,011 cells, 1,748 of them down and 9,289 to a
  slower threshold, and the SLVT share fell from 7.6% to 3.9%.

``recover-4`` read 124.75 mW at sign-off, 0.05 mW under release 1.2. The
power goal in ``signoff/txsched.toml`` holds release 1.2's figure, 124.802
mW, to the digit that its report gives.

Release runs
------------

Run ``closure-5`` was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of 6eb95bb with an empty build. It rebuilt the layout of
``recover-4`` (the same DEF digest) and ended::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its project checks passed but the rate switch: clock tree, SLVT share,
floorplan, M7 reservation and scan chains of the routed layout, scan flush
through all sixteen chains, four-state reset, APB handshake assertions, the
hold-buffer targets and the fourteen hand-off views. ``make signoff`` failed
on the rate-switch phases alone. Run ``release-4``, ``signoff run --release``
on the same build, ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``make ci``, clean clone, empty HOME) passed on 7621cd3 and on 6eb95bb.

.. list-table:: Release 1.2 (run ``stat-clear-1``) against release 1.3 (run ``closure-5``)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - ``holdN`` hold buffers, all (scan shift, port, register, memory)
     - 6,343 (4,486, 1,181, 1,071, 434)
     - 1,099 (109, 748, 622, 106)
   * - Routed cells
     - 79,016
     - 73,008
   * - Standard-cell area
     - 11,678 um2
     - 11,316 um2
   * - Workload power (internal, switching, leakage)
     - 124.80 mW (70.85, 8.05, 1.90)
     - 124.75 mW (70.76, 8.11, 1.88)
   * - Setup at SS, r64, r32, shift
     - +20.0, +439.1, +84.3 ps
     - +28.0, +461.3, +69.9 ps
   * - Hold at FF, r64, r32, shift
     - +10.7, +10.7, +8.8 ps
     - +7.2, +7.2, +7.2 ps
   * - Hold at SS, every mode
     - +28.3 ps
     - +34.7 ps
   * - Clock insertion r64 and r32 at SS, at FF
     - 323.8 and 323.6 ps, 225.9 and 225.0 ps
     - 326.4 and 326.9 ps, 227.0 and 226.5 ps
   * - Clock skew r64 and r32 at SS, at FF
     - 44.2 and 44.2 ps, 42.3 and 42.4 ps
     - 35.1 and 35.0 ps, 35.8 and 35.8 ps
   * - Static IR drop VDD, VSS
     - 1.59%, 1.41%
     - 1.02%, 1.04%
   * - SLVT share
     - 5.4%
     - 3.8%
   * - Wire length
     - 730.0 mm
     - 742.9 mm

The 1.2 hold-buffer classes come from run ``hold-census`` on release 1.1's
layout, whose hold buffers the ECO kept. The 1,099 buffers of 1.3 include
188 ``hold_branchN`` delay cells placed off setup-critical endpoints. No
lockup latch was added, and 109 hold buffers sit on scan-shift paths.

LEF abstract and rate switch
----------------------------

``make handoff`` wrote the LEF abstract of ``closure-5``, and ``cmp`` found
it byte for byte equal to release 1.2's (SHA-256 c086148ffb752251...), so
outline, pins, pin order and blockages, the reserved M7 tracks included,
are unchanged. The clock mux's cells and their places are unchanged. The
rate-switch test on the final netlist read a narrowest low phase of 498.970
ps at SS (1.2: 499.325) and a narrowest high phase of 499.706 ps at FF (1.2:
499.657), with every TLP once and in order. The routes near the mux moved
the phases by a fraction of a picosecond and left the cause of the miss as
it was, so no fourth attempt was made, and both phases stay in
``tb/pending``.

Not done
--------

- The flow's port hold paths still read about 10 ps better than sign-off's;
  the routed margin covers the gap instead of removing it. Reading each
  mode and corner as a mode of its own, so that the fast copy of the
  constraints counted from sign-off's register, was tried in a scratch
  session: the flow then chose another register than sign-off, and
  ``extract_parasitics`` annotated none of the new modes, so the change was
  dropped.
- The power margin against release 1.2 is 0.05 mW.
- The hold census of the routed repair counts the ends that missed before
  the first of the repair's rounds only.

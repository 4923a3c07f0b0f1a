STATUS[8] as a metal-only ECO for release 1.5
=============================================

Release 1.5 adds the sticky bit ``STATUS[8]`` (``late_seen``) to release
1.4's routed layout, wired from the spare cells alone. The RTL and bench
change is ``eco/late_seen.patch``, applied to a copy in
``build/late_seen/src``, and the layout change is a scripted ECO on release
1.4's final DEF (``make eco-layout``). Release 1.4's RTL, bench and scripts
stay as they are, so ``make`` still rebuilds its database. This record
gives the mapping, the trials that shaped it, and the figures of release 1.5
against release 1.4.

The change
----------

The patched RTL holds ``late_seen_q``, set by ``ev_late_cpl``, cleared by a
``STAT_CLEAR`` write with bit 2 unless an event comes at the same edge, and
reset with the core domain. It reads at ``STATUS[8]``. Synthesis of the
patched RTL (``make eco-synth``) gives the cones that the mapping copies:

- next state: ``NOR2(rst, OA21(QN, clear, ~ev_late_cpl))`` with the flop's
  ``QN`` as the inverted state, as the synthesis maps every flop;
- read path: one more ``OR`` term, ``STATUS`` select and ``QN``, in
  ``rdata_q[8]``'s cone.

Mapping
-------

``eco/find_nets.py`` found the release nets that carry the signals by
simulating the cones of the release netlist against the functions in
``eco/late_seen.nets``, every combination of a function's register terms
with 64 random values of the other leaves. ``eco/late_seen.tcl`` then wires
seven spares by hand and takes each signal from the candidate with the most
setup slack within 30 um:

.. list-table:: Spares in use
   :header-rows: 1
   :widths: 8 14 12 66

   * - Group
     - Cell
     - Type
     - New function
   * - 000
     - ``spare_000_00``
     - ``SDFHx1``
     - ``late_seen_q``; ``D`` from the ``AO22`` below, ``QN`` is
       ``late_seen_qn``; on scan chain 4 between
       ``g_engine[2].u_engine.g_entry[1].tmpl_q[15]`` and ``tmpl_q[50]``
   * - 000
     - ``spare_000_09``
     - ``AOI21x1``
     - ``~(wdata[2] & clear_write | late_seen_qn)``, the state kept
   * - 000
     - ``spare_000_08``
     - ``AO22x1``
     - ``run & event | run & kept``, the next state
   * - 094
     - ``spare_094_05``
     - ``NOR2x1``
     - ``~read_access_n & ~status_select_n``, the ``STATUS`` read
   * - 094
     - ``spare_094_13``
     - ``HB1xp67``
     - hold delay of the ``STATUS`` read
   * - 094
     - ``spare_094_01``
     - ``INVx2``
     - ``late_seen_q`` from ``late_seen_qn``
   * - 094
     - ``spare_094_08``
     - ``AO22x1``
     - ``old | read & late_seen_q`` with ``A2`` on the group's tie-high,
       ahead of ``rdata_q[8]``'s hold cell ``hold17243``

.. list-table:: Signals taken from the release netlist
   :header-rows: 1
   :widths: 18 22 60

   * - Signal
     - Net
     - Driver and reason
   * - event
     - ``_022168_``
     - the inverter after ``u_completer.ev_late_cpl``, the only true one
   * - run
     - ``net5663``
     - a buffer of the core reset tree, 435 ps of setup slack
   * - wdata[2]
     - ``hold_branch_net13677``
     - a hold branch after the bit's four hold cells, 408 ps of slack
   * - clear_write
     - ``_035958_``
     - the ``STAT_CLEAR`` write decode after its hold cells
   * - read_access_n
     - ``_028241_``
     - the served read, inverted; of two with 42.9 ps, the one with the
       lower wires (M5, against M7)
   * - status_select_n
     - ``_036022_``
     - the ``STATUS`` address decode, inverted, the only one

The taps of the APB crossings come after the hold cells of those paths,
since in shift mode the new flop needs their hold delay as the counters do.
``rdata_q[8]`` was fed through two hold cells (``hold17243``, HB3, and
``hold17244``, HB2). The ``AO22`` goes ahead of the first, so the new term
gets its hold delay too, and ``hold17244`` is left out with its input tied
low: its delay would have cost the read path its setup slack, and the
``AO22`` stands in for it at FF.

Nets rerouted
-------------

The goal for ``nets_rerouted`` is the count of nets whose pins change, 21:

- seven new nets: ``late_seen_qn``, ``late_seen_keep``, ``late_seen_next``,
  ``late_seen_read``, ``late_seen_read_delayed``, ``late_seen_state``,
  ``late_seen_rdata_next``;
- six tapped nets: ``_022168_``, ``net5663``, ``hold_branch_net13677``,
  ``_035958_``, ``_028241_``, ``_036022_``;
- three nets of ``rdata_q[8]``'s hold chain: ``_043784_`` (now into the
  ``AO22``), ``net15531`` (now to ``D``), ``net15532`` (no load left);
- two scan nets: the hop ``_006438_`` and the enable ``scan_en_net_0_89``;
- three tie nets cut: ``spare_000_low``, ``spare_094_low``,
  ``spare_094_high``.

Routing with every other net held
---------------------------------

The router rips up and moves the neighbours of the nets it routes, even
with their wires fixed. ``eco/route_held.tcl`` therefore reads the rewired
DEF in a session of its own and turns every other net into a special net,
its wire shapes into special wires (75,496 nets, 1,581,305 shapes). Global
and detailed routing then route the 21 changed nets on M2 and M3 in under a
minute, and ``eco/splice_def.py`` copies their routes into the rewired DEF.
The held shapes break rules that their wires meet, such as minimum area on
each piece (about 91,700 markers between held shapes alone), so the session
counts only markers on the changed nets, and the final step checks the
spliced layout as a whole: 0 markers.

Trials
------

.. list-table:: ECO trials on release 1.4's final DEF (flow timer)
   :header-rows: 1
   :widths: 10 46 14 14 16

   * - Run
     - Mapping
     - r64 setup SS ps
     - Hold FF ps
     - Router markers
   * - ``eco-1``
     - NOR2, NOR2, AO22 state near the counter; AO22 after ``rdata_q[8]``'s
       hold cells; nearest taps; M2 to M4
     - -38.8
     - -93.6 (shift)
     - 3
   * - ``eco-2``
     - AOI21, AO22 state by its signals, taps after the hold cells; AO22
       ahead of the chain, ``hold17244`` left out
     - +7.3
     - +6.6
     - 1
   * - ``eco-3``
     - taps by setup slack, M2 and M3 only
     - +18.4
     - +6.1
     - 0
   * - ``eco-4``
     - the group's HB1xp67 on the ``STATUS`` read
     - +18.4
     - +14.2
     - 0
   * - ``eco-5``
     - trial: the lowest wires first among taps with 40 ps of slack,
       ``hold17244`` left on its chain, lowest scan hop and enable
     - +11.4
     - -1.7
     - 4
   * - ``eco-6``
     - taps by slack again, ``hold17244`` still on its chain
     - +10.2
     - +13.3
     - 0
   * - ``eco-7``
     - the decode fix below, ``hold17244`` tied low
     - +18.4
     - +13.3
     - 0
   * - ``eco-8``
     - of equal slacks, the tap with the lowest wires
     - +18.4
     - +13.3
     - 0

Release 1.4 reads +18.4 ps and +14.2 ps on the same timer. In ``eco-1`` the
``AO22`` after two hold cells cost the read path 85 ps; the clear tap loaded
a weak hold cell (``stat_beat_q[22]`` -4.6 ps); and the crossing taps came
before the hold cells, so the new flop missed hold in shift mode by 94 ps.
In ``eco-2`` a tap on an ``INVx2`` net of nine pins on the
``cfg_cal_k[2]`` path cost it 21.6 ps (28.9 to 7.3 ps), which led to the
slack rule.

The sign-off command on ``eco-4`` (``signoff run --only``) failed the
netlist runs of the ECO layout (``completer`` and ``registers``: after a
clear of bit 2, ``STATUS[8]`` read 1) and both equivalence checks
(``late_seen_q`` without a partner, ``rdata_q[8]`` different). The clear
tap had been matched to the ``STAT_CLEAR`` decode on 16,384 vectors, where
the decode is 1 once, and was in fact the clear of another write data bit.
With every combination repeated against 64 random values of the other
leaves only the real decode matched, and on ``eco-7`` the command passed
``equiv`` (6 of 6), ``rtl`` (6 of 6) and ``gatesim`` (24 of 24). The
``eco-4`` run passed ``bench`` (18 of 18), ``coverage``, ``mutants`` (the
release's two survivors), ``crossings``, ``lvs``, ``drc``, ``ir``,
``power``, ``routing``, ``corners`` and ``slack`` (66 of 66).

In ``eco-6`` the left-out ``hold17244`` still loaded ``hold17243``, which
cost the read path 12 ps (+22.4 to +10.2 ps), so it is tied low. The hold
slack of +13.3 ps at FF in ``eco-6`` to ``eco-8`` is the new scan hop, 0.4
um long, into the spare flop's ``SI``. It meets hold, so the group's
``HB1xp67`` stays free.

The ``[frozen]`` check of ``eco-7`` passed ports, pins, pin order, outline,
base layers and clock tree, and found changes on M1 to M7::

    fail layer/M1: 20 changes: _022168_ (VIA12 new at 57.807 22.869), ...
    fail layer/M7: 1 changes: _036203_ (VIA67 gone from 51.728 16.272)

Each new pin connection lands a V1 via, whose pad is on M1, and the nets
routed again lose their old wires. ``_036203_``, the nearer of the two
served-read nets with 42.9 ps of slack, had wires up to M7. ``eco-8`` takes
the other, ``_028241_``, with wires up to M5 like the only ``STATUS``
select, at a cost of 2.1 ps on the read path (+20.3 ps). Its frozen check
passed 14 of 14 with V5 to M9 held, cells added, removed, resized and moved
0, and nets rerouted 21. M1 cannot be held by this or any pin connection in
the kit, whose cell pins are all on M1.

Release run
-----------

Run ``closure-7`` was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit 84455b1 with an empty build. Release 1.4's layout came
out with the DEF digest of a clean build of commit d277804 made at the start
of this work, so the flow still rebuilds it. The ECO steps gave 21 changed
nets, 0 router markers on them, 91,709 markers between held shapes alone
(not judged, see above) and 0 markers on the spliced layout. The ECO's
configuration ended::

    PASS  frozen       14 of 14 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 617 s
    PASS  rtl          6 of 6 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 1333 s
    PASS  mutants      2 of 2 items passed, 1766 s
    SIGNOFF PASS txsched_late_seen: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first call of the command in that run, on release 1.4's configuration,
stopped with ``SIGNOFF ERROR`` (its folder held files of an earlier run that
had been stopped), so it was run again on the same build, with
``--record``, and ended ``SIGNOFF PASS txsched: 28 passed`` with the goals
passing 7 of 7 and the same recorded figures as ``closure-6``. The release
run on the ECO's configuration (``release-6``, same build) ended::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txsched_late_seen: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Release 1.4 (``closure-6``) and release 1.5 (``closure-7``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4
     - 1.5
   * - Spares in use
     - none
     - 7: group 000 ``SDFHx1``, ``AOI21x1``, ``AO22x1``; group 094
       ``NOR2x1``, ``INVx2``, ``AO22x1``, ``HB1xp67``
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets routed again
     - 
     - 21, the derived count
   * - Masks changed
     - 
     - M1 (V1 via pads), V1 to V4, M2 to M5
   * - Setup at SS, r64, r32, shift
     - +28.1, +448.8, +54.6 ps
     - +28.1, +448.8, +54.5 ps
   * - Setup at FF, r64, r32, shift
     - 
     - +207.9, +627.3, +429.6 ps
   * - Hold at FF and at SS, every mode
     - +7.1, +29.0 ps
     - +7.1, +29.0 ps
   * - Worst r64 setup path at SS
     - ``rd_ptr[0]`` to ``cur_addr[60]`` of an engine
     - the same, +28.1 ps
   * - Worst hold path at FF
     - ``u_packer.u_store.row[500]`` to ``u_completer.tail[5][2]``
     - the same, +7.1 ps
   * - New paths
     - 
     - ``addr_q[0]`` to ``rdata_q[8]`` +48.2 ps setup at SS; scan hop into
       ``spare_000_00`` +11.9 ps hold at FF
   * - Power, workload
     - 124.95 mW
     - 124.951 mW
   * - IR drop VDD, VSS
     - 1.93%, 2.29%
     - 1.93% (13.5 mV), 2.29% (16.0 mV)
   * - Clock tree r64 at SS, insertion and skew
     - 333.7, 44.4 ps
     - 333.7, 44.4 ps
   * - Clock tree r64 at FF
     - 235.2, 40.9 ps
     - 235.2, 40.9 ps
   * - Scan chains
     - 3 of 1,020 and 12 of 1,019
     - 4 of 1,020 and 11 of 1,019, the flop on chain 4
   * - Rate switch on the netlist, SS low and FF high
     - 499.074, 499.668 ps
     - 499.074, 499.668 ps

The project's checks on the ECO layout (``make eco-checks``) passed the
clock tree (8 of 8), SLVT share, floorplan, M7 reservation and scan chains
(28 of 28), spare cells (11 of 11, seven in use, the free spares of every
used-up type within 31.00 um of every register), scan flush (17 of 17), and
the four-state reset runs (29 of 29 each, ``STATUS`` read as ``0x0000000f``
after reset). The rate-switch runs give release 1.4's phases and stay
listed. ``make eco-handoff`` wrote and checked the 14 views (31 of 31).

The LEF abstract of release 1.5 differs from release 1.4's, and so from
release 1.2's, only in the order of its lines: sorted, the two files are
equal (11,667 lines each). The supply pins ``VDD`` and ``VSS`` come first,
because the ECO's database is read from its DEF, where they stand first,
while the flow adds them to release 1.4's database after the signal pins.
The Liberty views differ in the last digits of some arcs through the nets
routed again.

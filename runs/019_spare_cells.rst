Spare cells for release 1.4
===========================

Release 1.3 had taps, fill and decaps but no spare cells, so a fix after
tape-out would have needed new base layers. Release 1.4 adds 124 groups of
spare cells to the layout of the same RTL, constraints and testbench, placed
by ``flow/spares.tcl`` and held to the plan by ``scripts/check_spares.tcl``.
The plan's section on spare cells derives the mix, the reach and the
keep-outs. This record gives the trials, the one fault that the spares
uncovered in the flow, and the release figures against release 1.3.

Trials
------

A spare flop with its clock pin tied to the group's tie-low cell was tried
first, in a scratch session on release 1.3's final database. The timer's
setup check then reported it::

    Warning: There is 1 unclocked register/latch pin.
      spare_t_flop/CLK

The same flop with its clock on a leaf of the core tree and ``D``, ``SI`` and
``SE`` tied low added no warning, so every spare flop hangs on the tree.
With two flops a group, the placed trial had 214 spare flops at about 0.5 uW
each of clock-pin power (TT, placed estimate), more than the 0.25 mW between
release 1.3's power and the 125.0 mW target allows, so the group keeps one.

.. list-table:: Trial layouts (flow at 8 threads, sign-off ``--only`` on each)
   :header-rows: 1

   * - Run
     - Change
     - Groups
     - r64 setup SS, flow and sign-off ps
     - Hold FF, flow and sign-off ps
     - Power mW
   * - ``spares-1``
     - spares placed and locked, commit 563f507
     - 124
     - +16.4, +19.9
     - +14.1, -3.5 (35 script-load port ends)
     - 124.95
   * - ``spares-2``
     - each corner of a mode read as a mode of its own
     - 124
     - +16.2, +25.0
     - +14.1, -3.4 (26 ends)
     - 124.97
   * - ``closure-6``
     - port budgets counted again on each stage's wires, commit 22de22f
     - 124
     - +18.4, +28.1
     - +14.1, +7.1
     - see below

In ``spares-1`` the sign-off missed hold at FF on the ``sl_data`` port
paths by up to 3.5 ps and the r64 setup goal by 0.1 ps. The flow read the
same paths at +14.8 ps. ``make hold-correlation``, now timing sign-off's own
pins, showed the gap at 17.7 ps, and the two reports differed only in the
register that the port budgets count from::

    sign-off  g_engine[1].u_engine.cand[83]$_DFFE_PP_/CLK   196.2 ps  input external delay
    flow      spare_068_00/CLK                              212.2 ps  input external delay

The constraints choose the register nearest the mean clock arrival as they
are read. Every stage read them before it had its parasitics, while
sign-off reads them on extracted wires. The flow's choice had been off
before, but release 1.3's pick happened to lie only 2.7 ps from sign-off's,
and the routed hold margin of 14 ps was set to cover the gap. Reading each
corner as a mode of its own (``spares-2``) did not move the choice. Reading
the constraints again after the wires are estimated or extracted did: on
the ``spares-2`` layout the flow then read the worst port hold at -0.6 ps
against sign-off's -2.8 ps. ``closure-6`` builds with both changes, and its
routed repair mends those ends for sign-off as well as for the flow.

Check of the spares
-------------------

``make check-spares`` runs in CI on the placed design, and
``check-spares-routed`` in ``make signoff`` on the final one. On the final
layout of ``closure-6`` it passed 11 of 11 items:

.. code-block:: text

    PASS spares.mix: every group holds 1 SDFHx1, 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 AO22x1, 1 AOI21x1, 1 OAI21x1, 1 XOR2x1, 1 BUFx4, 1 HB1xp67 and one tie-low and one tie-high cell
    PASS spares.inputs: 3968 spare inputs, each on its group's tie cell or, for 124 flop clocks, on a clock net shared with function registers
    PASS spares.reach: farthest register 31.00 um from its nearest group, at most 32.0 um, 0 beyond
    PASS spares.area: spares 218.8 um2, 1.93% of the function's 11319.4 um2 (1.0% to 2.0%)
    INFO control registers: farthest 30.78 um from a group, 222 beyond 20.0 um, of them in keep-outs: {clock mux} 2 {512-bit channel} 220

It was seen to fail on two copies of the ``spares-1`` final DEF, each with
one fault put in by a script:

.. code-block:: text

    group 050 removed:       FAIL spares.reach: farthest register 33.59 um from its nearest group (u_window.ent_hdr\[749\]$_DFF_P_), at most 32.0 um, 6 beyond
    spare_010_03/A unwired:  FAIL spares.inputs: ... {spare_010_03/A floats}

Each ended with exit 1 and ``10 passed, 1 failed``. The scan coverage item
of the floorplan check and the chain tracer of the scan flush count the
spare flops apart from the chained ones, and the hold-buffer census no
longer counts the spare ``HB1xp67`` cells.

Release 1.4 against release 1.3
-------------------------------

Release 1.3 is run ``closure-5`` (commit 6eb95bb) and release 1.4 run
``closure-6`` (``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of 22de22f with an empty build). Sign-off figures come from the
sign-off command, the rest from the project's checks of the same run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Spare groups, cells
     - none
     - 124 groups of 16: 124 ``SDFHx1``, 248 ``INVx2``, 248 ``NAND2x1``,
       248 ``NOR2x1``, 124 each of ``AOI22x1``, ``AO22x1``, ``AOI21x1``,
       ``OAI21x1``, ``XOR2x1``, ``BUFx4``, ``HB1xp67``, ``TIELOx1`` and
       ``TIEHIx1``
   * - Farthest register from a group
     - none
     - 31.00 um (limit 32); control registers 20 um but 222 in keep-outs
   * - Routed cells
     - 73,008
     - 75,180
   * - Cell area, function and spares
     - 11,316 um2, none
     - 11,537.9 um2: 11,319.2 and 218.8
   * - Power, workload
     - 124.751 mW
     - 124.95 mW (target 125.0), of which the spare flops 0.147 mW and the spare gates 0.0002 mW, with their share of the leaf wires not counted
   * - Setup at SS, r64 / r32 / shift
     - +28.0 / +461.3 / +69.9 ps
     - +28.1 / +448.8 / +54.6 ps
   * - Hold at SS, every mode
     - +34.7 ps
     - +29.0 ps
   * - Hold at FF, every mode
     - +7.2 ps
     - +7.1 ps
   * - Clock tree r64, insertion SS / FF, skew SS / FF
     - 326.4 / 227.0, 35.1 / 35.8 ps
     - 333.7 / 235.2, 44.4 / 40.9 ps
   * - Clock tree r32, insertion SS / FF, skew SS / FF
     - 326.9 / 226.5, 35.0 / 35.8 ps
     - 334.4 / 235.0, 44.5 / 40.9 ps
   * - IR drop VDD / VSS
     - 1.02% / 1.04%
     - 1.93% / 2.29% (16.0 mV)
   * - SLVT share
     - 3.8%
     - 4.4% of 75,180 cells
   * - Named hold buffers (scan shift, port, register to register, memory
       inputs)
     - 1,099 (109, 748, 622, 106)
     - 1,304 (127, 722, 886, 131)

The worst paths at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Path
     - Release 1.3
     - Release 1.4
   * - Setup, r64 at SS
     - ``u_apb_regs.u_bridge.addr_q[3]`` to
       ``u_apb_regs.u_core.cfg_cr_data_inf[9]``, +28.0 ps, the APB to core
       crossing under its 1 ns maximum delay. Of its 951 ps, 362 ps are the
       hold cells ``hold17461`` (HB2), ``hold14826`` (HB3), ``hold15000``
       (HB4) and ``hold15001`` (HB1), which the core-clock hold paths through
       the same nets need.
     - ``g_engine[1].u_engine.rd_ptr[0]`` to
       ``g_engine[1].u_engine.cur_addr[60]``, +28.1 ps, the script engine's
       address adder: 24 cells through the carry chain (``FAx1``, ``MAJx2``,
       ``OR5x1``), with the launch clock at 343 ps and no hold cell on the
       path.
   * - Hold, FF, each mode
     - ``u_calendar.i1_fields[14]`` to ``u_calendar.u_meta.u_mem`` pin
       ``wdata_in[14]``, +7.2 ps in ``r64``, ``r32`` and ``shift``: the
       register file's 50 ps hold time against its clock from the macro
       driver at 224 ps
     - ``u_packer.u_store.row[500]`` to ``u_completer.tail[5][2]`` pin
       ``SI``, +7.1 ps in all three modes: a scan hop from a gated branch
       (clock at 188 ps) to a free leaf (244 ps), with one ``BUFx2`` between
       them

The release has 205 more hold buffers than release 1.3, and 1,304 misses the
target of 1,300 by 4. The routed repair added 444 buffers against the
sign-off budgets that the flow now reads, padding the port paths to the
14 ps routed margin that was set to cover a 10 ps gap, a gap that the
stages now remove. Register-to-register buffers rose from 622 to 886,
largely on paths that share nets with the port paths. The next step is to
bring the routed hold margin down towards the stages' 10 ps, which was not
run for this release; the miss stays listed in ``tb/pending``.

LEF abstract and rate switch
----------------------------

``make handoff`` in ``closure-6`` wrote the LEF abstract, and ``cmp`` finds
it byte for byte equal to release 1.3's (and so to 1.2's): outline, pins,
macros' blockages, power grid and the 901 free M7 tracks are unchanged.

The spares keep 10 um and more from the clock mux's row and pins and 35 um
above them, and the mux's cells and places are unchanged. ``make
rate-switch`` re-measured the phases on the final netlist: the narrowest low
phase at SS is 499.074 ps (1.3: 498.970) and the narrowest high phase at FF
499.668 ps (1.3: 499.706), with every TLP delivered once and in order. Both
stay listed; no fourth attempt was made, because the mux's cells and wires
did not change.

The static drop rose from 1.04% to 2.29% on VSS and from 1.02% to 1.93% on
VDD, under the 3% limit. The worst point on both rails is the leaf buffer
``clkbuf_leaf_1__016777_`` at 79.4, 118.5 um, on the first sites of a row
beside the calendar column's halo. The tree builder put the buffer there in
this layout, and a strong buffer at a row's end is fed from one side. It was
not moved for this release.

Hold correlation
----------------

``make hold-correlation`` now reads every path of sign-off's FF hold reports
with its start and end pins, edges, clocks and the pins between, and times
that same path in the flow. A report line that it cannot read, a pin that
the flow lacks or a pair with no path stops it with exit 1, which was seen
on a copy of the reports with one misspelt line and on a table row naming
pin ``D`` as ``DX``. On release 1.3's layout and sign-off reports all 33
ends were timed on sign-off's own pins, the reset synchronizers' second
stages too, the flow at most 10.0 ps better than sign-off:

.. code-block:: text

    mode    sign-off      flow flow less  endpoint                 start pin     end pin
    shift       34.5      39.9       5.4  u_reset_core.u_stage2    core_rst_n    u_reset_core.u_stage2/SETN
    shift       86.3      92.2       5.9  u_reset_apb.u_stage2     apb_rst_n     u_reset_apb.u_stage2/SETN
    shift        8.5      18.5      10.0  u_script_load.sw_data[231]$_DFFE_PP_  sl_data[231]  .../D

The same check on ``spares-1`` gave the 17.7 ps gap on the script-load ports
that is traced above.

Release runs
------------

Run ``closure-6`` was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of 22de22f with an empty build. The sign-off command ended
``SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` with goals 7 of 7, and wrote ``runs/signoff.csv``.
The project's checks passed but two: clock tree (8 of 8), SLVT share,
routed floorplan with the M7 reservation and scan chains (28 of 28), spare
cells (11 of 11), scan flush, four-state reset, APB handshake assertions and
hand-off views (31 of 31). The rate switch failed on the listed phases at
SS and FF, and ``make hold-buffers`` failed on 1,304 hold buffers. Run
``release-5`` was ``signoff run --release`` on the same build; it ended
``SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check passing 18 of 18.

CI (``.ci/run`` on a clean clone with an empty HOME, 4 threads) passed on
22de22f in 16 minutes, with the spare check on the placed design passing 9
of 9 items. The later commits change only documents, run records and
``tb/pending``, and ``signoff lock`` passes on them.

Not done
--------

- The routed hold margin was not lowered after the gap it covered was
  removed (above), so the hold-buffer target is missed by 4.
- The spare cells' own faults are untestable by scan. A metal-only fix was
  not tried on this release; the next ECO is the first use.
- The worst paths were read from sign-off's reports, not traced further.

STAT_CLEAR as a functional ECO
==============================

Release 1.2 adds the write-only register ``STAT_CLEAR`` (0x078), which clears
the statistics counters without a core reset. The change reaches the block as
an ECO on the routed database of release 1.1 (run ``closure-2``, layout of
commit 633e245): the RTL and bench change is ``eco/stat_clear.patch``, and
``make stat-clear`` runs the steps of ``eco/`` on a copy of the release's
final database. The release's RTL, constraints and flow are unchanged, and
``make`` still rebuilds its database; a rebuild into an empty folder gave the
same DEF, netlist and synthesis netlist as ``closure-2``.

First patch: the clear ahead of the adder
-----------------------------------------

The first RTL (run ``eco-trial-1``) cleared each counter's old value before
the increment and decoded the clear from the core's write strobe, which
includes the access error. The patched synthesis then rebuilt the whole
incrementer of each counter, and the cone copy took 611 cells. On global
routes after placement, r64 at SS missed by 1,482.9 ps. The worst path ran
from the completer's free count through the completer-empty status, the
access error and the write strobe into the clear, and on through the new
carry chain of ``STAT_HDR``:

.. code-block:: text

   311.1 ^ u_completer.free_count[0]$_SDFF_PP0_/CLK
   754.0 ^ _085122_/Y (AO33x2_ASAP7_75t_SL)            access error, from the status
  1206.2 ^ eco_095352/CON (FAx1_ASAP7_75t_L)           carry chain of the cleared count
  2561.4 ^ u_apb_regs.u_core.stat_hdr_q[31]$_SDFF_PP0_/D
         -1374.5   slack (VIOLATED)

The RTL was changed before any layout work went on. The counter now selects
between the events of the clearing cycle and the incremented count after the
adder, which gives the same value in every cycle, and the decode takes the
access, direction and address alone, since ``STAT_CLEAR`` is always defined
and never locked. The counters keep the release's adders, and the cone copy
fell to 427 cells in the next trial (run ``eco-trial-2``), where r64 at SS
read -234.1 ps on global routes after placement and +9.9 ps after repair of
the new cells.

Hold repair on the routed release
---------------------------------

In ``eco-trial-2``, after the detailed route, two new ends missed the flow's
10 ps hold margin in ``shift`` at FF (7.9 ps, APB write data into
``stat_pat_stall_q``). The repair's hold command, with every start cell kept
from sizing, mended them with 1,199 buffers, nearly all on scan-shift and port
paths of unchanged logic, because it also keeps slack in hand at ends that
meet the margin. The flow's routed repair command did the same with 642. With
the layout tool's option to pad only the ends that miss (the ECO's hooks in
``tools/``), the round added 2 buffers. Their route moved one neighbouring
path to 4.4 ps, so the repair step now runs in rounds, each routed and
extracted again, until a round changes nothing. In run ``stat-clear-1`` the
first round added 6 buffers (the worst end was at 0.0 ps) and the second
none.

Steps
-----

.. list-table:: The ECO's steps on the release database (run ``stat-clear-1``, commit cf91be3, 8 threads)
   :header-rows: 1
   :widths: 16 54 30

   * - Step
     - What it does
     - Result
   * - synthesis
     - the patched RTL with the release's script
     - 64,053 cells (release 63,946), 15,376 registers, no flop added
   * - cones
     - compares all 33,693 register, memory and port inputs of the patched
       netlist with the routed database by random simulation, and gives every
       input of the core register file (the patch's scope, 831 inputs) to an
       SMT solver; copies the cones of the changed registers, stopping at
       every database net that the solver proves equal
     - 161 registers changed (the 160 counter bits and ``err_q``); 429 cells
       copied, 272 database nets reused
   * - patch
     - moves the 161 register inputs onto the copied cones, then removes the
       logic that drives nothing, walking back from the old inputs
     - 429 cells added, 328 removed (316 of synthesis, 6 ``remap``, 5
       ``rebuffer``, 1 ``hold``), 757 nets touched
   * - place
     - places each new cell at the mean of its connections and legalizes
       the new cells with every start cell locked; global route of the
       changed nets; repair of the new logic on global routes
     - 6 cells legalized over 12 rows away (at most 8.2 um); 36 repair
       cells; r64 at SS -233.7 ps after placement, +9.2 ps after repair, FF
       hold +10.6 ps
   * - route
     - detailed route; the router keeps every wire that still connects
     - 0 markers, 0 wiring faults, 29 s
   * - repair
     - repair on extracted wires in rounds, fill
     - 6 cells in round 1, none in round 2; 0 markers after fill
   * - final
     - the flow's final stage: database, DEF, netlist, SPEF, GDS
     - r64 at SS +23.4 ps, FF hold +10.8 ps in the flow

The steps take about 5 minutes together. Each writes its database, DEF and
netlist, and the next one starts from that checkpoint.

Targets of the frozen table
---------------------------

The ECO's own goals come from the cones of the 161 changed registers, down to
registers and ports, as ``eco/cones.py`` reports them:

- cells added at most 623, the cells of those cones in the patched
  synthesis. The copy takes a part of them, and the repair's buffers have to
  fit in what the reuse of database nets saves.
- cells removed at most 616, the cells of the same registers' cones in the
  release database, which are the only cells that can lose their loads.
- nets rerouted at most 1,909, the 961 nets of the patched cones and the 948
  of the release cones together. Only those nets change their pins; the
  detailed router's moves of neighbouring wires have to fit in the same
  allowance.
- no start cell moved.

Sign-off
--------

``signoff run signoff/txsched_stat_clear.toml --record`` on that layout:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 328 changes
   PASS  equiv        15379 of 15379 registers' next states proved equal to the synthesised netlist
   PASS  rtl          15379 of 15379 registers' next states proved equal to the RTL
   PASS  mutants      29 of 30 caught; control 19 of 20 caught (1 others proved equivalent)
   PASS  goals        cells_added 471 (at most 623), cells_removed 328 (at most 616),
                      nets_rerouted 1165 (at most 1909), cells_moved 0 (at most 0)
   figures: setup_slack_ns=0.019968 hold_slack_ns=0.008804 power_mw=124.8 synth_cells=64053
   SIGNOFF PASS txsched_stat_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant draw is the release's but for the patched file. Its two survivors
are the release's two (``runs/015_scan_mode_slew.rst``). The draw put no
mutant into the new clear logic. The bench checks of ``STAT_CLEAR`` were seen
to fail on the release RTL and on four hand-made mutants of the clear (bit
order, a clear that ignores the write data, a clear on every cycle of the
request, a ``STAT_HDR`` that drops the count of its clearing cycle). A fifth,
in which every counter drops the count of its clearing cycle, passes: at the
ports it cannot be told from a correct clear one edge later, inside the
window that the interface gives.

A second run with the other comparisons of the frozen table as targets
(``clock_tree``, ``logic``, ``netlist``, ``base_layers``) showed what the ECO
changed beyond the kept items:

- clock tree: 0 changes, so the tree's cells, places and sinks are the
  release's. The detailed route did move the wires of three clock nets (two
  trunk nets of the core tree and one memory clock net), which the DEFs show.
- logic: 161 changes, the 161 changed registers and no other.
- netlist: 640 changes, the added and removed cells and the start cells whose
  inputs moved to a new buffer.
- base layers: 2,322 changes, the fill taken out around the new cells and
  placed again.

.. list-table:: Release 1.1 against the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``closure-2``
     - ``stat-clear-1``
   * - Cells after synthesis, routed (SLVT share)
     - 63,946, 78,873 (5.3%)
     - 64,053, 79,016 (5.4%)
   * - Setup at SS: r64, r32, shift
     - +17.9, +437.0, +90.9 ps
     - +20.0, +439.1, +84.3 ps
   * - Hold at FF: r64, r32, shift
     - +10.7, +10.7, +10.7 ps
     - +10.7, +10.7, +8.8 ps
   * - Static IR drop, VDD and VSS
     - 1.59% (11.1 mV), 1.41% (9.87 mV)
     - 1.59% (11.1 mV), 1.41% (9.86 mV)
   * - Clock insertion, r64 at SS and FF
     - 321.9, 224.1 ps
     - 323.8, 225.9 ps
   * - Clock skew, r64 at SS and FF
     - 46.6, 44.2 ps
     - 44.2, 42.3 ps
   * - Clock insertion and skew, r32 at SS
     - 321.6, 46.5 ps
     - 323.6, 44.2 ps
   * - Clock insertion and skew, r32 at FF
     - 223.1, 44.1 ps
     - 225.0, 42.4 ps
   * - Power, workload
     - 124.8 mW
     - 124.8 mW
   * - Rate-switch phases on the final netlist
     - SS low 499.325 ps, FF high 499.657 ps
     - the same

The worst hold path of the ECO is new: APB write data into ``STAT_HDR`` in
``shift`` at FF, where both domains run on ``scan_clk``. The flow read 10.8 ps
there and sign-off 8.8 ps. The project's checks on the ECO layout (``make
stat-clear-checks``) passed but for the rate-switch phases, which stay open as
on the release: clock tree, SLVT share, floorplan, M7 reservation and scan
chains (15 core chains of 1,019 to 1,020 flops and the APB chain of 80, as
before), scan flush through all 16 chains, four-state reset on the patched RTL
and the ECO netlist, and the rate-switch test, which passes on the patched RTL
and delivers every TLP once and in order on the netlist at SS and FF.

Not run: timing at TT by the flow (sign-off times it), and any test of
``STAT_CLEAR`` with the netlist's delays.

Both layouts from a clean checkout
----------------------------------

Run ``closure-3`` was ``make signoff THREADS=8`` in a clean clone of commit
770c7e2 with an empty build folder (107 minutes). It rebuilt release 1.1's
layout with the same DEF and netlist digests as ``closure-2``, and the ECO's
with the same DEF, netlist and SPEF as ``stat-clear-1``:

.. code-block:: text

   SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Patch: 429 cells and 429 nets added, 161 register inputs moved
   Sweep: 328 cells and 328 nets removed
   Repair: 6 cells added
   frozen_except: 328 removed cells agree with signoff/txsched_stat_clear.toml
   SIGNOFF PASS txsched_stat_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff exit 0
   signoff: checks exit 2
   signoff: stat_clear exit 0
   signoff: stat_clear_signoff exit 0
   signoff: stat_clear_checks exit 2

Both record checks passed, 18 of 18 figures each. The project's checks failed
on two things. The rate-switch phases fail on both layouts, as listed. The
ECO's hand-off views stopped at their manifest, which looked for the final
stage's stamp in the ECO's folder. Commit 9911dac gives it the stamp of the
ECO's final step, and ``make stat-clear-handoff`` then wrote and checked all
14 views. The run also showed that the sub-make of the checks built the
release stages again, with the same result, because it took the ECO's hook
variable into the stage stamps. Commit a968c19 keeps that variable out, and a
clean clone of it gave the same layouts again (``make stat-clear``, 12
minutes).

Release run
-----------

Run ``release-3`` was ``signoff run signoff/txsched_stat_clear.toml
--release -j 8`` on the clean build of commit a968c19 (``make stat-clear``
there), 44 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  mutants      2 of 2 items passed (survivors 4 and 108, as on the release)
   PASS  record       18 of 18 items passed
   figures: setup_slack_ns=0.019968 hold_slack_ns=0.008804 power_mw=124.8 synth_cells=64053 die_area_um2=47371
   SIGNOFF PASS txsched_stat_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tag ``v1.2`` marks the commit that records this run.

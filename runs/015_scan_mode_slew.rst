Slew on the scan_mode nets
==========================

Run ``release-1`` failed the sign-off command's electrical check on eight
loads of the ``scan_mode`` net, at 364 ps of slew at SS against 320 ps. Two
attempts had failed (``runs/014_closing_runs.rst``).

The cause lay in the flow's timer. ``scan_mode`` is held by case analysis in
every mode, and the timer then gives the output of every cell behind it a slew
of zero, so only the wire adds to the slew at the loads. With the release
layout, its routed parasitics and the case analysis lifted, the flow's timer
read 388 ps at ``u_reset_core.u_bypass/A2``, and with the case analysis in
place it read 45 ps. Repair therefore never saw the miss. Timing repair also
shrank the cells on those nets to the smallest it had, because they showed no
slew and no timing path.

Fix
---

The flow now gives ``scan_mode`` a buffer at its port, as it does for the
clock inputs. Each repair of slew, capacitance and fanout (placement, clock
tree, global route) runs with the case analysis on ``scan_mode`` lifted in
every mode and restored from the mode's constraints afterwards. The buffers,
inverters and nets behind the port are then don't-touch for timing repair.
Every stage writes the limit misses with the case analysis lifted
(``*_constant_drv.rpt``).

The first trial lifted the case analysis but kept only the nets from timing
repair. Hold repair at the clock-tree stage then made the port buffer an
HB1xp67 delay cell, and the final stage read 16 pins at 551 ps with the case
analysis lifted. Keeping the cells as well closed it (commit 633e245):

.. code-block:: text

   Constant tree: 5 nets and 4 buffers and inverters behind scan_mode, repaired with the case analysis lifted
   Limit misses with the case analysis on scan_mode lifted: 0 (build/route/route_constant_drv.rpt)
   Limit misses with the case analysis on scan_mode lifted: 0 (build/final/final_constant_drv.rpt)

The sign-off command's electrical and slack checks on that layout (run
``scan-mode-lift``) passed 19 of 20 and 66 of 66. The one failed item was the
pending row, which then covered nothing and was removed.

Run ``closure-2``
-----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of
commit 633e245 with an empty build folder. Its layout matched the trial's
(same DEF and netlist digests).

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   PASS  ir           drop/VDD 1.59 %, 11.1 mV at clock_macro_driver_0; drop/VSS 1.4093 %, 9.87 mV
   PASS  mutants      2 of 2 items passed (four survivors noted)
   figures: setup_slack_ns=0.017901 hold_slack_ns=0.010717 power_mw=124.79 synth_cells=63946 die_area_um2=47371
   SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``release-1``
     - ``closure-2``
   * - Electrical
     - 8 pins at up to 364 ps
     - 0 pins over, worst 248.6 ps (``load_slew16489/A``)
   * - Setup, r64, r32, shift at SS
     - +2.7, +421.7, +135.4 ps
     - +17.9, +437.0, +90.9 ps
   * - Hold at FF, each mode
     - +10.3, +9.1, +9.9 ps
     - +10.7 ps
   * - IR drop, VDD and VSS
     - 1.11% and 1.36%
     - 1.59% and 1.41%
   * - Insertion delay and skew, r64 at SS
     - 327.5 and 35.7 ps
     - 321.9 and 46.6 ps
   * - Insertion delay and skew, r64 at FF
     - 228.5 and 35.7 ps
     - 224.1 and 44.2 ps
   * - Insertion delay and skew, r32 at SS
     - 328.2 and 35.7 ps
     - 321.6 and 46.5 ps
   * - Insertion delay and skew, r32 at FF
     - 228.2 and 35.6 ps
     - 223.1 and 44.1 ps
   * - Cells routed, SLVT share
     - 79,432, 5.0%
     - 78,873, 5.3%
   * - Hold buffers
     - 7,009
     - 6,343
   * - Rate switch at SS, narrowest phase
     - low 499.458 ps
     - low 499.325 ps
   * - Rate switch at FF, narrowest phase
     - high 499.605 ps
     - high 499.657 ps

The worst IR drop moved to a memory's clock driver (``clock_macro_driver_0``)
and stays under about half of the limit. The new layout's tree spreads its registers over
46.6 ps, within the 80 ps limit. The project's own checks on the layout:
clock tree 8 passed, SLVT share 1 passed, floorplan, M7 reservation and scan
chains 28 passed (0 of 23,295 M7 signal shapes on a reserved track), scan
flush 17 passed, four-state reset 28 passed, hand-off views 31 passed.
``make signoff`` still ends in failure, because the rate-switch test misses on
the netlist.

The three worst paths of each mode at the final stage
(``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack ps
     - From, to
     - Class, what limits it
   * - setup r64 SS
     - +31.9, +32.6, +33.1
     - ``sl_valid`` to ``u_script_load.sw_data[192]``, ``[171]``, ``[110]``
     - port to script load: the input budget counts from the mean clock
       arrival and these registers are clocked early in the tree
   * - setup r32 SS
     - +451.0, +451.8, +452.3
     - the same three paths
     - port to script load, at twice the period
   * - setup shift SS
     - +88.9, +647.8, +648.2
     - ``core_rst_n`` to ``u_clock_mux.u_en64_meta``, ``u_en64_sync``,
       ``u_en32_sync``
     - reset port to the enable synchronizers, under their maximum delay
   * - hold r64, r32, shift FF
     - +10.8, +11.1, +11.1
     - ``u_calendar.i2_due[4]`` to ``[3]``, ``u_calendar.i2_slot[2]`` to
       ``[3]``, ``u_window.sel1_q[5]`` to ``[9]``
     - scan shift between neighbouring flops, held by the 10 ps hold margin
       of the repair

The sign-off command read ``sl_valid`` to ``u_script_load.sw_data[110]`` as the
worst setup path in r64 at SS, at +17.9 ps, and ``u_calendar.i2_due[4]`` to
``[3]`` as the worst hold path, at +10.7 ps at FF.

Run ``release-2``
-----------------

After the figures of ``closure-2`` were committed (commit 72223b5),
``signoff run signoff/txsched.toml -j 8 --release`` ran on the same build
(42 minutes):

.. code-block:: text

   PASS  record       18 of 18 items passed
   figures: setup_slack_ns=0.017901 hold_slack_ns=0.010717 power_mw=124.79 synth_cells=63946 die_area_um2=47371
   SIGNOFF PASS txsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the run passed, with the figures of ``closure-2``.

Mutants
-------

The mutant check of ``closure-2`` and ``release-2`` passed its bars, 27 of 30
over all modules and 19 of 20 in control logic, with four survivors. Two
gained tests (commit 108b189):

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Check added
   * - ``u_clock_mux.core_ready_q`` inverted
     - the mux follows ``ll_rate64`` at once, without the four cycles on the
       old clock with ``sl_ready`` low, so a script beat taken then is lost
     - ``rate_switch``: a held host beat goes out in the second cycle of the
       switch to 32, and every run checks that a script beat leaves
       ``sl_ready`` low in the next cycle
   * - ``u_calendar.buffer[142]`` stuck at 1
     - a TLP queued behind four in the lookahead leaves early
     - ``calendar`` phase 5: the second of two uncontended timed records of
       one stream may not reach the port earlier than due+3 allows, counted
       from the first one's due+5 (4 cycles with the mutant, at least 5
       allowed, 7 from the design)

Each new check was run on the sign-off command's mutated netlist with that
mutant on and failed there, and the mutant check then caught both (run
``bench-mutants``: 29 of 30 over all modules, 19 of 20 in control logic, one
of them proved equivalent). Bench, coverage (lines 97.7%, branches 96.9%) and
the netlist simulations (24 of 24) passed with the new checks. Two survivors
stay:

- ``u_credits.g_vc[3].g_cls[1].data_next[5]`` stuck at 0 in the fast
  headroom flag. The flag compares the count against 128, so bit 5 never
  changes it (all 65,536 values of the count were compared). The sign-off
  command's proof did not settle it in its time.
- ``u_calendar.i2_append`` stuck at 1 in the walk's hold. It delays the
  walk by one cycle only while the walk catches up, after a ``CAL_CFG``
  write or after the lists have emptied. A scratch case put a delay-4 TLP on
  the port at due+6 instead of due+5, inside the d+10 limit, but the bench
  cannot fix the due cycle from the ports closely enough to tell the two
  apart, so no check was added.

The new checks rest on narrow timing. The lookahead case catches its mutant
only while the fifth TLP lands in lookahead entry 3, and the rate-switch case
only with the present synchronizer depth. If either moves, the checks still
hold for the design but may stop catching the mutant.

Rate-switch phases
------------------

The rate-switch test on the final netlist still finds one phase of the 1 GHz
clock under 500 ps. The phases of each cycle add up to the period, so both
reach 500 ps only with exactly equal rise and fall delay along the whole
clock path. The SDF files of the ``closure-2`` layout give these stages for
the 64 branch (``make rate-switch-stages``), and their sum equals the
measured distortion at both corners:

.. list-table:: Fall minus rise delay along the 64 branch (ps)
   :header-rows: 1

   * - Stage
     - SS
     - FF
   * - port wire, from the bench's port driver
     - -0.698
     - -0.163
   * - port buffer ``BUFx6f`` (SLVT)
     - +0.970
     - +0.136
   * - wire to the branch gate
     - +0.010
     - +0.015
   * - branch gate ``ICGx1`` (SLVT), enabled
     - +0.291
     - +0.124
   * - combining gate ``AO221x1`` (SLVT), A2 to Y
     - +0.102
     - -0.455
   * - high phase minus 500 ps
     - +0.675
     - -0.343

The sign changes between the corners, mainly in the combining gate. Two
attempts had chosen the gates for matched edges (RVT, then SLVT). The third
(``make rate-switch-sweep``, run ``pulse-sweep``) tried every size and
threshold of the three cells on the final layout and its parasitics, one
stage at a time, and read both phases from the SDF of each variant:

.. list-table:: High phase of the 1 GHz clock at the mux output (ps)
   :header-rows: 1

   * - Variant
     - SS
     - FF
   * - layout cells (``BUFx6f``, ``ICGx1``, ``AO221x1``, all SLVT)
     - 500.675
     - 499.657
   * - port buffer, 15 variants
     - 500.331 to 505.859
     - 499.516 to 500.465
   * - branch gate ``ICGx1`` in RVT
     - 499.558
     - 499.212
   * - branch gate ``ICGx1`` in LVT
     - 500.213
     - 499.490
   * - branch gate, 9 variants
     - 499.558 to 501.318
     - 499.212 to 499.657
   * - combining gate, 6 variants
     - 500.675 to 509.171
     - 499.657 to 501.735

In every variant the high phase at SS lies at least 0.35 ps above the one at
FF, and each change that raises the FF phase raises the SS phase more. Sums
of the single-stage changes, which were not laid out, bring the larger miss
down to about 0.5 ps (``ICGx1`` in LVT) but never to zero at both corners,
which the 500 ps limit asks for. The port wire term also comes from the
bench's port driver, so the distortion in the chip depends on the driver that
the top gives the clock ports. The layout keeps its cells, and the item stays
open in ``signoff/pending``.

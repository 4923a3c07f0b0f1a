Closing runs
============

Run ``closure-1``
-----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone of
commit 75ddea1 with an empty build folder: the flow to GDS, the whole sign-off
run in all three modes, the project's own checks and the hand-off views. The
sign-off command passed 26 checks and failed two:

.. code-block:: text

   FAIL  electrical   slew/r64/SS: 28 pins over; worst rebuffer13039/A 0.4258 ns (at most 0.32), scan_en_buf_0_129/A
   FAIL  gatesim      final/test=workload: fails from seed1: ERROR cycle 2: ll_tx_hdr_valid is 2'b10 (and 11 more runs)
   PASS  ir           drop/VDD 1.7866 %, 12.5 mV at clkbuf_leaf_0__016777_; drop/VSS 2.072 %, 14.5 mV
   PASS  drc          no marker in the 101 windows drawn
   figures: setup_slack_ns=0.004382 hold_slack_ns=0.010027 power_mw=124.72 synth_cells=63946
   SIGNOFF FAIL txsched (not signed off): 26 passed; failed: gatesim, electrical

Causes and fixes:

- electrical: hold repair in shift mode at the clock-tree stage had made the
  scan enable trunk buffer ``scan_en_buf_0_139`` an HB1xp67 delay cell and
  moved it 75 um, and its seven loads then saw 426 ps of slew. The scan enable
  buffers are now don't-touch once the tree is connected (commits 1278101 and
  58009f1); repair can still buffer their nets.
- gatesim: from the first random start, the header valids read 2'b10 in
  cycles 2 to 4, while the core reset was asserted but the clock mux had not
  yet started the core clock, so their synchronous reset had not acted. The
  bench now judges that rule with ``ll_tx_valid`` high or eight cycles after
  the reset release, as it judges the converse (commit bb797f1). The netlist
  simulations of the ``closure-1`` layout then passed 24 of 24.
- scan flush on the final netlist: repair had put an inverter pair on the
  ``scan_mode`` net, and the chain tracer followed buffers alone to the
  ``scan_out`` gates. It now follows inverter pairs (commit d56ccc6) and
  traces all sixteen chains of that netlist.
- equivalence in CI: the reference kept element names for arrays while
  synthesis names them by index and bit, so the prover found no register
  relation (no proof). The reference now takes the same naming (commit
  70ee070), and the proof passes.

The rate-switch test on the final netlist delivered every TLP once and in
order at SS and FF. The narrowest phase at the mux output was 499.513 ps
(low) at SS and 499.616 ps (high) at FF, under the 500 ps limit.

Run ``release-1``
-----------------

From a clean clone of commit 58009f1 with an empty build folder,
``make signoff`` built the layout and ran the project's own checks and the
hand-off views. Its sign-off call with ``--release --record`` stopped at once,
because the command records figures only in a run of its own. The figures of
``closure-1`` were therefore committed as ``runs/signoff.csv`` and
``signoff run signoff/txsched.toml -j 8 --release`` ran on the same build
(37 minutes):

.. code-block:: text

   FAIL  electrical   slew/r64/SS: 8 pins over; worst u_reset_core.u_bypass/A2 0.3639 ns (at most 0.32), rebuffer12048/A 0.3619 ns
   PASS  slack 66 of 66, gatesim 24 of 24, ir, drc, lvs, rtl, equiv, crossings, clocks, record 18 of 18, goals, and 17 more
   PASS  ir           drop/VDD 1.108 %, 7.76 mV at clock_macro_driver_8; drop/VSS 1.3581 %, 9.51 mV at _081329_
   figures: setup_slack_ns=0.002689 hold_slack_ns=0.009126 power_mw=124.66 synth_cells=63946 die_area_um2=47371
   SIGNOFF FAIL txsched (not signed off): 28 passed; failed: electrical

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, latest register and skew
     - r64 327.5 and 35.7 ps at SS, 228.5 and 35.7 ps at FF; r32 328.2 and
       35.7 ps at SS, 228.2 and 35.6 ps at FF (8 passed)
   * - SLVT share
     - 5.0% of 79,432 cells
   * - Floorplan, M7 reservation, scan chains (routed)
     - 28 passed; 0 of 21,634 M7 signal shapes on a reserved track
   * - Scan flush, four-state reset on the final netlist
     - 17 passed; 28 passed
   * - Rate switch, RTL
     - pass: 500.000 ps high and low, 1,987 of 1,987 TLPs, 4,770 cycles
   * - Rate switch, final netlist at SS
     - miss: low 499.458 ps, high 500.542 ps; 1,987 of 1,987 TLPs, none
       doubled, lost or out of order; no timing check violation after the
       reset release
   * - Rate switch, final netlist at FF
     - miss: high 499.605 ps, low 500.395 ps; TLPs as at SS
   * - Hand-off views
     - 14 views and the manifest, view check 31 passed

The three worst paths of each mode, from the final stage's reports
(``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack ps
     - From, to
     - Class, what limits it
   * - setup r64 SS
     - +1.6, +1.7
     - ``sl_valid`` to ``u_script_load.sw_data[176]``, ``[201]``
     - port to script load: the input budget counts from the mean clock
       arrival and these registers are clocked early in the tree
   * - setup r64 SS
     - +2.6
     - ``u_apb_regs.u_bridge.addr_q[3]`` to ``u_apb_regs.u_core.cfg_cpl_resp[120]``
     - APB bridge to core registers, a register file decode across the west half
   * - setup r32 SS
     - +420.6 to +422.0
     - ``sl_valid`` to ``u_script_load.sw_data``
     - port to script load, at twice the period
   * - setup shift SS
     - +120.6
     - ``core_rst_n`` to ``u_clock_mux.u_en64_meta``
     - reset port to the enable synchronizer, under its maximum delay
   * - hold r64, r32, shift FF
     - +10.6, +11.0, +11.0
     - ``u_window.src_count_q[2]`` to ``[15]``; ``u_calendar.i2_due[17]`` to
       ``[19]`` and ``[18]`` to ``[22]``
     - window and calendar counters, register to register beside each other,
       held by the 10 ps hold margin of the repair

The sign-off command read setup +2.7 ps (r64 at SS) and hold +9.1 ps (r32 at
FF). Hold repair added 7,009 delay cells over the clock-tree, routing and ECO
stages.

The electrical miss is on ``scan_mode``, which the timer holds constant in
every mode and so gives no slew. Timing repair at the clock-tree stage had
split the net behind two INVx1 inverters, and sign-off, which computes the
slew of constant nets too, read 364 ps at SS on eight of their loads. Two
attempts after the release did not close it, each judged by the sign-off
command's electrical and slack checks on a new layout:

- A repair with a fifth of the slew limit in hand at global route (run
  ``slew-margin``) changed nothing, since the flow sees no slew on the net at
  all: the same eight pins at 360 ps.
- Keeping timing repair off the ``scan_mode`` net from placement on (run
  ``scan-mode-net``) left the port alone to drive 23 loads across the south
  of the core: 23 pins at up to 393 ps, worse. Slack stayed met (setup
  +3.6 ps, hold +10.6 ps).

The port is under case analysis, so the flow's port buffering passes it over.
The third attempt, which closed the item, is recorded in
``runs/015_scan_mode_slew.rst``.

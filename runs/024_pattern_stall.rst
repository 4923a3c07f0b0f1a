Pattern writes during an output stall, on a new layout
=====================================================

One RTL defect of release 1.6 was reported at the ports after run
``closure-13``: pattern beats taken on ``sl`` while ``ll_tx_ready`` was low
were lost at a later core reset. Its mend needs a new layout, and that
layout also had to bring the 1 GHz phases at the clock mux output back to
at least the figures listed for the rate-switch miss. This record gives the
cause and fix of each, and the runs that followed.

Pattern beats lost at a core reset
----------------------------------

A pattern write takes the four banks of the pattern store either when no
read wants them or, scheduled three cycles ahead, at most once in 16
cycles. Both paths required that no payload read was held. While
``ll_tx_ready`` was low with the output, beat, row and memory stages full,
the read at the memory stage was held in every cycle, so no write could go.
Up to three beats taken on ``sl`` then waited in the script-load input,
middle and write registers for the whole stall, and a core reset cleared
them, hundreds of cycles after they were taken.

A write now takes the banks at once in such a cycle (``pipe_full`` in
``rtl/packer.sv``), by either path. The held row is read again in the next
cycle, so it can move one cycle later than without the write. The output's
three transfers and the beat and row registers stand ahead of it, and they
still leave one a cycle when ``ll_tx_ready`` rises, so the held row and every
beat behind it leave in the same cycle as without the write. A second such
write comes only once the output is full again. Such a write displaces no
read, so it is not counted in ``STAT_PAT_STALL``. The interface
specification (Requests that meet) now says that the write takes the banks at
once during such a stall and that ``sl`` keeps its rate.

The phase ``reset_pattern_stall`` at the end of the ``reset_core`` run
follows the case reported: engine 0 loops on one-beat writes, the output
stalls, three beats are written to pieces 100 to 102, a core reset follows
with ``ll_tx_ready`` still low, and engine 1 then reads the pieces.

.. list-table:: Rounds of ``reset_pattern_stall``
   :header-rows: 1
   :widths: 34 33 33

   * - Round
     - Packer before the mend
     - Mended packer
   * - 0 to 2: beats 23 to 37 cycles into the stall, reset of 31 to 35 ns
       315 to 580 cycles later
     - old bytes in every piece (fails)
     - new bytes in every piece
   * - 3 to 5: ``ll_tx_ready`` falls 2, 3 and 4 cycles after the first beat
       is taken, so a write is already scheduled when the pipeline fills
     - old or mixed bytes (fails)
     - new bytes
   * - 6: eight beats back to back 40 cycles into the stall, taken within
       16 cycles
     - 3 of 8 taken within 400 cycles (fails)
     - taken in 15 cycles
   * - 7: 27 short stalls ending 1 to 9 cycles after a beat is taken, 4-beat
       and 1-beat payload TLPs in flight, no reset
     - not reached (the run has failed before)
     - 0 errors under the bench's order, payload and first-beat checks

Rounds 3 to 5 and 6 were added for two mutants of the mended packer that
survived rounds 0 to 2: without ``pipe_full`` in the scheduled path, rounds 3
to 5 read old bytes (15 errors), and without it in the free path, round 6
takes 72 cycles against 16. A packer that skips the re-read of the held row
after such a write fails round 7 (3 errors). Round 7 cannot see from the
ports whether a write took the banks during the hold; a probe of the
internal signals showed that it did in 21 of the 27 stalls, with
``ll_tx_ready`` rising 0 to 6 cycles after the write. The bench checks a
first beat against its header, and a one-cycle gap between later beats of
one TLP would pass it, since the interface specification allows such gaps.
Rounds 3 to 5 reach the scheduled path only at leads of 2 to 4 cycles, so a
change of the packer's depth could stop them from exercising it.

The least low time of ``core_rst_n``
------------------------------------

An APB read that the core had already served could complete with
``apb_pslverr`` = 1 and read data 0 when ``core_rst_n`` was low for only a
few nanoseconds: the core restarted and served the same request again, with
the request still high, before the bridge's reset synchronizer saw the
reset, and the bridge sampled the reloaded response. With ``core_rst_n`` low
for three ``apb_clk`` cycles or more, the synchronizer ends such an access
before the core restarts. The interface specification (Resets) and the
integration notes now require at least three ``apb_clk`` cycles (30 ns), and
the new bench rounds hold the reset for 31 to 35 ns. Nothing in the RTL
changed.

Phases of the 1 GHz clock
-------------------------

The rate-switch test's narrowest phases are set by the difference between
fall and rise delay along the 64 branch of the clock mux (``make
rate-switch-stages``). On ``closure-13`` the FF high phase came to
499.608 ps, 0.024 ps below the figure listed for the miss (499.632 ps), and
``closure-11`` had 499.681 ps. The two layouts differ in the place of the
``tx64_clk`` port buffer: 1 um from its pin on ``closure-13``, 7 um on
``closure-11``. ``make rate-switch-port-buffer`` moves that buffer along its
row on the final layout with estimated wires:

.. list-table:: 1 GHz phases against the place of the port buffer, ``closure-13``'s layout (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Place of the buffer
     - low phase at SS
     - high phase at FF
   * - layout (1.0 um west of the pin), extracted
     - 499.461
     - 499.608
   * - layout, estimated
     - 499.529
     - 499.633
   * - 3.0 um west, estimated
     - 499.579
     - 499.638
   * - 5.0 um west, estimated
     - 499.613
     - 499.719
   * - 7.0 um west, estimated
     - 499.725
     - 499.774
   * - 9.0 um west, estimated
     - 499.845
     - 499.837

The longer wire slows the edges into the buffer and into the branch gate,
and both short phases widen, unlike the cell changes of run ``pulse-sweep``,
which moved the two phases against each other. Each um costs about 0.8 ps
of insertion delay. The buffer is now placed 7 um west of the pin and fixed
(``flow/place.tcl``), which puts it where ``closure-11`` had it by chance.

Hold buffers and the memory clock wires
---------------------------------------

Run ``closure-14a`` (clean clone of e1cc63e, the mend and the port buffer)
passed every sign-off check that it reached, but the project's count came to
1,684 named hold buffers against 1,300, 546 of them on memory inputs. The
completer's two register files at the north edge had their clocks 41.1 and
10.0 ps after the register mean, on unrepeated stage-2 wires of about 200 um,
the cause that ``runs/023_calendar_window.rst`` traced and left in the flow.
``flow/cts.tcl`` now puts a repeater every 60 um along each memory clock
wire. On ``closure-14a``'s placement (run ``hold-t3``) that took 9 repeaters,
brought the two memories to 29.3 and 48.8 ps ahead of the mean, and gave
1,191 named hold buffers (69 on memory inputs), r64 setup at 909 ps of
+16.9 ps in the flow, and phases of 499.446 ps (SS low) and 499.757 ps (FF
high). The register files' estimated edges are still 95 to 98 ps at SS.

Layout runs
-----------

.. list-table:: Runs of this repair (sign-off figures at 1.0 GHz unless named)
   :header-rows: 1
   :widths: 14 20 66

   * - Run
     - Commit
     - Result
   * - ``closure-14a``
     - e1cc63e (clean clone)
     - ``make signoff``: flow r64 setup at 909 ps +16.0 ps; clock insertion
       343.4 ps; phases 499.435 ps (SS low) and 499.760 ps (FF high); 1,684
       named hold buffers (miss). Stopped in the 1.0 GHz call, after 23
       checks had passed and before the timing audits, for the hold count.
   * - ``hold-t3``
     - 2efd11a flow on ``closure-14a``'s placement
     - clock tree to final stage: 9 memory clock repeaters; 1,191 named hold
       buffers; flow r64 setup at 909 ps +16.9 ps; phases 499.446 and
       499.757 ps
   * - ``closure-14``
     - 2efd11a (clean clone)
     - ``make signoff``: the same figures as ``hold-t3`` in every flow stage.
       ``SIGNOFF PASS txsched: 28 passed``, goals 6 of 6;
       ``SIGNOFF PASS txsched_fast: 28 passed``, goals 5 of 5 (r64 setup at
       SS +13.9 ps at 909 ps, 132.87 mW); the project's checks fail only on
       the rate-switch phases

Sign-off of ``closure-14`` at 1.0 GHz, against ``closure-13``:

.. code-block:: text

   SIGNOFF PASS txsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/r64/SS pass 0.1049 ns (at least 0), sl_valid to u_script_load.sw_data[86]$_DFFE_PP_/D
   slack hold/shift/FF pass 0.005459 ns (at least 0), u_apb_regs.u_bridge.wdata_q[7]$_DFFE_PP_/QN to u_apb_regs.u_core.cfg_eng_stop[3]$_SDFF_PP0_/D
   ir drop/VDD pass 1.0243 % (at most 3), 7.17 mV at u_calendar.u_hdr_hi.u_mem (71.545, 80.784)
   goals power_mw pass 125.36 (at most 131)
   goals cell_area_um2 pass 11864 (at most 12100)

.. list-table:: ``closure-14`` against ``closure-13``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``closure-13``
     - ``closure-14``
   * - r64 setup at SS, 1.0 GHz / 909 ps
     - +109.2 / +18.2 ps
     - +104.9 / +13.9 ps
   * - hold at FF / SS
     - +6.4 / +25.0 ps
     - +5.5 / +26.7 ps
   * - cells after synthesis / final
     - 65,977 / 78,168
     - 66,362 / 78,473
   * - cell area / function
     - 11,847.9 / 11,615.0 um2
     - 11,864.4 / 11,633.3 um2
   * - power at 1.0 GHz / 1.1 GHz
     - 125.30 / 132.80 mW
     - 125.36 / 132.87 mW
   * - clock insertion r64 at SS / skew
     - 343.2 / 28.4 ps
     - 338.5 / 24.0 ps
   * - named hold buffers (scan shift)
     - 1,144 (63)
     - 1,191 (65)
   * - rate switch 1.0 GHz, SS low / FF high
     - 499.461 / 499.608 ps
     - 499.446 / 499.757 ps
   * - rate switch 1.1 GHz, SS low / FF high
     - 453.961 / 454.108 ps
     - 453.946 / 454.257 ps

The project's checks on ``closure-14`` (``make -k`` on the same build while
the command ran) pass except the four rate-switch phases, which stay listed
in ``tb/pending`` with these figures, now above the listed ones at both
corners and both grades. The static drop at 909 ps failed on its first try
because the 1.0 GHz call had not yet written the activity it reads, and
passed when run again after it (1.94% VDD, 1.91% VSS).
``make signoff``'s own pass over the checks after both calls failed only on
the rate-switch targets. No release run was made on this build.

The 909 ps setup fell from +18.2 to +13.9 ps. The worst path is the same
kind on both layouts, from ``sl_valid`` into the script-load register
(``sw_data[6]`` on ``closure-13``, ``sw_data[86]`` on ``closure-14``); the
cause of the 4.3 ps was not traced.

First whole sign-off run
========================

The sign-off command ran every check once on the routed layout of the
``slack-electrical`` flow (netlist of commit eef17e7's RTL, memory clock
drivers renamed apart from their nets), in all three modes, in 38 minutes on
eight threads. It gave SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   PASS  bench, coverage, mutants, design, structure, crossings, equiv
   PASS  placement, macros, grid, routing, power, lvs
   PASS  slack 66 of 66, electrical, clocks 21 of 21, sdc, constrained, exceptions, corners, goals
   FAIL  rtl        1261 of 15226 registers' next states differ from the RTL
   FAIL  gatesim    every run, from the all-ones start
   FAIL  ir         drop/VDD 4.5594 % (at most 3); drop/VSS 4.4364 %
   FAIL  drc        rule/V0.M1.AUX.3: 1 marker at (38.71, 251.50)
   ERROR record     no runs/signoff.csv yet
   figures: setup_slack_ns=0.021531 hold_slack_ns=0.01053 power_mw=124.77
            die_area_um2=47371 core_area_um2=45459 synth_cells=65700

The first try of this run stopped at once: the netlist written from the layout
gave the memory clock drivers and their nets the same names, which the
sign-off's netlist reader refuses. The drivers were renamed in the clock-tree
stage and the back end was run again (six minutes, same figures).

Causes found so far:

- rtl: synthesis renamed the window's age matrix and the packer's bank address
  registers, so 178 RTL registers have no partner and the bank address pins of
  the pattern store are unmatched. The project's equivalence run proves the
  placed netlist equal to the RTL with registers free. Not yet fixed.
- gatesim: the bench judged a header transfer in the first cycle, before the
  first core reset had acted on an all-ones start. The bench now judges
  nothing before that reset; not yet rerun on the netlists.
- ir: the static drop peaks at the north-east register files, fed from the
  nine M9 pin shapes only. Not yet fixed.
- drc: one via marker, not yet traced.

Each stands in the pending list with its figure. Not run here: the rate-switch
test on the routed netlist with delays.

RTL freeze
----------

The RTL is frozen at commit eef17e7, the RTL of this run. The outline that the
52% utilization and the 1.6:1 ratio gave is a die of 172.854 x 274.050 um
(47,371 um2) around a core of 168.534 x 269.730 um (45,459 um2).

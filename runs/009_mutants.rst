Mutants
=======

The first mutant run of the sign-off command, on the bench that passed all
twelve runs, caught 22 of 30 mutants over all modules (the bar is 26) and 17
of 20 in control logic (bar 14). Each survivor pointed at a rule of the
specification that no run exercised:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Check added
   * - VC0 non-posted data count stuck saturated
     - non-posted TLPs with payload ignore their data credits
     - ``credits``: non-posted writes on VC0 and VC3 against 24 data credits
       each, stopped exactly at the credit boundary
   * - replay cost bit stuck low
     - some payload lengths under-count their replay space
     - ``credits``: writes of 13 to 60 DW from all four engines against 40
       units of replay space, stopped exactly at the boundary
   * - window order bit of entry 6
     - a read looks posted and holds its source's later writes
     - ``ordering``: the owner's read lands in entry 6 behind reads without
       credit, and its later writes and completion must pass it
   * - slot 1 eligibility of entry 10
     - slot 1 takes the entry that slot 0 took
     - ``ordering``: a lone eligible completion in entry 10, which must leave
       once
   * - calendar walk and insertion (three mutants)
     - nodes appended to the slot being walked are lost or reordered
     - ``calendar``: 16-cycle slots with several nodes a slot and appends
       during the walk
   * - rate controller switch state
     - the acknowledge follows without the ports held
     - every switch: ``sl_ready`` and ``ll_rx_ready`` low until
       ``ll_rate_ack`` follows
   * - APB test clock mux select
     - ``apb_clk`` reaches the APB domain in scan mode
     - ``registers``: in shift mode with ``scan_clk`` low, an APB access must
       not complete

After these checks the run caught 29 of 30 and 19 of 20 (bench folder
``bench_mut``, sign-off output ``so_mut2``, 233 s). Two mutants survive:

- The VC3 non-posted data headroom flag with bit 5 of the count stuck at 0.
  The flag compares against 128, so bit 5 never changes it. The sign-off's
  proof did not finish within its minute on this design, so it stays a
  survivor.
- A calendar select that can cost the walk one cycle once a round after an
  output stall. Uncontended releases do not change, and the specification
  bounds latency only without contention, so no check follows from it.

Design review
=============

The plan was reviewed twice against the requirements before design work. Each
finding was shown with a failing case, and the plan was fixed as below. R1 to
R18 come from the first review and S1 to S6 from the second. Bench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The lookahead reads a head and tail table in a register file every
       cycle, so an insertion never gets the read port, and appending to a list
       writes the next-pointer memory twice.
     - high
     - Slot head, tail and occupancy in flops, next pointers alone in one
       register file, one write to each memory an insertion.
     - ``+test=calendar``, one timed TLP a cycle from all four engines into a
       few slots, each release checked against 10 cycles
   * - R2
     - Two rounds share a slot list, so a TLP due at cycle 136 waits behind one
       due at cycle 264.
     - high
     - Slot width of 2\ :sup:`k` cycles and delays of 1 to 127 slots, so every
       node of a list is due in the same round.
     - ``+test=calendar`` at k = 0 and 3 with delays of 1, 64 and 127 slots,
       and an illegal delay counted
   * - R3
     - An injection due inside the lookahead waits for the next walk and
       reaches the port 12 cycles after its due time.
     - medium
     - It goes straight into the lookahead buffer at its due position.
     - ``+test=calendar`` with delays of 0 to 9 cycles, each checked against
       10 cycles
   * - R4
     - A pattern read returns one 512-bit row, so an unaligned payload needs
       two rows and short TLPs halve the beat rate.
     - high
     - Four banks interleaved by 16 bytes with separate addresses, pattern
       offsets in 16-byte units.
     - ``+test=offsets``, one-beat TLPs at every 16-byte offset, and the beat
       rate of ``+test=workload``
   * - R5
     - A beat carries one TLP, so short writes from four engines give one TLP
       a cycle.
     - medium
     - None. The requirement is two headers and one beat a cycle, and two
       payloads in a beat would need two pattern reads a cycle. The rule is
       stated in the interface specification.
     - ``+test=workload``, one-beat TLPs paired with header-only TLPs
   * - R6
     - Requests without NP credit fill the shared window and stop every other
       source.
     - high
     - Streams by source, VC and class with the PCIe passing rules, one
       reserved entry a source, at most half of the shared entries a source.
     - ``+test=ordering``, NP credit held at zero for 200 cycles while posted
       TLPs and completions flow, and ``formal/credit_messages.m``
   * - R7
     - Single-shot descriptors in a single-port memory give half a header a
       cycle, and reads that always win starve host loads.
     - medium
     - Two-descriptor prefetch, address and tag advanced per repeat, write
       rules with bounded waits, rates stated.
     - ``+test=host_load``, rate of single-shot descriptors and ``sl_ready``
       low time during traffic
   * - R8
     - The headroom subtract sits in the pick loop (about 37 levels, 1.0 ns at
       SS), and a two-cycle exact compare overspends near exhaustion.
     - medium
     - Flags registered from the counts at four maximum TLPs, exact compare
       below them, a VC and class blocked for the two cycles after its pick.
     - Placed timing of the loop at SS (run ``place-w11``, r64 +36.9 ps with
       ideal clocks), ``+test=credits`` at
       exhaustion, and ``formal/pick_pipeline.m``
   * - R9
     - The core clock stops in reset, so synchronously reset handshake outputs
       keep their last value and the link layer takes one header every cycle.
     - high
     - Handshake outputs gated by the asynchronously asserted reset, at least
       two edges for the synchronous resets after the clock restarts.
     - ``+test=reset_core`` and ``+test=reset_apb``, each reset alone in
       mid-traffic with an access in the first cycle after it ends, and the
       four-state reset simulation
   * - R10
     - After a core reset alone the counts are zero while the partner holds its
       grants, so the first TLP waits for ever.
     - high
     - ``ll_cr_resync`` until the link layer has re-sent its credits and replay
       space.
     - ``+test=reset_core``, traffic resumes after the re-send, and
       ``formal/credit_messages.m``
   * - R11
     - Without a handshake the PHY can stop ``tx64_clk`` within 3 ns of
       ``ll_rate64`` falling, the 64 enable stays high and the core clock never
       returns.
     - high
     - ``ll_rate_ack``. The link layer stops before a switch and resumes after
       the acknowledge, and a PLL stops only after it.
     - ``tests/rate_switch_tb.sv`` with PLLs that stop at the earliest allowed
       moment, and ``+test=rate_switch``
   * - R12
     - Rise and fall delays of the mux cells differ, so one phase of the 1 GHz
       clock falls below 500 ps in a netlist run with delays.
     - medium
     - Combining gate chosen for matched rise and fall (``AO221x1``, 64 branch
       on A2, in SLVT). The limit is kept, and a measured shortfall is listed
       with its figure.
     - ``make rate-switch`` on the RTL (500 ps high and low) and on the routed
       netlist with SS and FF delays (run ``closure-2``): low 499.325 ps at
       SS and high 499.657 ps at FF, both listed misses, every TLP once and
       in order
   * - R13
     - The 350 ps insertion limit has no margin, with 330 um to the far corners
       and 320 to 380 ps at SS by stage.
     - high
     - Stage budget, SLVT trunk on M6 and M7 with double width and spacing,
       no small ICG driving many flops, first tree held to 320 ps.
     - The project's skew and insertion script on the final layout, both
       PLL ports, SS and FF (run ``closure-2``: 321.9 ps and 46.6 ps of skew
       at SS in ``r64``)
   * - R14
     - 50 ps of hold on about 2,000 macro inputs against 40 ps clock-to-Q at
       FF needs 2,000 to 4,000 hold buffers.
     - medium
     - Macro clock pins on an earlier tap, launching flops beside the macros,
       hold buffers in the cell estimate.
     - Hold at FF in the whole sign-off run, with the buffer count in its run
       record (run ``closure-2``: 6,343 hold buffers, hold met at every
       corner)
   * - R15
     - Asynchronous clock groups would remove the bounds that every crossing
       must keep.
     - medium
     - No clock groups. A maximum delay ignoring clock latency and a hold false
       path for each crossing, each with a written reason.
     - ``signoff run --early`` on the placed layout (passes in all three
       modes) and the sign-off command's crossing check
   * - R16
     - Index FIFOs for 128 requests per class need about 7,000 flops, and a
       shorter response time mid-traffic breaks the arrival order.
     - medium
     - Per-class linked lists with next pointers in flops (about 1,000),
       response times writable only while the completer is empty.
     - ``+test=completer`` with mixed classes, and ``+test=registers`` with a
       rejected ``CPL_RESP`` write while busy
   * - R17
     - Sixteen chains of 650 hold fewer flops than the listed state.
     - low
     - Sixteen ports kept. The design holds 15,368 scan flops at 11 window
       entries, so the specification now asks for the APB domain in a chain
       of its own and fifteen core chains balanced within one flop, each at
       most 1,040 flops.
     - ``make scan-flush`` through every chain of the placed and the final
       netlist (17 passed) and the floorplan check's chain items (run
       ``closure-2``: 1,019 to 1,020 and 80)
   * - R18
     - M5 is vertical, so only M6 can cross the outer pattern column.
     - low
     - Plan corrected.
     - The floorplan check (M6 channels of 12.3 um over the pattern store),
       and global routing of the placed design without overflow (layout run
       ``real4``)
   * - S1
     - Two picks of different VCs or classes each pass their own check and
       together overrun the shared replay space.
     - high
     - A headroom flag for the replay space. Below it, one pick a cycle, none
       in the next cycle, and an exact compare.
     - ``+test=credits`` with the replay space near exhaustion and picks on
       different VCs, and ``formal/pick_pipeline.m``
   * - S2
     - A walk that falls behind releases a new injection in its slot almost a
       full turn early.
     - high
     - Every node holds its full due time. A walk stops at the first node not
       yet due inside the lookahead and leaves it as the slot's head.
     - ``+test=calendar`` with the walk held back by a full lookahead buffer
       while new TLPs enter the slot being walked
   * - S3
     - Script-load beats are lost while the core clock stops for a rate switch.
     - high
     - The request is synchronized into the core, ``sl_ready`` and
       ``ll_rx_ready`` fall first, the mux gets the request four cycles later,
       and ``sl_ready`` rises once ``ll_rate_ack`` follows.
     - ``tests/rate_switch_tb.sv`` with host loads across every switch, and
       ``+test=rate_switch``
   * - S4
     - A core reset between a header and its last beat makes the link layer
       pair later payload with the wrong header.
     - high
     - The rise of ``ll_cr_resync`` is also an abort. The link layer discards
       every incomplete TLP and its re-sent credits account for them.
     - ``+test=reset_core`` with the reset between a header and its last beat,
       and ``formal/credit_messages.m``
   * - S5
     - Nothing tells the block that the credit re-send is complete.
     - high
     - New input ``ll_cr_resync_done``, the only event that lowers
       ``ll_cr_resync``.
     - ``+test=reset_core`` and ``formal/credit_messages.m``
   * - S6
     - A pattern load always wins the banks and can stop payload for hundreds
       of cycles.
     - medium
     - While payload reads are pending a pattern write takes the banks at most
       once in 16 cycles, and the waiting beat stays in the script-load
       register with ``sl_ready`` low.
     - ``+test=host_load`` with pattern loads during payload traffic, checked
       against ``STAT_PAT_STALL``

``+test=stalls`` holds ``ll_tx_ready`` low with headers sent ahead of their
beats. ``ll_tx_ready`` reaches only the skid select and two registered flags
taken from the skid's next state: two entries held, which stops picks, and
three held, which stops the beat pipeline. The
protocol models are described in :doc:`protocol_models`.

Interface specification
=======================

This page specifies what you see at the ports and registers of ``txsched``,
fully enough to verify the block from it. The design behind it is in
:doc:`plan`.

Every ``ll_`` and ``sl_`` signal is synchronous to the core clock, which is
``tx64_clk`` in ``r64`` and ``tx32_clk`` in ``r32``, except ``ll_rate64``, which
is asynchronous. A budget is an external delay. An input arrives that long
after the clock edge, and an output must be valid that long before the next
edge, so the block has the rest of the period. Budgets count from the mean
clock arrival at the port registers. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.


Ports
-----

.. list-table:: Transmit to the link layer (east edge)
   :header-rows: 1
   :widths: 22 7 8 13 50

   * - Port
     - Dir
     - Width
     - Budget (ns)
     - Function
   * - ``ll_tx_valid``
     - out
     - 1
     - 0.4 / 0.8
     - a header or a beat is present
   * - ``ll_tx_ready``
     - in
     - 1
     - 0.45 / 0.9
     - the link layer takes the bundle
   * - ``ll_tx_hdr_valid``
     - out
     - 2
     - 0.4 / 0.8
     - bit 0 for ``ll_tx_hdr0``, bit 1 for ``ll_tx_hdr1`` (never 2'b10 while
       ``ll_tx_valid`` is high or once the core reset has acted)
   * - ``ll_tx_hdr0``, ``ll_tx_hdr1``
     - out
     - 128 each
     - 0.4 / 0.8
     - headers, ``hdr0`` first in order
   * - ``ll_tx_data_valid``
     - out
     - 1
     - 0.4 / 0.8
     - a beat is present
   * - ``ll_tx_data``
     - out
     - 512
     - 0.4 / 0.8
     - beat, byte 0 in bits [7:0]
   * - ``ll_tx_data_last``
     - out
     - 1
     - 0.4 / 0.8
     - last beat of its TLP

.. list-table:: Credit returns and received requests (east edge, north end)
   :header-rows: 1
   :widths: 22 7 8 13 50

   * - Port
     - Dir
     - Width
     - Budget (ns)
     - Function
   * - ``ll_cr_valid``
     - in
     - 1
     - 0.45 / 0.9
     - credit return present
   * - ``ll_cr_vc``
     - in
     - 2
     - 0.45 / 0.9
     - VC of the return
   * - ``ll_cr_class``
     - in
     - 2
     - 0.45 / 0.9
     - 0 posted, 1 non-posted, 2 completion, 3 ignored
   * - ``ll_cr_hdr``
     - in
     - 8
     - 0.45 / 0.9
     - header credit increment
   * - ``ll_cr_data``
     - in
     - 12
     - 0.45 / 0.9
     - data credit increment (16-byte units)
   * - ``ll_cr_replay_valid``
     - in
     - 1
     - 0.45 / 0.9
     - replay-space return present
   * - ``ll_cr_replay``
     - in
     - 12
     - 0.45 / 0.9
     - replay-space increment (16-byte units)
   * - ``ll_cr_resync``
     - out
     - 1
     - 0.4 / 0.8
     - re-send every credit (see `Credit resync`_)
   * - ``ll_cr_resync_done``
     - in
     - 1
     - 0.45 / 0.9
     - one-cycle pulse, the re-send is complete
   * - ``ll_rx_valid``
     - in
     - 1
     - 0.5 / 1.0
     - received non-posted request present
   * - ``ll_rx_ready``
     - out
     - 1
     - 0.4 / 0.8
     - the completer takes the request
   * - ``ll_rx_hdr``
     - in
     - 128
     - 0.5 / 1.0
     - request header

.. list-table:: Rate, script load, APB, clocks, resets and scan
   :header-rows: 1
   :widths: 22 7 8 13 50

   * - Port
     - Dir
     - Width
     - Budget (ns)
     - Function
   * - ``ll_rate64``
     - in
     - 1
     - async
     - level, 1 runs the core on ``tx64_clk``
   * - ``ll_rate_ack``
     - out
     - 1
     - 0.4 / 0.8
     - branch running, 1 ``tx64_clk``, 0 ``tx32_clk``
   * - ``sl_valid``
     - in
     - 1
     - 0.55 / 1.1
     - script-load beat present (west edge)
   * - ``sl_ready``
     - out
     - 1
     - 0.55 / 1.1
     - the block takes the beat
   * - ``sl_addr``
     - in
     - 11
     - 0.55 / 1.1
     - target of the beat
   * - ``sl_data``
     - in
     - 256
     - 0.55 / 1.1
     - beat data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - 4 / 4
     - APB on ``apb_clk`` (south edge)
   * - ``apb_paddr``
     - in
     - 12
     - 4 / 4
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - 4 / 4
     - write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - 4 / 4
     - read data, ready, error
   * - ``tx64_clk``, ``tx32_clk``
     - in
     - 1 each
     -
     - PLL clocks, 1.0 GHz and 500 MHz
   * - ``scan_clk``, ``apb_clk``
     - in
     - 1 each
     -
     - 100 MHz each, asynchronous to the others
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, asserted low asynchronously
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, asserted low asynchronously
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - 4 (shift)
     - scan control, 0 in functional modes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - 4 (shift)
     - one bit a chain

In ``shift`` every port has a 4 ns budget against ``scan_clk``.


Transfer rules
--------------

Every transfer is valid/ready. It happens in a cycle in which valid and ready
are both high, and valid never waits for ready. Once raised, valid and its data
hold until the transfer, except that a core reset drops ``ll_tx_valid``.

**ll_tx.** Headers and beats leave on separate lanes of one bundle with one
``ll_tx_valid`` and one ``ll_tx_ready``. A transfer carries up to two headers and
up to one beat. ``ll_tx_hdr_valid`` is 2'b01 for one header, 2'b11 for two and
2'b00 for a beat alone. When ``ll_tx_ready`` is low a bundle with
``ll_tx_valid`` high holds its value. At most one header of a transfer has
payload, because a beat carries the data of one TLP.

Beats follow their headers in pick order, ``hdr0`` before ``hdr1``. The link
layer pairs them by order: it queues every header whose Fmt[1] is 1, and each
beat belongs to the oldest queued header whose last beat has not yet been seen.
``ll_tx_data_last`` ends that TLP. A beat never comes before its header. The
first beat of a TLP comes at most four cycles of ``ll_tx_ready`` high after the
transfer of its header. Later beats of one TLP may be separated by cycles
without a beat (each pattern write that displaces a read costs one).

**ll_cr.** A credit return and a replay-space return are accepted in every cycle
in which their valid is high and the core is out of reset. There is no ready.
Returns add to the counts, saturating at 4095 header credits and 65535 data
credits or replay units. A return with class 3 adds nothing. Both kinds of
return may come in one cycle.

**ll_rx.** Every header on ``ll_rx`` is a non-posted request that needs a
completion. ``ll_rx_ready`` is registered and is low when fewer than 4 of the
completer's 128 entries are free, while the core is in reset and during a rate
switch.

**sl.** ``sl_ready`` is low for at least one cycle after each beat, whatever its
target. It is also low while a beat waits for its memory, during a rate switch
and while the core is in reset.

**APB.** Each access is handed to the core over a four-phase handshake, so
``apb_pready`` comes several ``apb_clk`` cycles after ``apb_penable``. An access
during a rate switch waits while the core clock is stopped.


Formats
-------

A header is 128 bits, the same on ``ll_tx_hdr0``, ``ll_tx_hdr1``, ``ll_rx_hdr``
and in a descriptor template. DW0 is in bits [127:96], DW1 in [95:64], DW2 in
[63:32] and DW3 in [31:0], with the PCIe field positions inside each DW. The
link layer converts headers to flit mode.

.. list-table:: Header fields used by the block
   :header-rows: 1
   :widths: 18 30 52

   * - DW
     - Bits
     - Field
   * - DW0
     - [31:29], [28:24]
     - Fmt (Fmt[1] has data, Fmt[0] 4DW header), Type
   * - DW0
     - [22:20], [13:12], [9:0]
     - TC, Attr, Length
   * - DW0 (request)
     - [23], [19]
     - Tag[9] (T9), Tag[8] (T8)
   * - DW1 (request)
     - [31:16], [15:8], [7:0]
     - Requester ID, Tag[7:0], byte enables
   * - DW2, DW3 (4DW)
     - DW2 [31:0], DW3 [31:2]
     - address [63:32] and [31:2]
   * - DW2 (3DW)
     - [31:2]
     - address [31:2], DW3 unused

**Descriptors.** A descriptor is two 128-bit script-store words at 2 x index
(word 0, the header template) and 2 x index + 1 (word 1).

.. list-table:: Descriptor word 1
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [9:0]
     - length in DW, 0 means 1024
   * - [25:16]
     - gap, cycles after each TLP before the next is offered
   * - [43:32]
     - repeat count, TLPs sent from this descriptor (0 counts as 1)
   * - [57:48]
     - pattern offset, 16-byte units
   * - [61:60]
     - VC
   * - [63:62]
     - class, 0 P, 1 NP, 2 Cpl (3 is an error and is sent as P)
   * - [71:64]
     - timed delay in slots, 0 untimed, 1 to 127 timed (128 to 255 is an error
       and is used as 127)
   * - [78:72]
     - next descriptor index
   * - [79]
     - last, the engine stops after this descriptor
   * - others
     - reserved, ignored

If Fmt[1] of the template is 1 the TLP carries ``length`` DW of payload. A
length above 128 DW (0 included) is then an error, and the TLP is sent with 128
DW. If Fmt[1] is 0 the TLP has no payload, and any length is sent without error.
Every descriptor error adds one to ``STAT_ERR[15:0]`` each time an engine runs
the descriptor.

**Header fields changed by the block.** For repeat r (from 0) an engine sends
its template with these fields replaced. Every other field, including byte
enables and Requester ID, is sent as written. VC and class come from word 1 and
are not checked against TC. Word 1 must give the VC and class that the link
layer sends the TLP with, or the block charges the credits of another VC or
class.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value sent
   * - Length
     - the payload length for a TLP with data, length [9:0] of word 1 otherwise
   * - Tag
     - template tag + r, modulo 256
   * - Address
     - template address + r x L x 4 bytes, where L is the payload length in DW
       for a TLP with data (128 for an error length), and the descriptor length
       (1 to 1024) otherwise. A 4DW header adds to the 62-bit DW address in
       {DW2, DW3[31:2]}, a 3DW header to the 30-bit DW address in DW2[31:2],
       each modulo its width

The completer builds its headers in full (see `Completions`_).

**Script-load beats.**

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``sl_addr``
     - Target
   * - [10:9] = 2'b00
     - script store of engine ``sl_addr[8:7]``, descriptor ``sl_addr[6:0]``.
       ``sl_data[127:0]`` is word 0, ``sl_data[255:128]`` word 1
   * - [10:9] = 2'b01
     - pattern store, 32-byte beat ``sl_addr[8:0]``. Pattern byte 32 x index +
       i is ``sl_data[8i+7:8i]``
   * - [10] = 1
     - reserved. The beat is accepted, discarded and counted in
       ``STAT_ERR[31:16]`` at the second core clock edge after the edge that
       takes it

**Pattern store and payload.** The pattern store holds 16 KB in four banks of
256 x 128 bits, interleaved by 16 bytes. Byte A lies in chunk c = A / 16, bank
c mod 4, row c / 4, bits [8(A mod 16)+7 : 8(A mod 16)]. Payload byte j of a TLP
is pattern byte (16 x pattern offset + j) mod 16384. Beat k carries payload
bytes 64k to 64k+63 in ``ll_tx_data`` bytes 0 to 63, and bytes beyond the
length in the last beat are zero. Every repeat of a descriptor uses the same
pattern offset.


Scheduling
----------

A stream is the TLPs of one source (engines 0 to 3, calendar, completer) on one
VC in one class. Every TLP is delivered exactly once and in order within its
stream. Within one source and VC, a TLP never passes an older posted TLP or an
older TLP of its own class. Posted TLPs and completions may pass a non-posted
request, and any TLP may pass a completion of another class. Different VCs and
different sources are not ordered. A timed TLP keeps its engine's descriptor
order up to the calendar and is then in the calendar's streams.

**Engines.** An engine is started by ``ENGINE_CTRL`` at the index in its
``ENGINE_START`` register and runs descriptors in the order of their next
indices until one with the last bit has sent all its repeats. A stop takes
effect after the TLP in progress, and the engine reads as running until that
TLP has left the engine for the window or the calendar. The gap g of a
descriptor gives g idle cycles after each TLP is taken. A descriptor with any
error adds one to ``STAT_ERR[15:0]`` each time an engine runs it, however many
errors it has. Script load takes one pattern beat every two cycles and one
script beat every three.

**Data lane.** A TLP with payload is picked only when the data lane is free. A
TLP of two beats cannot follow another two-beat TLP without a one-cycle gap, so
a stream of two-beat TLPs fills two thirds of the beats. Every other length
runs without gaps.

**Window.** The window has ``WINDOW_ENTRIES`` entries (11, legal 8 to 24). Each
source has one reserved entry and holds at most 1 + (``WINDOW_ENTRIES`` - 6) / 2
entries. Up to two entries enter a cycle, round-robin over the sources that
offer. Slot 0 takes the oldest eligible entry and slot 1 the oldest other
eligible entry that fits after slot 0, never a second TLP with payload. An
entry is eligible when no older entry blocks it by the order rule, its credits
and the replay space allow it, the data lane is free for a TLP with payload,
and no resync or output stall is active. A source that holds its full share
keeps its later TLPs outside the window, so a posted TLP can pass a blocked
request of its own source only once it has entered the window.

An entry is also not eligible while an older entry lacks a count that it
needs too, so younger TLPs never spend the returns that an older TLP waits for.
While an older entry lacks replay space, no younger entry is eligible. While an
older entry lacks header or data credits of its VC and class, no younger TLP
with payload of that VC and class is eligible, and header-only TLPs of that VC
and class go on as long as header credits remain. An entry lacks a count when
the registered count is below its cost, as given below. An entry in its first
cycle in the window, or one held only in the two cycles after a pick, does not
lack a count.

**Credits.** A TLP with p DW of payload costs one header credit, ceil(p / 4)
data credits and 1 + ceil(p / 4) units of replay space.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Condition
     - Rule
   * - Header credits at least 4 and data credits at least 128, or infinite
     - the VC and class is fast, picks need no exact compare
   * - VC and class not fast
     - exact compare against the registered count, never in both slots, no
       pick in the two cycles after one of its picks
   * - Replay space at least 132
     - replay fast
   * - Replay space below 132
     - at most one pick a cycle, none in the two cycles after any pick, exact
       compare
   * - ``CR_INFINITE`` bit set
     - that header or data count is neither checked nor decremented

The counts see a pick two cycles after it is made, because the consumption is
taken from the pick register. That is why a pick below a flag blocks the two
cycles after it. Counts never go below zero. A return at the port in cycle r can
be spent by a pick in cycle r+3, or r+2 when its flag is set (the
specification's limit is r+4). A pick in cycle t
puts its header on ``ll_tx`` in cycle t+2 while ``ll_tx_ready`` is high.

**Calendar.** ``now`` counts core cycles from the core reset, and it is 0 in the
first cycle in which ``ll_cr_resync`` is high. A TLP accepted by the calendar in
cycle t with delay d slots is due in cycle ((t >> k) + d) << k, with k =
``CAL_CFG[2:0]``. The calendar takes one insertion a cycle (round-robin over the
engines) and holds 128 TLPs. It offers at most one TLP a cycle to the window, in
due order and in insertion order for equal due cycles, never before its due
cycle. One exception is allowed: a TLP of delay 1, or 2 when k is 0, can follow
a TLP due one cycle later. The calendar also stops taking insertions while its
lookahead buffer is full, while TLPs that became due during a backlog wait in
its lists, and while a TLP that it has taken would be due a round (128 slots) or
more after the slot that its walk has reached. TLPs that became due during a
backlog are offered one a cycle, in due order, as soon as the window takes them.
A TLP due in cycle d is on ``ll_tx`` by cycle d+5 when nothing competes, or by
d+8 when the calendar accepted it three cycles or fewer before d (the
specification's limit is d+10). It is never there before cycle d+3, because it
enters the window a cycle after it is offered and its header follows the pick by
two cycles. TLPs due in the same cycle leave one a cycle.

.. _completions:

**Completions.** The completer holds up to 128 requests. A request's deadline is
``now`` in the cycle in which ``ll_rx`` transfers it, plus ``CPL_RESP`` of its
TC. Requests of one TC are answered in arrival order, and the TC whose head has
the earliest deadline goes first. A TC is passed over while one of its requests
is served and while its next head is read, for about four cycles each time, so
another TC with a later deadline can go first. A completion handed to the window
after its deadline is still sent and adds one to ``STAT_LATE_CPL`` (the count is
made when the completer offers the completion, one cycle or more before its
pick). The completer holds at most 125 requests, because ``ll_rx_ready`` falls
when fewer than 4 entries are free. Requests of different TCs are answered two
cycles apart, and those of one TC about five cycles apart. A read (Fmt[1] = 0)
of L DW (0 means 1024) is answered by ceil(L / 32) CplD pieces of at most
32 DW. Piece k carries payload from pattern offset ``CPL_PATTERN`` + 8k. A
request with data gets one Cpl without data. AtomicOp requests are not
supported, and the link layer must not pass them.

.. list-table:: Completion header
   :header-rows: 1
   :widths: 12 88

   * - DW
     - Content
   * - DW0
     - Fmt 3'b010 (CplD) or 3'b000 (Cpl), Type 5'b01010, TC, Attr, T9 in [23]
       and T8 in [19] of the request, Length of the piece (0 for Cpl)
   * - DW1
     - ``CPL_ID[15:0]`` in [31:16], status 3'b000, BCM 0, byte count in [11:0]:
       bytes remaining including this piece, 4 x (L - 32k), with 4096 sent as
       0 (4 for a Cpl)
   * - DW2
     - Requester ID in [31:16], Tag[7:0] in [15:8], 0 in [7], lower address in
       [6:0] = request address [6:2] followed by 2'b00
   * - DW3
     - 0

A completion goes on VC TC[1:0] in class Cpl and returns the request's 10-bit
tag. The header format has no field for Tag[13:10] of a flit-mode request, so
the block is not a 14-Bit Tag Completer. A completion returns Tag[9:0] only, and
the partner must not send this block requests with a tag of 1024 or above. The
request address is DW3 of a 4DW request and DW2 of a 3DW request.
These fields follow the PCIe rules only for memory reads with every byte
enabled and, above 32 DW, an address aligned to 128 bytes. For other requests
the lower address still carries request address bits [6:2].


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Script write and engine fetch, same memory
     - The write (two cycles) takes the memory when the engine already holds its
       next descriptor, and otherwise waits at most two cycles, with
       ``sl_ready`` low.
   * - Script write to a descriptor that a running engine may fetch
     - The TLPs of that descriptor are undefined (old words, new words or one of
       each). Nothing else is affected. Do not rewrite such a descriptor.
   * - Pattern write and payload reads
     - A write (one 32-byte beat into two banks) takes the banks in a cycle
       without a read. While reads are pending it takes them at most once in 16
       cycles, so a pattern beat waits at most 16 cycles in the script-load
       register with ``sl_ready`` low. While ``ll_tx_ready`` is low and the
       output and the payload reads behind it are all held, a write takes the
       banks at once, delays no beat and does not count as a stall, so
       ``sl_ready`` is then low only in the cycle after each beat. Each write
       that displaces a read costs the data lane one cycle and adds one to
       ``STAT_PAT_STALL``. A
       pattern beat is in the banks at most 64 cycles after its transfer
       while ``ll_tx_ready`` stays high, and a stall of ``ll_tx_ready`` does
       not keep it out of the banks. Payload read before then may hold the old
       bytes.
   * - Pattern write and a payload read of the same bytes
     - A beat is read in one cycle and a pattern beat is written in one cycle,
       so each beat of payload holds every written 32-byte piece either wholly
       old or wholly new. Which one is free.
   * - Calendar insertion into a slot being walked, due inside the lookahead
     - The TLP goes straight into the lookahead buffer at its due position. It
       is released in due order and, for equal due cycles, after every TLP
       inserted before it.
   * - Calendar full (128 TLPs)
     - The engines hold their timed TLPs until a node is free. Their untimed
       TLPs behind a waiting timed TLP wait as well.
   * - Two picks on one VC and class
     - Both only while it is fast. Otherwise one, by the credit rules above.
   * - Two picks and the shared replay space
     - Both only while replay is fast. Otherwise one, and none in the next
       cycle.
   * - Return and pick on one count in one cycle
     - Both apply.
   * - Completer full
     - ``ll_rx_ready`` falls with 4 entries still free, so at most 125 requests
       are held. No request is dropped.
   * - ``ll_tx_ready`` low with headers sent ahead of their beats
     - The bundle holds. The beats follow after ``ll_tx_ready`` rises, in order.
       No header or beat is lost or repeated.
   * - APB write of ``CAL_CFG`` while the calendar is not empty, or of a
       ``CPL_RESP`` while the completer is not empty
     - ``apb_pslverr`` is 1 and the register keeps its value.
   * - APB write of another setup register while traffic runs
     - Takes effect within a few cycles. Picks and completions built in those
       cycles may use the old or the new value.
   * - ``ENGINE_CTRL`` start for a running engine
     - The engine restarts at its ``ENGINE_START`` index after the TLP already
       in its output register.
   * - ``ENGINE_CTRL`` start and stop for one engine in one write
     - The start wins.
   * - APB access while the core is in reset, or in flight when it asserts
     - Completes with ``apb_pslverr`` = 1 and has no effect. An access that
       the core has already served completes with ``apb_pslverr`` = 0 when the
       reset asserts in the last two ``apb_clk`` cycles before ``apb_pready``
       rises, or between that rise and the edge that samples it. The reset then
       clears what it wrote.


Resets
------

No port accepts a transfer while the logic behind it is in reset.
``ll_tx_valid``, ``sl_ready``, ``ll_rx_ready`` and ``ll_rate_ack`` fall at once
when ``core_rst_n`` falls. ``ll_cr_resync`` is low during a core reset.

**Core reset alone.** ``core_rst_n`` must stay low for at least three
``apb_clk`` cycles (30 ns), so that the APB bridge sees the reset before the
core restarts. The core clock stops while ``core_rst_n`` is low. Every
register of the map returns to its reset value, the engines stop, and the
window, calendar and completer are emptied. TLPs not yet transferred are lost,
and the link layer discards any TLP whose beats it has not all received. The
script and pattern stores keep their contents, except that a beat accepted in
the last few cycles before the reset may be lost or half written. Reload it.
After ``core_rst_n`` rises the clock restarts within a few PLL cycles and the
core's synchronous resets see at least two edges. ``ll_cr_resync`` rises in
the first cycle after the reset ends, and ``sl_ready`` and ``ll_rx_ready`` rise
one cycle later. Credit returns presented before ``ll_cr_resync`` rises are
ignored. An APB access that starts 50 ns or more after ``core_rst_n`` rises
completes normally, and one that starts earlier may still end with
``apb_pslverr`` = 1.

**APB reset alone.** Only the APB bridge is reset. The core keeps its registers
and its traffic. ``apb_pready`` stays low from the first ``apb_clk`` edge after
``apb_rst_n`` falls until its synchronizer releases, two edges after it rises.
A write in flight when ``apb_rst_n`` falls takes effect in full or not at all.
An access that starts before the release waits for it and completes normally.
The first access after the release completes normally.


Credit resync
-------------

``ll_cr_resync`` rises in the first core cycle after a core reset ends and stays
high until the resync completes. While it is high the counts start at zero and
add up the returns, and no TLP is picked. Returns presented while the core is in
reset are ignored, and the re-sent credits cover them.

1. The rise of ``ll_cr_resync`` is an abort. The link layer discards the first
   TLP whose beats it has not all received, every header transferred after
   that header, and the beats of all of them. It counts their credits and
   replay space as its own again. Discarding the later headers too keeps a
   request from passing a posted write that was cut off.
2. The link layer takes its view of the credits and replay space available to
   the block in the first cycle in which ``ll_cr_resync`` is high at the port,
   and sends that view as returns for every VC and class. A return presented
   in that first cycle is part of the re-send, and every return from that
   cycle on is counted.
3. It pulses ``ll_cr_resync_done`` for one cycle, with or after the last of
   these returns, which counts.
4. ``ll_cr_resync`` falls in the next cycle, and picks start.

Only ``ll_cr_resync_done`` lowers ``ll_cr_resync``. A pulse while it is low has
no effect. After a link reset the first returns are the partner's initial
advertisement.


Rate switch
-----------

``ll_rate64`` selects the PLL, and ``ll_rate_ack`` reports the branch that runs
the core. A switch goes as follows:

1. The PLL of the new branch must be running with a stable clock.
2. The link layer stops every transfer on ``ll_tx``, ``ll_cr`` and ``ll_rx``,
   and then changes ``ll_rate64``.
3. The block synchronizes the request into the core and drops ``sl_ready`` and
   ``ll_rx_ready``. Four cycles later, once host DMA has sampled ``sl_ready``
   low, it hands the request to the clock mux.
4. The running branch stops and the other starts. The core clock stops for a
   few cycles in between and carries no partial pulse.
5. ``ll_rate_ack`` follows once the new branch runs. ``ll_rx_ready`` and
   ``sl_ready`` rise again in the cycle after it, ``ll_rx_ready`` only with 4
   completer entries free and ``sl_ready`` only once no beat waits in the
   script-load register. The link layer then restarts its transfers.
6. The PHY may stop the old PLL only once ``ll_rate_ack`` shows the new branch.
   A stopped PLL may hold its clock at either level.

A script-load beat held in the block across a switch is written afterwards, and
no transfer is lost or repeated. While ``core_rst_n`` is low ``ll_rate_ack`` is
forced low and shows no branch, so the PHY must not stop either PLL during a
core reset or before ``ll_rate_ack`` has followed ``ll_rate64`` after it. Keep
``ll_rate64`` steady from ``core_rst_n`` rising until ``ll_cr_resync`` is high.


Registers
---------

Registers are 32 bits wide at byte addresses. They live in the core domain, so
a core reset returns them to their reset values and an APB reset leaves them
alone. An undefined address completes with ``apb_pslverr`` = 1 and reads 0.
Reserved bits of a defined register read 0 and ignore writes.
Writes to read-only registers are ignored without error.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54585331
     -
   * - 0x004
     - ``ENGINE_CTRL``
     - W1, RO
     - 0
     - write 1 to [3:0] starts engine i and to [7:4] stops it, [3:0] reads running
   * - 0x010 to 0x01C
     - ``ENGINE_START0`` to ``3``
     - RW
     - 0
     - [6:0] first descriptor index
   * - 0x020
     - ``CAL_CFG``
     - RW
     - 0
     - [2:0] slot width exponent k, written only while the calendar is empty
   * - 0x024
     - ``CPL_ID``
     - RW
     - 0
     - [15:0] completer ID
   * - 0x028
     - ``CPL_PATTERN``
     - RW
     - 0
     - [9:0] pattern offset of completion payload
   * - 0x02C
     - ``CR_INFINITE``
     - RW
     - 0
     - [11:0] header infinite, [27:16] data infinite, bit 3 x VC + class
   * - 0x030 to 0x04C
     - ``CPL_RESP0`` to ``7``
     - RW
     - 0x100
     - [15:0] response time of TC i in cycles, written only while the
       completer is empty
   * - 0x060
     - ``STAT_HDR``
     - RO
     - 0
     - headers transferred on ``ll_tx``
   * - 0x064
     - ``STAT_BEAT``
     - RO
     - 0
     - beats transferred
   * - 0x068
     - ``STAT_LATE_CPL``
     - RO
     - 0
     - completions offered to the window after their deadline
   * - 0x06C
     - ``STAT_PAT_STALL``
     - RO
     - 0
     - data-lane cycles lost to pattern writes
   * - 0x070
     - ``STAT_ERR``
     - RO
     - 0
     - [15:0] descriptor errors, [31:16] script-load address errors
   * - 0x074
     - ``STATUS``
     - RO
     -
     - [0] resync active, [1] completer empty, [2] calendar empty,
       [3] ``ll_rate_ack``, [7:4] engines running, [8] ``late_seen``
   * - 0x078
     - ``STAT_CLEAR``
     - W1
     - 0
     - write 1 to [0] clears ``STAT_HDR``, [1] ``STAT_BEAT``, [2]
       ``STAT_LATE_CPL``, [3] ``STAT_PAT_STALL`` and [4] both halves of
       ``STAT_ERR``; reads 0

The counters wrap, except the two halves of ``STAT_ERR``, which saturate.
``STAT_HDR`` counts two for a transfer with two headers.

A write to ``STAT_CLEAR`` clears the counters whose bits are 1 and leaves the
others counting. Bits written as 0 have no effect, so a write of 0 does
nothing. The clear acts at one core clock edge, the one that ends the core
cycle in which the write is served. That edge comes after the second
``apb_clk`` edge of the access and at least two ``apb_clk`` cycles before
``apb_pready`` rises. An event counted in that same cycle is not lost: the
counter reads exactly the count of that cycle after the edge, and counts on
from there. Each counter sees a transfer on ``ll_tx`` one cycle after it takes
place, so the transfers counted after a clear are exactly those from one cycle
before that edge on, and the script-load errors counted after it are those
of the beats taken from the second edge before it on. A clear written while the core is in reset completes with
``apb_pslverr`` = 1 and has no effect, as every access does.

``STATUS[8]`` (``late_seen``) tells software that a completion went out
late without reading and clearing ``STAT_LATE_CPL``. It is set at the core
clock edge at which ``STAT_LATE_CPL`` counts a late completion, and it stays
1 until a write to ``STAT_CLEAR`` with bit 2 set clears it, at the same edge
at which that write clears ``STAT_LATE_CPL``. A late completion counted at
that clearing edge leaves it set. Writes of the other ``STAT_CLEAR`` bits,
writes to ``STATUS`` and reads leave it alone. A core reset clears it and an
APB reset leaves it, as for every register. The bit reads as specified from
release 1.5 on, and release 1.4 reads 0.


Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Unit or port
     - Rate
   * - Engine, descriptor repeated at least twice, gap 0
     - one header a cycle
   * - Engine, single-shot descriptors
     - one header every two cycles
   * - Engine, gap g
     - g idle cycles after each TLP
   * - Window and pick
     - up to two entries in and two headers out a cycle, at most one with
       payload
   * - Data lane
     - one beat a cycle, one TLP at a time
   * - Calendar
     - one insertion and one release a cycle
   * - ``ll_rx``
     - one request a cycle while ``ll_rx_ready`` is high
   * - ``sl``, script beats
     - one beat in three cycles at most
   * - ``sl``, pattern beats
     - one beat in two cycles without payload reads, one in 16 cycles with
       them
   * - Sustained workload
     - at least 95% of two headers a cycle and 95% of one beat a cycle (the
       specification's goals), reported as ``header_rate_pct`` and
       ``beat_rate_pct``

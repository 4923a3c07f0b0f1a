Protocol models
===============

The credit flow control, the ordering between the streams of one source and the
replay space of txsched are checked with two Murphi models, run by the rumur model
checker (Debian package ``rumur``). The first is the message model, which covers
the exchange between the block and the link layer. The second covers the pick
pipeline of the candidate window, cycle by cycle. Both are sized at the smallest
point where requests collide. Each has rule switches that the run script flips to
show that the checker finds the fault which each rule prevents.

You run them with ``make model`` or ``formal/run_models.sh``. The script generates
each verifier, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on two
threads with a limit of 300 s. It then runs every broken variant and requires a
counterexample from each. It exits non-zero on a violation, a variant that passes,
a compile failure, a missing rumur or a time-out. Logs and traces are written to
``build/formal`` (set ``FORMAL_BUILD`` to move them).

Message model
-------------

``formal/credit_messages.m`` holds one source with a posted stream (writes of one
or two data units) and a non-posted stream (header-only reads) on one VC. Its
program of three TLPs is chosen in the start state, so all 27 mixes are checked.
The block picks in program order within a class, and a posted write may pass a
non-posted read. Each picked header is transferred to the link layer, and its
beats follow in pick order. The link layer forwards a TLP to the partner once all
its beats have arrived. The partner frees credits and replay space in any
grouping, and the link layer returns them on ``ll_cr``. The block can be reset
twice at any point. After each reset the source offers again every TLP that the
link layer neither delivered nor kept.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Header credits per class
     - 2
   * - Posted data credits
     - 3
   * - Replay space
     - 4 (a TLP costs one plus its data units)
   * - Program length
     - 3 TLPs
   * - Core resets
     - 2

The model checks these properties:

- No credit is overspent at the partner or returned twice to the block.
- While the block runs, its counts plus what is in flight plus what the partner
  holds equal the advertised limits. Credits are therefore never lost once resync
  is done.
- Every TLP is delivered exactly once. Each stream stays in order, and no TLP
  passes an older posted write of its source.
- No pick is made before ``ll_cr_resync_done``. A ``ll_cr_resync_done`` that
  reaches the block while it is not in resync is an error.
- No state is stuck, and from every state all TLPs can be delivered with every
  credit back.

Pick pipeline model
-------------------

``formal/pick_pipeline.m`` advances one core clock cycle per rule. Two sources
share a three-entry window. Source 0 has a posted stream and a non-posted stream
on one VC and holds up to two entries. Source 1 has a posted stream and holds one
entry. The window array is kept oldest first, which is the age matrix in compact
form. The pass rule is evaluated from it. Each cycle the sources offer new
entries, and the partner returns nothing, one unit or everything outstanding on the
credit port and on the replay port.

The pipeline follows the design contract's credit and pick rules:

.. list-table:: Pipeline registers in the model
   :header-rows: 1

   * - Register
     - Loaded at the end of cycle t from
   * - Input register on ``ll_cr``
     - the port in cycle t
   * - Header and replay counts
     - counts of t, minus the picks of t, plus the input register of t
   * - Headroom flags (fast)
     - counts of t, before the picks of t are applied
   * - Exact compares (fits)
     - counts of t, before the picks of t are applied
   * - Class block
     - a pick of that VC and class in t, in either slot, fast or not
   * - Replay block
     - any pick in t

A return at the port in cycle r therefore reaches the counts in r+2 and the flags
and exact compares in r+3, and a pick in r+3 can spend it. An entry is eligible
when no older entry of its source is posted or of its own class, and when its
class is fast, or neither blocked nor short on the exact compare. The replay
space must also be fast, or neither blocked nor short. Slot 0 takes the oldest
eligible entry. Slot 1 takes the oldest other eligible entry. It is used only while
the replay space is fast, and below the flags it must be of another class than
slot 0.

.. list-table:: Pick pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Largest TLP
     - 1 data unit, replay cost 2
     - 32 data credits, replay cost 33
   * - Header flag threshold
     - 4
     - 4
   * - Replay flag threshold
     - 8
     - 132
   * - Header credits per class
     - 4
     - up to 4095
   * - Replay space
     - 8
     - up to 65535
   * - Window
     - 3 entries, two sources
     - 16 entries, six sources

The model checks these properties:

- No header count or the replay space goes below zero, and no return creates
  credit.
- What leaves in slot 0 and then slot 1 keeps every stream in order and respects
  the pass rule.
- When the oldest entry fits in what has reached the port, it is picked within
  four cycles, unless another entry is picked first.
- From every state the window can be drained.

Decisions
---------

The contract leaves some timing open, and the models fix it as follows. The RTL
must match these points or the models must be changed with it.

- The exact compare is registered from the counts, as the flags are. The block
  after a pick is what makes the compare exact, and it also gives the stated
  return-to-pick latency of three cycles.
- A VC and class is blocked in the cycle after every pick of it, including a pick
  made while its flag was fast. A fast flag can fall in the next cycle, and the
  exact compare then misses the picks of that fast cycle.
- The flag threshold is four maximum TLPs. Three is not enough, because the flag
  misses the picks of two cycles.
- The block after a pick made while the flag was fast could not be shown to be
  needed at the model's size. The replay space there is fast only when it is full,
  so the replay block hides the case. The rule rests on this argument: with the
  count at 4, two fast picks in each of two cycles leave a count of 0 while the
  exact compare still sees 2.
- The re-sent credits are the limit, minus what the partner holds, minus the TLPs
  that the link layer keeps after the abort.

Faults found in the rules
-------------------------

The message model found three faults in the resync rules of the design contract
(Credit tracker section). Each is fixed in the model by the rule stated below. The
model passes with all three fixes and fails without each one.

**Resync level during reset.** The design contract has ``ll_cr_resync`` high from
the assertion of ``core_rst_n``. The core clock is stopped in reset, so the
``ll_cr`` input samples nothing. A link layer that re-sends as soon as it sees the
level loses the re-send and ``ll_cr_resync_done``. The block then resyncs to zero
credits and never leaves resync. A reset during resync is not visible at all,
because the level does not change. The fix is to drive ``ll_cr_resync`` low while
``rst_core_sync_n`` is low. It rises in the first cycle after the reset, and that
rise is the abort. Every reset then gives a rise, and the link layer re-sends only
when the block can count.

**Abort of incomplete TLPs.** The design contract discards only the TLPs whose
beats have not all arrived. A header-only read that was picked after an incomplete
write is complete, so it is kept and delivered, while the write is sent again
after the reset. The read then passes the write. The fix is for the link layer to
discard the first incomplete TLP and every header after it.

**Snapshot of the re-send.** The block counts every return presented in a cycle
in which ``ll_cr_resync`` is high. If the link layer samples the level one cycle
late, a return it presents in the first high cycle is counted and also included
in the re-send. The rule is that the link layer takes its view in the first cycle
in which ``ll_cr_resync`` is high at the port. A return presented in that cycle
is part of the re-send.

Results
-------

Both models pass with the rules above. Every broken variant gives a
counterexample, and its trace is kept in the build folder. The run times were
measured on two threads.

.. list-table:: Model runs
   :header-rows: 1

   * - Model or variant
     - Result
     - States
     - Time
   * - ``credit_messages``
     - pass
     - 387,926
     - 9 s
   * - ``pick_pipeline``
     - pass
     - 350,068
     - 171 s
   * - messages, ``ll_cr_resync`` high in reset (design contract as written)
     - header credits not conserved
     - 3,518
     - under 1 s
   * - messages, abort of incomplete TLPs only (design contract as written)
     - request passed a posted write
     - 2,384
     - under 1 s
   * - messages, link layer samples ``ll_cr_resync`` one cycle late
     - header credits returned twice
     - 3,632
     - under 1 s
   * - messages, no replay compare
     - replay space overspent
     - 127
     - under 1 s
   * - pipeline, no block after a pick
     - header credits overspent
     - 108,118
     - under 20 s
   * - pipeline, flag threshold of three TLPs
     - header credits overspent
     - 2,738
     - under 1 s
   * - pipeline, slot 1 of the same class below the flag
     - header credits overspent
     - 103,497
     - 10 s
   * - pipeline, two picks while replay is not fast
     - replay space overspent
     - 165,210
     - 19 s

Left out
--------

The message model has one VC and one source, so ordering between sources, VCs
and completions is not covered there. It treats a return and a resync message as
atomic events, and it assumes that the reset lasts until the link layer has seen
``ll_cr_resync`` low. Counter saturation is not modelled, because the advertised
credits stay below the counter maximum.

The pick pipeline model was cut down to finish within the time limit on two
threads. It leaves out data credits, because a posted TLP carries one data unit
in the model and its data credit follows its header credit, and it leaves out the
infinite-credit flags. It has one VC, no completion class, no data lane, no
``out_stall`` and no ``cr_block``. The window has three entries. Source 1 holds
one entry rather than the share given by the design contract (Candidate window
section). Two offers in one cycle are always inserted source 0 first. Non-posted
headers return all at once. The no-starvation check is the liveness form: from
every state the window can be drained. Starvation under returns that trickle in
forever is not checked. The model does not hold a younger entry behind an older
one that lacks a count they share (interface specification, Window), which the
window has done since release 1.6's repair; the ``window_starvation`` phase of
the ``credits`` run tests that hold in simulation only.

Bench scenarios
---------------

Each counterexample is a test in the testbench. The cycle numbers below count
core clock cycles.

The first three belong in the ``credits`` run, because they test the resync
rules. The link-layer model of the testbench must follow the fixed rules.

1. Reset with the re-send in reset (``credits``). Run posted writes until the
   partner holds credits. Assert ``core_rst_n`` for 20 cycles. During the reset,
   present returns and a ``ll_cr_resync_done`` pulse at the port. Check that
   ``ll_cr_resync`` stays low until the first cycle after the reset and then
   rises. Re-send the link layer's view from that cycle, then pulse
   ``ll_cr_resync_done``. Check that traffic resumes and that the counts equal the
   view once the link is quiet. Repeat with a second reset in the middle of the
   re-send.
2. Reset during an incomplete write (``ordering``). Engine 0 sends a two-beat
   posted write W and then a header-only read R on VC 0. Both headers are
   transferred in one cycle. Assert ``core_rst_n`` before W's second beat. Check
   that the link layer discards W and R, and that after the restart R is not
   delivered before W.
3. Return in the first resync cycle (``credits``). After a reset, present a
   posted header return of 1 in the first cycle in which ``ll_cr_resync`` is high,
   and leave it out of the re-send. Check that the block ends resync with exactly
   the link layer's view.
4. Pick after a stale exact compare (``credits``). Hold VC 0 posted header credits
   at 2 with the flag low. Let engines 0 and 1 offer a posted write every cycle.
   Check that VC 0 posted is never picked in two consecutive cycles and that the
   count never goes below zero.
5. Flag edge (``credits``). From zero, return exactly four maximum-size TLPs of VC
   0 posted credits (header 4, data 128) in one cycle. Offer two maximum-size
   posted writes every cycle from two engines. Check that no more than four are
   picked before the next return and that the counts never go below zero.
6. Second slot below the flag (``credits``). Hold VC 0 posted header credits at 1
   with the flag low, with posted writes from two engines eligible. Check that
   only one of them is picked in that cycle.
7. Replay space below its flag (``credits``). Hold the replay space at 3 units
   with posted writes and reads from two engines eligible and ample credits.
   Check that at most one TLP is picked a cycle, that nothing is picked in the
   cycle after a pick, and that the replay count never goes below zero.
8. Passing under credit stall (``ordering``). Hold VC 0 non-posted header credits
   at zero while engine 0 offers a read and then writes. Check that the writes
   pass the read, that a later read waits for every earlier write, and that each
   stream stays in order. The pick pipeline model checks this rule in every
   state.

=============================
Cobaltite-TRU protocol models
=============================

The ordering of the texture return protocol is the main job of Cobaltite-TRU: slots are
allocated, quads come back out of order, a complete slot is picked against the bank
filter, its registers are written in warp order, and the slot is released for the next
instruction. Three small Murphi models check this protocol. The message model treats
every step as one atomic message and checks the rules of the protocol. The pipeline
model follows the drain as the *Cobaltite-TRU specification* describes it, cycle by
cycle, with its tables, its quad write and commit path and its grant pipeline, and
checks that the stage counts keep the same rules. The head-buffer model follows the
drain RTL as written (``tru_drain``, ``tru_drain_warp`` and ``tru_drain_arbiter``): its
per-warp order lists, head buffers, bypass and late bypass, the refill read that the
pick issues, and link forwarding.

The models are in ``model/murphi`` and are checked with Rumur, a Murphi model checker
that generates a multi-threaded C verifier (Debian package ``rumur``).

Running the models
==================

You run all three models with::

   make -C model/murphi

The makefile translates each model with ``rumur``, compiles the verifier with
``cc -std=c11 -O2 -mcx16``, runs it on 4 threads and fails if a model reports an error,
leaves a cover point unreached, or runs longer than 300 s. Everything it generates goes
to ``build/model/murphi``. If ``rumur`` is missing, the run fails, and
``make -C model/murphi tools`` installs it with ``apt-get``. The models are not part
of CI, because the pipeline model needs more than two minutes and the head-buffer
model more than one.

You check that the models can fail with::

   make -C model/murphi faults

Each patch in ``tests/cases/faults/murphi`` adds one deliberate bug. The target
applies each patch to a copy of the models in ``build/model/murphi/faults``, runs the
patched model and passes only if the run fails with the error that the patch names on
its second line.

Size of the models
==================

The message and pipeline models use the smallest configuration in which requests still
collide. The head-buffer model needs one slot more, for the reason given in its own
section.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - dimension
     - size
     - why this size
   * - slots
     - 3
     - One warp can hold three slots, so its two-entry head buffer is full and the third
       slot must come through a refill read of the metadata memory, or through a late
       bypass when it is allocated in the cycle in which the full buffer pops. With two
       warps, the lowest-free rule hands a released slot to the other warp while slots
       of the first are still held.
   * - warps
     - 2
     - The pick has a choice, one warp can pass another whose bank is busy, and order is
       kept per warp but not between warps.
   * - quads per instruction
     - 2
     - An instruction can expect one quad and not the other, so a quad outside the lane
       mask exists. In the message model two expected quads arrive in either order.
   * - banks
     - 2
     - One head can wait for a busy bank while the other warp's head proceeds, and the
       two registers of one slot go to different banks.
   * - registers per slot
     - 0 to 2
     - A slot with nothing to write, and a slot whose registers are picked in two
       consecutive cycles.

The instruction kinds that the issue stage can allocate are listed below. The bank of
the first register stands for ``alloc_dst[1:0]``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 18 24

   * - model
     - expected quads
     - registers
     - first bank
     - stands for
   * - both
     - quad 0 and 1 (message), quad 0 (pipeline)
     - 2
     - 0
     - FP32 with two channels
   * - both
     - quad 1
     - 1
     - 1
     - one channel, quad 0 outside the lane mask
   * - message
     - quad 0 and 1
     - 0
     -
     - ``alloc_chmask`` = 0 with lanes enabled
   * - both
     - none
     - 0
     -
     - ``alloc_lanes`` = 0
   * - message
     - quad 0
     - 1
     - 0
     - one channel, quad 1 outside the lane mask

Message model
=============

``tru_message.m`` holds the unit's slot table (state, warp, lane mask, arrived mask,
register count, first bank, registers picked), the return-buffer contents of each slot
and quad, the per-warp order lists and an ordered grant queue of depth 2. The
environment holds the quads that the filter pipeline still owes, the bank use of ALU
writeback and the issue stage's own record of which slot it owns and in which order it
allocated them.

The rules are:

* allocation of the lowest free slot to any warp and instruction kind,
* return of any owed quad, in any order,
* a stray quad: a quad for slot 3 (out of range), for a free slot, outside the lane
  mask, or a second copy of a quad that has already arrived,
* bank use toggled by ALU writeback,
* pick of a warp head that is complete and whose next register's bank is free, or
  that needs no bank,
* macro read and register write of the oldest grant,
* release of a slot whose last register has been read.

Data is abstracted to a tag. A returned quad carries GOOD, a stray carries BAD, and a
cell that has not been written since the slot's allocation holds EMPTY.

The model checks:

* ownership: a slot is never allocated while its previous owner holds it or while the
  filter pipeline still owes it quads, it is read only while held, and it is released
  only after its last read and its last register write,
* stray quads: each is dropped with the error that the drop rules give, and the slot
  table and the return buffer are exactly as they were before it,
* data: every register carries GOOD data for every expected quad of its slot,
* order: per warp, slots are picked and registers are written in allocation order, and
  the registers of a slot in index order,
* progress: from every reachable state the unit can reach the state with every slot
  free (a Rumur liveness property), so with quads returned and banks free every
  allocated slot retires. This includes a slot with nothing to write at a warp head
  with later slots queued behind it, case R2 of the *Cobaltite-TRU design review*.

The model leaves out all timing, the conversion and every data value, the AXI4-Lite
registers and counters, and the core reset. A reset returns the unit and the filter
pipeline to the start state, so it adds no state to check. Reset length and resets in
mid-traffic are left to the testbench.

Pipeline model
==============

``tru_drain_pipeline.m`` advances one clock cycle per rule. In each cycle the
environment may offer one allocation and one quad, and it chooses the outcome of the
bank filter. Every register is updated from its value at the start of the cycle.

The model contains:

* the free list and the registered ``alloc_ready`` and ``alloc_slot`` (the lowest free
  slot, without the slot taken in the same cycle),
* the allocation input register, whose expected mask, complete bit, metadata and list
  update are written at the end of t+1 for an allocation in cycle t, and the register
  behind it that sets the slot's allocated bit at the end of t+2,
* the completion tracker (allocated, expected mask, arrived mask, complete bit), and
  the completion register that passes a completion to the head buffers one cycle
  after the quad check,
* the slot metadata memory with a read latency of one cycle, where a read and a write
  of one address on the same edge return the old data,
* the per-warp order lists: next-slot table, tail, slot count and fetch pointer (the
  first queued slot that is not yet in the head buffer),
* the two-entry head buffer of each warp with its register counter and the fill stage
  in front of it,
* the round-robin pick in one cycle. A pick that pops a warp with a queued slot also
  issues the refill read of that slot in the same cycle, and the entry lands in the
  head buffer at the end of the next cycle,
* the placement of a new slot in t+1, from the state of its warp at the start of that
  cycle. The slot is bypassed into the head buffer when the warp has no slot queued,
  the buffer holds at most one entry and no fill lands in that warp. If the buffer is
  full instead (two entries, or one entry and a fill landing) and the pick pops the
  warp in the same cycle, the slot takes the late bypass and is pushed one cycle later
  through the fill stage. Otherwise it is linked behind the warp's tail,
* the quad write path and the commit path, checked in a+3 and written at the end of
  a+5,
* the grant pipeline from the pick in g to the read edge at the end of g+3, and the
  release that makes the slot free from g+4.

The cycle counts are those of the *Cobaltite-TRU specification*, sections "Quad write
path", "Grant pipeline" and "Read after write". A quad on the port in cycle a is
checked in a+3 against the allocations taken up to cycle a, its completion reaches
the head buffers at the end of a+4, the earliest pick is a+5, and the read takes place
at the end of a+8, three cycles after the macro write. The stations between the port
and the drain carry no decision, so the model holds the quad as a shift register of
its age.

The model checks the same ownership, data and order rules as the message model, and
also:

* the commit decision for each quad matches the filter pipeline's intent, and a
  dropped quad never reaches the macro write,
* a slot is never free while a read of it is pending, and is never allocated while a
  read of it or a committed quad write to it is pending, so a slot freed and
  allocated again is never read by its old owner's grants,
* no refill reads metadata that has not been written, a refill and a late bypass
  never need the fill stage in the same cycle, and neither a fill nor a bypass lands
  in a full head buffer,
* a warp with a queued slot holds two entries, counting a fill in flight,
* the oldest slot of a warp, once it is complete as the pick sees it, is in the first
  head-buffer entry, so the warp is eligible whenever its bank is free,
* a pick takes only a held slot, one whose allocated bit is still in the register
  behind the allocation register included, and no allocated bit is set in the cycle
  of the slot's release,
* no deadlock: in a cycle in which no allocation is offered, the filter pipeline owes
  nothing and no bank is busy, the unit must have something in flight or start
  something, or else every slot must be free. Such a cycle would leave the state
  unchanged for ever. Without new allocations every event (quad, pick, refill,
  release) can occur only a bounded number of times, so a livelock is not possible.

To keep the run under five minutes, the pipeline model leaves out the following, and
the testbench must cover them:

* instructions that expect both quads, and a slot with an empty channel mask but
  enabled lanes (both are in the message model),
* more than one stray quad in flight at a time, and stray quads other than quad 0 of
  slot 0 (slot 0 is the one that the lowest-free rule reuses most),
* quads for an out-of-range slot, which the top drops before the drain sees them,
* the 12-cycle look-ahead of ``rf_busy``, which is folded into the pick outcome, and
  the grant stages after the read edge, which are in order with a fixed latency, so
  order and data are checked at the read edge,
* refills of one warp in two consecutive cycles, a bypass in the cycle of another
  warp's fill and an allocation linked while the refill takes the warp's last queued
  slot. These need four slots and are checked in the head-buffer model,
* 16 warps, 64 slots and 4 banks,
* the AXI4-Lite registers, counters, error flags and the core reset.

Head-buffer model
=================

``tru_drain_heads.m`` follows the drain RTL as written, one clock cycle per rule. The
rule takes a copy of every register at the start of the cycle, and each register is
updated from that copy, as in ``tru_drain``, ``tru_drain_warp`` and
``tru_drain_arbiter``. The RTL differs from the drain of the pipeline model in these
points, and the model contains each of them:

* A refill read has no arbiter. The pick that pops a warp whose list holds a queued
  slot addresses the metadata memory in the same cycle (``refill_any``,
  ``refill_slot``), and the entry lands at the end of the next cycle through the fill
  stage (``fill_valid``, ``fill_slot``). The list head register advances in the fill
  cycle, so while a warp's refill is in the fill stage its list starts at the next slot
  of that refill (``head_now``). A warp that pops again in that cycle refills that next
  slot, so one warp can refill, and be picked, in every cycle.
* Each warp takes its push either from the fill stage or from the allocation register.
  A new slot is bypassed into the head buffer, into either entry, when the warp has
  nothing queued, the buffer holds at most one entry and no fill lands in that warp.
  When the buffer is full instead (two entries, or one entry and a fill landing) and
  the pick pops the warp in the same cycle, the slot takes the late bypass
  (``late_bypass``, ``fill_late``): it is registered and pushed one cycle later
  through the fill stage. Otherwise the slot is appended to the list.
* The next-slot link is written one cycle after the allocation, from a link register,
  and a fill in that cycle takes the next slot from the register.
* A completion reaches the head buffers one cycle after the quad check, through the
  completion register, so the earliest pick is a+5. A fill takes the completion
  tracker's bit of its slot in the fill cycle, which already holds every completion
  that the completion register holds in that cycle.
* The allocated bit of a slot is set one cycle after the allocation register, from a
  register of its own (``allocated_valid``, ``allocated_slot``). A slot with nothing to
  write is complete from the allocation register on, so it can be picked in t+2,
  before its allocated bit is set.
* The front entry's write, last and bank flags are registers of their own, loaded at a
  push or a pop and stepped at every pick that is not the slot's last.
* The slot of a pick is read back from its entry in g+1, for the read request and the
  release.

The model also holds the free list with the registered ``alloc_ready`` and
``alloc_slot``, the allocation register and the allocated register, the completion
tracker, the metadata memory (a read and a write of one word on the same edge return
the old word), the round-robin pick arbiter and the grant stages up to the release in
g+3.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - dimension
     - size
     - why this size
   * - slots
     - 4
     - A slot popped in cycle g is free only from g+4, so it is still held while the
       refill of g lands in g+1. A refill needs three slots in its warp (the popped
       one, the second entry and the queued one). One warp that refills in g and
       again in g+1, a fill that takes its next slot from the link register, and an
       allocation appended while the pick takes the last queued slot each need a
       fourth slot in the same warp. A bypass into one warp in the cycle of another
       warp's fill needs three slots in the filling warp and one in the other. Four
       slots is therefore the smallest size at which all of these occur. A late bypass
       needs three.
   * - warps
     - 2
     - The two warps are a scalarset, so states that differ only by the names of the
       warps are explored once.
   * - quads per instruction
     - 0 or 1
     - The arrival order of the quads of one slot is in the other two models. Here
       only the cycle in which a slot completes matters.
   * - banks
     - 2
     - The first register of a slot is on bank 0 and the second on bank 1.
   * - registers per slot
     - 0 or 2
     - The kinds are FP32 with two channels and one expected quad, and
       ``alloc_lanes`` = 0.

The filter pipeline drives the ``qa`` register directly. A quad for a slot taken in
cycle t is checked in t+3 or later, which covers every port cycle from t on. The bank
filter is folded into the pick outcome as in the pipeline model.

Checks
------

The model checks, in every state or at every step:

* order: the slots of each warp, front entry first, then the fill in flight, the
  queued list followed through the next-slot table with the link register forwarded,
  and the allocation register, are exactly the warp's allocated slots in allocation
  order, so no slot is lost from the lists or held twice,
* at each pick: the slot is the oldest unretired slot of its warp, it is held, its quad
  has been checked, and the pick is not in the cycle in which the completion reaches
  the head buffer. The front flags agree with the entry and with the slot's next
  register, every register is picked once and in order, and the last one is
  recognized,
* in g+1 the entry still holds the picked slot, and at the release in g+3 the slot is
  held and every register of it has been picked,
* ownership: the free list matches the issue stage's view, and a slot is never
  allocated while it is held, while a read of it is pending, or while its quad is
  owed,
* refill: a metadata word is read only after the current allocation has written it,
  the next slot of a fill comes from a written link or from the link register, a
  refill and a late bypass never need the fill stage in the same cycle, and a push
  (fill or bypass) never meets a full head buffer, not even in a cycle that pops it,
* two entries: a warp whose list holds a queued slot has two head-buffer entries,
  counting a fill in flight,
* the pick sees the oldest slot: in every state, the oldest slot of each warp, once it
  is complete as the pick sees it (the tracker's bit, one cycle after the quad check),
  is in the warp's front entry with its ready flag set (``front_ready``). The warp is
  then eligible in every cycle in which its bank is free, and the round-robin pick
  takes it within the bound of the *Cobaltite-TRU interface*, section "Order". The
  check fails when such a slot waits in the list or in the fill stage, which covers
  both a warp that gets a register only every second cycle and a complete slot held
  past the round-robin bound,
* no deadlock: a cycle with no allocation, no quad and every bank free, once nothing is
  owed, must change the state, or else every slot must be free. The argument against a
  livelock is the same as in the pipeline model.

To keep the run under five minutes, the head-buffer model leaves out the following,
and the testbench must cover them:

* slots with one register or with an odd first bank, and a slot with an empty channel
  mask but enabled lanes (in the message model). A one-register slot loads the flags
  that a two-register slot has after its first pick,
* stray quads, and instructions that expect more than one quad,
* the quad write path and the grant stages after the read edge. The model checks the
  earliest pick, a+5, and the read follows the write by the inequality in the
  *Cobaltite-TRU specification*, section "Read after write",
* the completion hits on empty entries. The RTL compares the completion with both
  entries whether they are loaded or not, but a push overwrites the flag, and only
  the second entry's flag is ever read, so the model compares loaded entries only and
  forgets the front entry's flag,
* 16 warps, 64 slots, 4 banks, the data values, the AXI4-Lite registers, counters,
  error flags and the core reset.

Cover points
============

Each model contains cover points for the collisions that its checks must reach. A
cover point that is never reached fails the run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - model
     - cover point
   * - message
     - quads of one slot arrive out of order
   * - message
     - quad for an out-of-range slot, for a free slot, outside the lane mask, and a
       second copy of a quad (one cover point each)
   * - message
     - slot with nothing to write at its warp head, another queued behind
   * - message
     - complete slot with lanes but no channel at its warp head
   * - message
     - slot released before an earlier slot of its warp has written
   * - pipeline
     - pick in the first cycle in which the head buffer sees the last quad's completion
       (a+5)
   * - pipeline
     - slot with nothing to write picked before the tracker marks it allocated
   * - pipeline
     - pick passes over a warp whose bank is busy
   * - pipeline
     - slot with nothing to write picked ahead of a queued slot of its warp
   * - pipeline
     - refill lands in the cycle that pops its warp head
   * - pipeline
     - allocation bypasses into a warp whose head is popped in the same cycle
   * - pipeline
     - late bypass through the fill stage
   * - pipeline
     - allocation appended behind a full head buffer
   * - pipeline
     - three slots queued in one warp
   * - pipeline
     - duplicate checked in the cycle after its original
   * - pipeline
     - stray quad checked while its slot is being allocated, in the cycle before the
       tracker marks it allocated, and while it is being released (one cover point
       each)
   * - pipeline
     - allocation bypasses the memory into an empty warp
   * - head buffer
     - refill issued in two consecutive cycles by one warp
   * - head buffer
     - late bypass past a head buffer with two entries, and past one entry and a fill
       landing in the same cycle (one cover point each)
   * - head buffer
     - bypass in the same cycle as another warp's fill
   * - head buffer
     - allocation bypasses into the second head-buffer entry
   * - head buffer
     - allocation appended behind a fill landing in its own warp, and behind a full
       head buffer (one cover point each)
   * - head buffer
     - fill takes its next slot from the link register
   * - head buffer
     - allocation appended while the pick takes the last queued slot
   * - head buffer
     - fill of a slot whose completion is in the completion register, and quad of a
       slot checked in the cycle of its fill (one cover point each)
   * - head buffer
     - completion reaches the second head-buffer entry
   * - head buffer
     - completion marks the front entry ready, so it can be picked in the next cycle
   * - head buffer
     - pop and fill of one warp in one cycle, and pop and bypass of one warp in one
       cycle (one cover point each)
   * - head buffer
     - every slot held by one warp
   * - head buffer
     - both warps have a slot ready, and a pick passes over a warp whose bank is busy
       (one cover point each)
   * - head buffer
     - slot with nothing to write picked ahead of a queued slot of its warp
   * - head buffer
     - slot picked for its second register
   * - head buffer
     - slot with nothing to write picked before the tracker marks it allocated

Results
=======

The figures below come from ``make -C model/murphi`` with Rumur 2025.02.02 on 4
threads, on a machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - model
     - states
     - run time
     - result
   * - ``tru_message.m``
     - 344,124
     - 10 s
     - no error, all covers reached
   * - ``tru_drain_pipeline.m``
     - 9,340,012
     - 141 s
     - no error, all covers reached
   * - ``tru_drain_heads.m``
     - 2,997,832
     - 78 s
     - no error, all covers reached

``make -C model/murphi faults`` passed with every patch reported:

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - patch
     - deliberate bug
     - reported error
   * - ``message_duplicate_accepted``
     - the quad check ignores the arrived mask
     - stray quad flagged with the wrong error
   * - ``message_empty_channel_mask_never_picked``
     - a slot with lanes but an empty channel mask is never picked
     - liveness property "every allocated slot retires" violated
   * - ``pipeline_release_one_cycle_early``
     - the slot is free from g+3
     - invariant "a pending read refers to a held slot" failed
   * - ``pipeline_macro_write_three_cycles_late``
     - three more hold stages, write at the end of a+8
     - register read before its quad was written
   * - ``pipeline_late_bypass_appended``
     - a new slot for a full buffer that pops is appended instead of taking the late
       bypass
     - invariant "a warp with a queued slot holds two entries, counting a fill in
       flight" failed
   * - ``pipeline_bypass_delayed_by_pop``
     - every allocation to a warp that the pick pops takes the late bypass
     - invariant "a complete oldest slot is at its warp's head" failed
   * - ``pipeline_empty_slot_never_released``
     - the grant of a slot with nothing to write is not marked last
     - allocated slots can never retire
   * - ``heads_shared_push_source``
     - a bypass is held back while any warp loads a fill
     - invariant "a warp with a queued slot holds two entries, counting a fill in
       flight" failed
   * - ``heads_bypass_during_own_fill``
     - a bypass is made while the warp's own fill lands
     - invariant "every held slot is queued once, in its warp's allocation order"
       failed
   * - ``heads_append_lost_at_last_refill``
     - an allocation appended while the pick takes the last queued slot leaves the list
       empty
     - invariant "every held slot is queued once, in its warp's allocation order"
       failed
   * - ``heads_link_not_forwarded``
     - the fill ignores the link register
     - fill follows a link that is not written
   * - ``heads_fill_misses_completion``
     - the fill takes the tracker's bit from the cycle of the refill read
     - invariant "a complete oldest slot is ready at its warp's front" failed
   * - ``heads_late_bypass_without_pop``
     - a full buffer takes the late bypass also when it is not popped
     - push into a full head buffer
   * - ``heads_late_bypass_behind_queue``
     - a warp with a queued slot takes the late bypass
     - refill and late bypass meet in the fill stage
   * - ``heads_empty_slot_never_released``
     - the grant of a slot with nothing to write is not marked last
     - allocated slots can never retire

Findings and rules
==================

The models found no fault in the protocol as specified, and the head-buffer model
found none in the drain RTL. The rules below are the ones that the models needed, and
the specification and the interface must state each of them.

1. The first accepted copy of a quad is kept. If a wrong copy arrives before the real
   one, the wrong one is stored and the real one is dropped as a duplicate. The model
   constant ``STRAY_ON_PENDING`` lets the filter pipeline send such a copy, and both
   models then fail (the message model with "owed quad dropped", the pipeline model at
   the commit check).
2. Duplicates are detected only while the slot is held. A copy that arrives after the
   slot has been allocated again is taken as the new owner's quad if that owner expects
   it and has not received it yet. The filter pipeline must therefore never send a quad
   twice, and ERRORS bit 3 is a diagnostic, not a protection.
3. A quad offered in the allocation cycle t of its slot is accepted, and one offered in
   t-1 is dropped as a quad for a free slot. The notice reaches the drain three cycles
   after the port, so the drain sets the allocated bit at the end of t+2, one cycle
   after the allocation register. Set with the allocation register, it would accept
   the quad of t-1.
4. A slot is free from g+4, where g is the pick of its last register, and ``alloc_slot``
   can offer it from g+5. Freeing it one cycle earlier breaks the rule that a slot is
   never free while a read of it is pending, which has no margin.
5. The last quad of a slot is written at the end of a+5. With the earliest pick at
   a+5, the read is at the end of a+8, three cycles later. The model still passes
   with two more stages on the write path (``QUAD_AGES`` = 7, 17,689,192 states in
   300 s), and three more put the read on the same edge as the write, where the read
   returns the old data.
6. A slot with an empty channel mask and enabled lanes is complete only when all its
   expected quads have arrived. Were it complete at allocation, it would be released
   while the filter pipeline still owes it quads, and those quads would meet the next
   owner. A slot with ``alloc_lanes`` = 0 is complete at allocation.
7. A slot retires at the pick of its last register, or at the pick that needs no bank
   for a slot with nothing to write. Release, ``ev_retire``, SLOTS_RETIRED and the
   free-slot count therefore run up to seven cycles ahead of the register writes on
   ``rf_wr_*``. A slot with nothing to write can be released, and allocated again,
   before an earlier slot of its warp has shown its write.
8. A new slot is placed in t+1, from the state of its warp at the start of that cycle.
   It is bypassed into the head buffer, into either entry, when the warp has no slot
   queued, the buffer holds at most one entry and no fill lands in that warp. This
   includes a warp whose only entry is popped in t+1. If the buffer is full instead
   (two entries, or one entry and a fill landing) and the pick pops the warp in t+1,
   the slot takes the late bypass and is pushed in t+2 through the fill stage.
   Otherwise the slot is appended to the list. Appending it to a full buffer that pops
   would leave the warp with one entry and a slot queued.
9. When an allocation is appended in the cycle in which the pick takes the warp's last
   queued slot, the list must stay non-empty, with the new slot at its head (in the
   pipeline model, the allocation sees the fetch pointer as the refill leaves it).
   Otherwise the new slot is linked but never refilled, and the warp stops. The
   counterexample is in the directed case "fill behind a fresh link".
10. The refill address comes from the pick in the same cycle. It names a slot that has
    been queued since the end of its allocation register cycle, in which its metadata
    was written, or the next slot that the link register holds one cycle after that
    write. A refill therefore never reads a metadata word on the edge that writes it.
11. A refill is issued only by the pick that pops its warp, so it lands in the entry
    that the pop frees. A warp whose list holds a queued slot therefore always holds
    two entries, counting a fill in flight, and the oldest slot of every warp is in its
    front entry once it is complete. A warp with complete slots can be picked in every
    cycle, and the round-robin bound holds for it. A bypass that is held back while
    any warp loads a fill, as with one push source shared by every warp, breaks this
    rule. The slot is then queued in a warp with fewer than two entries and waits for a
    refill that only the warp's own pop can issue. The counterexample is in the
    directed case "bypass beside another warp's fill".
12. The refill read needs no arbiter, since one pick pops at most one warp. A late
    bypass needs the fill stage in the cycle after the pick, and the stage is free then,
    because that pick pops a warp with no slot queued and so issues no refill. A late
    bypass into a warp with a queued slot would meet that warp's refill, and one into
    a full buffer that is not popped would push into a full buffer.
13. Each warp takes its push from the fill stage or from the allocation register, so a
    bypass in the cycle of another warp's fill is allowed. A bypass must still wait
    while the warp's own fill lands, because a buffer takes one push per cycle.
    Without the wait, the new slot is lost. The counterexample is in the directed case
    "allocation behind a late bypass".
14. A fill in the cycle after an allocation was appended behind the filled slot must
    take the next slot from the link register, because the next-slot table is written
    only at the end of that cycle. A pick that pops the warp in that cycle addresses
    the next refill with that slot. The counterexample is in the directed case "fill
    behind a fresh link".
15. A fill takes the tracker's completion bit of its slot in the fill cycle. The tracker
    already holds a completion that is in the completion register in that cycle, and
    the push overwrites the entry's flag, so a completion hit in the fill cycle would
    be lost. A completion checked in the fill cycle reaches the loaded entry one cycle
    later. A fill that took the tracker's bit from the cycle of the refill read would
    miss a slot whose quad is checked in that cycle. The counterexample is in the
    directed case "completion in the refill read cycle".
16. The earliest pick is a+5. No pick takes place in the cycle in which the completion
    reaches the head buffer, so the read is at the end of a+8 at the earliest, three
    cycles after the quad write.
17. The allocated bit serves only the quad check. A slot with nothing to write is
    complete from the allocation register on and can be picked in t+2, one cycle
    before its allocated bit is set, so neither the pick nor the release may depend on
    that bit. Both models contain the cover point for this pick.

Directed testbench cases
========================

Each counterexample that a model produced, with the model constant set or with a fault
patch applied, is turned into a directed case below. A case starts from an idle unit
after reset with ``rf_busy`` low unless it says otherwise. FP32 with
``alloc_chmask`` = 4'b0001 writes one register. ``w`` is the cycle in which the slot's
last register appears on ``rf_wr_*``. The expected outcomes follow the
*Cobaltite-TRU interface*.
The head-buffer cases (from "fill behind a fresh link" to "completion in the refill
read cycle") and "pop beside an empty allocation" run once for every warp, with warp 0
and warp 1 replaced by that warp and the one before it, because a fault can sit in one
warp's head buffer alone.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - case
     - sequence
     - expected outcome
   * - wrong copy first (rule 1)
     - Allocate slot S to warp 0, ``alloc_dst`` 8, FP32, ``alloc_chmask`` 4'b0001,
       ``alloc_lanes`` 32'h000000F0. Offer quad 1 of S with data X, then quad 1 of S
       with data Y two cycles later.
     - X accepted, Y dropped with ERRORS bit 3. One write to register 8 with
       ``rf_wr_mask`` 32'h000000F0 and the R channels of X in lanes 4 to 7.
       QUADS_ACCEPTED 1, QUADS_DROPPED 1.
   * - late copy after reuse (rule 2)
     - Allocate S to warp 0 with ``alloc_lanes`` 32'h0000000F, offer quad 0 with data
       X and wait for its write. Allocate S again to warp 1 with the same lanes. Offer
       quad 0 of S with data X2, then with data Y.
     - X2 is accepted as warp 1's quad and written, Y is dropped with ERRORS bit 3.
   * - adjacent duplicate (message_duplicate_accepted)
     - Allocate S with ``alloc_lanes`` 32'h0000000F. Offer quad 0 of S with data X in
       cycle a and again with data Y in a+1.
     - Y dropped with ERRORS bit 3, QUADS_DROPPED 1. The register carries X.
   * - quad around allocation (rule 3, pipeline_macro_write_three_cycles_late)
     - Let an earlier instruction leave data W in slot S and retire. With ``alloc_slot``
       showing S, offer quad 0 of S with data Z in cycle t-1. Allocate S in cycle t
       with ``alloc_lanes`` 32'h0000000F and offer quad 0 of S with data X in the same
       cycle t.
     - Z dropped with ERRORS bit 1. X accepted and written at the earliest pick, in
       cycle t+16, with X's data and never W.
   * - release boundary (rule 4, pipeline_release_one_cycle_early)
     - Allocate S with ``alloc_lanes`` 32'h0000000F, offer quad 0 in cycle a, so that
       w = a+16. In two runs, offer a copy of quad 0 of S in cycle w-11 or in w-10.
     - The copy in w-11 is dropped with ERRORS bit 3, the copy in w-10 with ERRORS
       bit 1. ``alloc_slot`` offers S again from cycle w-6.
   * - fill behind a fresh link (rules 9, 12 and 14, heads_link_not_forwarded,
       heads_append_lost_at_last_refill, heads_late_bypass_behind_queue)
     - Allocate A, C and D to warp 0 with ``alloc_dst`` 8, 16 and 24, FP32,
       ``alloc_chmask`` 4'b0011, ``alloc_lanes`` 32'h0000000F, in cycles t, t+4 and
       t+5, and B to warp 0 with ``alloc_lanes`` 0 in t+1. Offer quad 0 of A, C and D
       each in its allocation cycle. Repeat with D in each cycle from t+5 to t+9.
     - Writes to registers 8, 9, 16, 17, 24 and 25 of warp 0 in that order. With D in
       t+5 they are in t+16, t+17, t+20, t+21, t+22 and t+23. B writes nothing. Every
       slot is released.
   * - bypass beside another warp's fill (rule 11, heads_shared_push_source)
     - Allocate A, B and C to warp 1 with ``alloc_dst`` 8, 12 and 16, FP32,
       ``alloc_chmask`` 4'b0011, ``alloc_lanes`` 32'h0000000F, in cycles t, t+1 and
       t+5. Offer quad 0 of A in t. Allocate D to warp 0, ``alloc_dst`` 24, same format
       and lanes, in t+6, and offer its quad 0 in the same cycle. Offer quad 0 of B and
       of C afterwards. Repeat with D and its quad in each cycle from t+6 to t+9.
     - Warp 1 writes registers 8 and 9 in t+16 and t+17. Warp 0 writes registers 24
       and 25 in a+16 and a+17, where a is the cycle of D's quad. Warp 1 then writes
       12, 13, 16 and 17 in that order. Every slot is released.
   * - allocation behind a late bypass (rule 13, heads_bypass_during_own_fill)
     - Allocate A, B, C and D to warp 0 with ``alloc_dst`` 8, 12, 16 and 20, FP32,
       ``alloc_chmask`` 4'b0011, ``alloc_lanes`` 32'h0000000F, in cycles t, t+1, t+5
       and t+6. Offer quad 0 of A in t, and quad 0 of B, C and D from t+20 on. Repeat
       with D in each cycle from t+6 to t+9.
     - Writes to registers 8, 9, 12, 13, 16, 17, 20 and 21 of warp 0 in that order,
       each with the data of its own quad. Every slot is released.
   * - allocation to a full head buffer (rules 8 and 12, pipeline_late_bypass_appended,
       heads_late_bypass_without_pop)
     - Allocate A, B and C to warp 0 with ``alloc_dst`` 8, 12 and 16, FP32,
       ``alloc_chmask`` 4'b0011, ``alloc_lanes`` 32'h0000000F, in cycles t, t+1 and
       t+5, each with its quad 0 in its allocation cycle. Repeat with C in each cycle
       from t+2 to t+8.
     - Writes to registers 8, 9, 12 and 13 of warp 0 in t+16 to t+19, then to 16 and
       17 in a+16 and a+17, where a is the allocation cycle of C, or in t+20 and t+21
       when C is allocated by t+4. Every slot is released.
   * - completion in the refill read cycle (rule 15, heads_fill_misses_completion)
     - Allocate A and C to warp 0 with ``alloc_dst`` 8 and 16, FP32, ``alloc_chmask``
       4'b0011, ``alloc_lanes`` 32'h0000000F, in cycles t and t+3, and B to warp 0
       with ``alloc_lanes`` 0 in t+1. Offer quad 0 of A in t and quad 0 of C in t+3.
       Repeat with C's quad in each cycle from t+3 to t+8.
     - Writes to registers 8 and 9 of warp 0 in t+16 and t+17, and to 16 and 17 in
       a+16 and a+17, where a is the cycle of C's quad. B writes nothing. Every slot is
       released, and a later allocation to warp 0 is written.
   * - pop beside an empty allocation (a mutant of one warp's front flag)
     - Allocate S to warp w with ``alloc_lanes`` 32'h0000000F in cycle t+1 with its quad
       0 in t+1, so that its only register is picked in g = t+6. Allocate E with
       ``alloc_lanes`` 0 to warp w+8 in g-1. In a second run, first allocate P to warp
       w+8 in cycle t with ``alloc_lanes`` 32'h0000000F and its quad in t+20, so that E
       waits behind P.
     - One write of S's register in t+17, S offered again on ``alloc_slot`` in t+11 and
       not before, P written in t+36, E picked and released without a write. Only the
       second run shows a warp that looks eligible with an empty buffer, because in the
       first E itself is eligible in g+1 and wins the round robin.
   * - two slots with nothing to write (rule 8, pipeline_bypass_delayed_by_pop)
     - From reset, allocate A (slot 0) and B (slot 1) to warp 1 with ``alloc_lanes`` 0
       in cycles t and t+1. Allocate one slot in t+7.
     - A is picked in t+2 and B in t+3, so ``alloc_slot`` shows 0 from t+7 and, after
       the allocation in t+7, 1 in t+8. Neither writes.
   * - empty channel mask at a warp head (rules 6 and 7,
       message_empty_channel_mask_never_picked, pipeline_empty_slot_never_released,
       heads_empty_slot_never_released)
     - Allocate A to warp 0 with ``alloc_chmask`` 0 and ``alloc_lanes``
       32'h0000000F, then B to warp 0 with ``alloc_chmask`` 4'b0001 and
       ``alloc_lanes`` 32'h000000F0. Hold ``rf_busy`` at 4'hF. Offer quad 1 of B, then
       quad 0 of A. Release ``rf_busy`` 40 cycles later. Repeat with A's
       ``alloc_lanes`` = 0 and no quad for A.
     - No write while ``rf_busy`` is high. A writes nothing, retires and is released
       while ``rf_busy`` is still high (SLOTS_RETIRED 1, free count back up). B is
       written once ``rf_busy`` is low.
   * - release ahead of an earlier write (rule 7)
     - From reset, allocate A (slot 0) to warp 0 with ``alloc_lanes`` 32'h0000000F and
       B (slot 1) to warp 0 with ``alloc_lanes`` 0, so that ``alloc_slot`` shows 2.
       Offer quad 0 of A. Allocate one slot as soon as ``alloc_slot`` shows 0.
     - ``alloc_slot`` shows 0 from w-6 and, after that allocation, 1 before A's write
       in w (from w-5 when B is picked in the cycle after A). B never writes. The
       testbench must not expect a slot's release to follow the register writes of
       earlier slots of its warp.

===========================
Cobaltite-TRU specification
===========================

Cobaltite-TRU is the texture return reorder and packing unit of the shader core. The
texture filter pipeline returns filtered texels one quad per cycle (four lanes of RGBA
FP32, 512 bits), tagged with a request slot and a quad index. Quads arrive out of
order because cache hits overtake misses. The unit holds each quad in the slot that
the issue stage allocated for its texture instruction, and once every quad of the
instruction has arrived it converts the texels to FP32, FP16 or BF16 and writes them
as 1,024-bit registers into the register file, in per-warp order and only to banks
that ALU writeback leaves free. The chip carries one unit per shader core, 128 in all.

The unit is built in the ASAP7 PDK for a core clock of 1.1 GHz. It accepts one quad
and writes one register in every cycle. Everything that you can observe at its ports
is given in the *Cobaltite-TRU interface*. This document describes how the unit is
built and derives its sizes, budgets and margins.

Structure
=========

The top level ``tru_top`` contains two hardened partitions. ``tru_rbuf``, the
return-buffer partition, is placed four times (``u_rbuf0`` to ``u_rbuf3``).
``tru_drain``, the drain partition, is placed once (``u_drain``). These three names
are also the sign-off levels.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - level
     - contents
   * - ``tru_top``
     - quad input register at the notch, the steering station that sends lane 4q+p
       of every quad to partition p, the accept station that registers the
       quad-arrival notice beside the drain, the request station that fans the
       drain's ``rq_*`` out to the four partitions, two return stations per partition
       on the way back to the drain, the AXI4-Lite slave with its registers and the
       64-bit event counters, and the reset synchronizers
   * - ``tru_rbuf``
     - local lanes 0 to 7 (global lanes p, p+4 up to p+28) of every slot in eight
       ``fakeregfile_128x64`` macros, the two-stage hold of each incoming write until
       its commit arrives, and the channel select and conversion of read data
   * - ``tru_drain``
     - free list and allocation port, slot metadata in one ``fakeregfile_64x64``,
       completion tracking and the duplicate check, per-warp order lists, the
       bank-filtered pick, the grant pipeline, the 1,024-bit assembly and the
       ``rf_wr_*`` output registers

The RTL is Verilog, one module per file. SRAMs sit behind the wrappers
``tru_rf128x64`` and ``tru_rf64x64``, clock gates behind ``tru_clock_gate`` and reset
synchronizers behind ``tru_reset_sync``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - name
     - kind
     - period
     - notes
   * - ``clk``
     - clock
     - 909 ps
     - core clock, every level, root of the H-tree
   * - ``aclk``
     - clock
     - 1,818 ps
     - AXI4-Lite clock, top level only, rising edges aligned with every second
       ``clk`` edge
   * - ``rst_n``
     - reset
     -
     - core reset, active low
   * - ``arst_n``
     - reset
     -
     - AXI reset, active low
   * - ``func``
     - mode
     -
     - functional, ``scan_en`` = 0
   * - ``shift``
     - mode
     - 10 ns
     - scan shift at 100 MHz on ``clk`` and ``aclk``, ``scan_en`` = 1

Both clocks come from the core clock generator, so ``aclk`` is synchronous to
``clk``. The SDC defines each clock on its own port with edge-aligned waveforms, and
paths between them are timed as single-cycle paths of 909 ps, the tightest edge pair.
No synchronizer sits between the two domains. Counters, error flags and status stay in
the ``clk`` domain and are read from ``aclk`` as levels. The only commands from
``aclk`` to ``clk`` are COMMAND writes, which cross as toggles and are detected on
either edge.

Each reset is taken through a two-flop synchronizer on its own clock. Every other
register has a synchronous reset, or none for wide data registers, because no ASAP7
scan flop has an asynchronous reset. The partitions receive the synchronized core
reset on their own ``rst_n`` pin as an ordinary synchronous input. The top's layout
gives each partition's ``rst_n`` a buffered branch of its own from the register that
fans the reset out (``flow/tru_top/reset_branches.tcl``), so that the pin sees the
reset within the top's 45% share of the period; left in one net with the top's own
reset loads, the drain's pin hung 577 um from that register.

The minimum assertion of ``rst_n`` is 16 ``clk`` cycles. It covers 2 cycles of
synchronizer, the fan-out register behind it, which drives the top's registers and
the partitions' ``rst_n`` pins directly, one edge at those registers, and the 11
cycles of the grant pipeline, whose valid bits must all be cleared. The cycle left
over is margin. The minimum assertion of
``arst_n`` is 4 ``aclk`` cycles, for 2 cycles of synchronizer, one fan-out stage and
the response registers. What each reset does at the ports and at both ends of every
path between the clocks is given in the *Cobaltite-TRU interface*, section "Resets".

Data flow
=========

Quad write path
---------------

A quad on the port in cycle a passes through the stages below. A row gives the cycle
at whose end a stage's register captures.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - quad data
     - arrival notice and commit
   * - a
     - quad input register at the notch (top)
     -
   * - a+1
     - steering station, one lane per partition (top)
     - accept station beside the drain (top)
   * - a+2
     - ``wr_*`` input register (rbuf)
     - ``qa_*`` input register (drain)
   * - a+3
     - hold stage 1 (rbuf)
     - slot check (allocated, expected, already arrived), arrived mask and complete
       bit updated, ``wc_commit`` output register (drain)
   * - a+4
     - hold stage 2 (rbuf)
     - ``wc_commit`` input register (rbuf)
   * - a+5
     - macro write, enabled by the held valid and the commit
     -

The write is held for exactly as many cycles as the commit needs to come back, so that
data and decision meet in a+5. The drain's ``wc_commit`` output register drives the
``wc_commit`` pins of all four partitions without a station of the top, and each
partition registers it at its input in a+4. This is what keeps a duplicate quad out of
the macros: the second copy of a quad is checked against an arrived mask that the
first copy has already updated, its commit is low, and the held data is discarded.
Without the hold the partition would have to write first and could not undo the
overwrite.

The quad input register sits at the notch, about 250 um east of the drain. The accept
station is placed beside the drain's ``qa_*`` pins, so the notice crosses the channel
between two registers of the top and reaches the drain from a register next to its
pins. Because the notice reaches the drain one cycle later than a direct connection
would, the drain marks a slot allocated one cycle after its allocation register. A
quad is therefore checked against exactly the allocations made up to its own cycle on
the port, as the *Cobaltite-TRU interface* states. The allocated bit serves only
this check. A slot with nothing to write is complete from the allocation register on
and can be picked in t+2, one cycle before its allocated bit is set, so neither the
pick nor the release depends on that bit.

With fewer than 64 slots, the top compares the slot number at the output of the quad
input register with ``SLOTS`` and drops a quad for slot ``SLOTS`` or above before the
steering and accept stations, so no partition sees it. Its drop event and ERRORS bit 0
are delayed to a+4, the cycle in which the drain reports the drops of other quads, so
that two drops never reach the QUADS_DROPPED counter in one cycle. With 64 slots every
slot number is in range, and neither the check nor the ERRORS bit 0 register is built.

Each quad writes one lane into each partition. Local lane l, channel pair c (0 for
RG, 1 for BA) is stored in macro (l + 4c) mod 8 at address {slot, c}, so a quad write
touches two macros of each partition and a register read touches all eight once.
Channels are packed only within the RG or BA pair, so no register ever needs two
words from one macro.

Grant pipeline
--------------

The pick in cycle g chooses one warp among 16 whose oldest slot is complete and whose
next register's bank is free, round robin, in one cycle. It uses ``rf_busy`` captured
at the end of g-1. That value describes the bank use in cycle g-1+12 = g+11, which is
exactly the cycle in which this write is shown on the port.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - cycle
     - stage
     - level
   * - g-1
     - ``rf_busy`` input register
     - drain
   * - g
     - pick, grant register
     - drain
   * - g+1
     - ``rq_*`` output register
     - drain
   * - g+2
     - request station, fan-out to four partitions
     - top
   * - g+3
     - ``rq_*`` reach the pins, macro read at the end of the cycle, remaining
       request fields registered on the same edge
     - rbuf
   * - g+4
     - macro read data, rotation to lanes, register
     - rbuf
   * - g+5
     - channel select and conversion, ``rs_*`` output register
     - rbuf
   * - g+6, g+7
     - two return stations for every partition
     - top
   * - g+8
     - ``rs_*`` input register
     - drain
   * - g+9
     - 1,024-bit assembly register
     - drain
   * - g+10
     - ``rf_wr_*`` output register, shown on the port in g+11
     - drain

In the ``tru_rbuf``, the macro's own address register serves as the input register for
the read address, so the path from the ``rq_*`` pins to the macro address pins is a
timed input path of one cycle. Every partition has two return stations so that the
drain sees all four partitions' data in the same cycle.

Order lists and head buffers
----------------------------

The drain keeps the slots of each warp in allocation order. The oldest one or two are
in the warp's head buffer, and the rest are in a linked list: a next-slot table with
one entry per slot, and a head and a tail register for each warp. The metadata macro
holds each slot's destination, channel mask, format, lanes and the derived unit, write
and last flags, written at the end of the allocation register's cycle. The completion
tracker's bit of the slot is written at the end of the same cycle. The pick reads
flops only. Each head buffer has two entries, and the front entry, with its completion
bit and the bank of its next register, makes the warp eligible.

A warp whose list holds a slot always has two entries in its head buffer, counting one
in flight, that is, an entry that lands in that warp at the end of the current cycle.
A buffer is full when it holds two entries, or one and one in flight. These rules keep
this true.

* When the pick in cycle g pops a warp's front entry (it picks the slot's last
  register) and the warp's list holds a slot, the pick addresses the metadata read of
  the list head in the same cycle. The entry is in flight in g+1 and is loaded at the
  end of g+1. In g+1 the list head moves to the next slot of the slot read, taken from
  the next-slot table, or from the link register when that link is written in g+1. If
  the warp is popped again in g+1, that next slot is read in g+1.
* A new slot goes from the allocation register straight into the head buffer when the
  warp's list is empty and its buffer is not full. Each warp selects its push from the
  fill stage or from the allocation register, so another warp's fill never holds a
  bypass back.
* When the warp's list is empty, its buffer is full and the pick of the same cycle pops
  the warp, the new slot is copied from the allocation register into a register of its
  own and loaded at the end of the next cycle through the fill stage. The fill stage is
  free then, because that pop issued no refill. The macro is not read for this slot.
* Otherwise the new slot is appended to the list. An append to an empty list sets the
  head and the tail. An append to a list that holds a slot sets the tail and writes the
  old tail's link, from the link register at the end of the next cycle.

While a list is empty, its head and tail registers are not read. A fill takes its
completion from the completion tracker in the fill cycle. The tracker has by then taken
every completion that the completion register passes to the head buffers in that
cycle, so the earliest pick stays a+5.

The oldest slot of a warp is therefore in its front entry by the time it becomes the
oldest, and a warp is eligible for the pick exactly when the *Cobaltite-TRU interface*
("Order") says so. One warp alone is picked in every cycle, and the round-robin bound
holds whatever the lists hold. The pick's grant drives the macro's read address
directly. That path runs from the ``rf_busy`` register through the bank check, the
round robin and the slot select to the macro's address pins within cycle g, and is the
drain's longest functional path.

Read after write
----------------

Let the last expected quad of a slot be on the port in cycle a. Its macro write takes
place at the edge that ends cycle a + Nw, with Nw = 5 stages on the write path. The
drain checks the quad in a+3 and marks the slot complete at the end of that cycle. The
completion reaches the warp head buffers one cycle later, which keeps the quad check
off the pick path, so the earliest pick is g = a+5. The read takes place at the edge
that ends g + 3 = a + Nc + Nr, with Nc = 5 and Nr = 3. The read follows the write as
long as

   Nc + Nr > Nw, that is 5 + 3 > 5,

so there are three cycles of margin. A change that adds a stage to the write path, or
removes one from the notice or request path, must keep this inequality.

The same holds across a release. A slot picked for the last time in cycle g is read
at the end of g+3, joins the free list in g+4 and can be offered in g+5. A quad of the
new owner is on the port in cycle g+5 at the earliest and writes at the end of g+10,
seven cycles after the last read of the old owner.

Throughput and latency coverage
-------------------------------

The quad path never stalls, because every allocated slot reserves room for all 32
lanes. The pick issues one register per cycle, the pipeline behind it is fully
pipelined, and the two-port macros take a read and a write in the same cycle. The unit
therefore sustains one quad in and one register out per cycle, as far as ``rf_busy``
and the instruction mix allow. The testbench's workload run reports the measured rates
as ``FIGURE quad_rate`` and ``FIGURE register_rate``, and both must be at least 0.98.

A slot is occupied from allocation until release. An instruction with all 32 lanes
active brings 8 quads, so at one quad per cycle a new slot is allocated every 8
cycles. By Little's law, 64 slots cover a slot lifetime of 64 x 8 = 512 cycles. The
unit's own share of the lifetime is about 21 cycles (8 cycles over which the quads of
one instruction arrive, 5 cycles from the last quad to the pick, up to 4 registers
and 4 cycles to release), which leaves about 490 cycles, roughly 500, for the miss
latency of the texture L1. Coverage scales with the slot count, so 48 slots cover
about 365 cycles.

Slot count
----------

``SLOTS`` is the only sizing parameter. It is 64 and may be set from 48 to 64 after
the first synthesis, in the header ``tru_defs.vh`` (``TRU_SLOTS``) and nowhere else, because
a hardened block is instantiated without parameters. The macros stay 128 words deep at
any slot count, so ``SLOTS`` moves only the drain's per-slot registers, about 1,500
cells from 64 to 48 slots, or 1.3% of the placed cells. It stays at 64 unless the
first synthesis exceeds the planned size.

Sizes
=====

The plan estimated 20,000 cells for each ``tru_rbuf``, 22,000 for the drain and
10,000 for the top's own logic, 52,000 unique and 112,000 placed. Synthesis of the
full design at ``SLOTS`` = 64 gives the sizes below, about 73,000 placed cells in all.
The return buffer keeps its storage in the eight macros and holds only its write and
read registers and 32 converters, so it comes to 40% of the estimate. The drain is
41% over, because its three 1,024-bit return stages (3,072 flops), the head buffers
with their lane masks (about 2,100 flops) and the slot tracker (1,536 flops) exceed
the plan's 5,900 flops. ``SLOTS`` is at its maximum of 64, and every smaller value
removes cells. Nothing is added to reach the planned size. The ceiling is twice the
plan's estimate, and the size check's ratio is set to 1.0 so that it applies.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 14 16

   * - level
     - planned (cells)
     - synthesized (cells)
     - flops
     - copies
     - ceiling (cells)
   * - ``tru_rbuf``
     - 20,000
     - 8,006
     - 1,200
     - 4
     - 40,000
   * - ``tru_drain``
     - 22,000
     - 31,042
     - 7,573
     - 1
     - 44,000
   * - ``tru_top`` own logic
     - 10,000
     - 9,917
     - 3,937
     - 1
     - 20,000
   * - placed in all
     - 112,000
     - 72,983
     -
     -
     -

Return-buffer partition
-----------------------

Eight ``fakeregfile_128x64`` macros of 8.36 x 33.6 um occupy 8 x 280.9 = 2,247 um2.
At the starting utilization of 52%, an outline of about 9,500 um2 holds 4,940 um2 of
placed area. That leaves about 2,690 um2, or 0.135 um2 per cell, for the 20,000 cells.
That suits a mix of scan flops (0.3645 um2 as SDFHx1) and small gates of under
0.1 um2.

Every pin of ``tru_rbuf`` is on M5 on one edge, the pin edge. The macros block M1 to
M4 over their area, M5 runs vertically and the partition has no M6, so a pin on the
east or west edge (M4) facing a column of macros would have no route into the logic.
The partition has 414 signal pins (409 for ``wr_*``, ``wc_commit``, ``rq_*`` and
``rs_*``, and 5 for clock, reset and scan). At 0.144 um, every third M5 track, they
need 59.6 um, so the pin edge has at least 60 um clear of macros. The macros sit along
the far edge as four facing pairs, never rotated by 90 degrees, with their M4 pins
facing a pin-access channel between the two macros of a pair. They are mirrored about
the x axis (R180 and MX), which puts their clock, enable and address pins at the end
of the pin edge next to the logic. Upright, the clock pins stood 32 um above the rows,
and the wire up to them made the read clock late at the fast corner, so the read
inputs missed hold. The read data takes the longer wire instead, with about 490 ps of
setup slack. The outline is 112.3 x 60.2 um.

Drain partition
---------------

The drain's registers are 7,573 scan flops, and the metadata macro
``fakeregfile_64x64`` is 8.36 x 28.0 um (234 um2). At 55% utilization its core is
59.2 x 155.5 um. The margin between core and outline is 1.08 um on the north and south
edges and 0.432 um on the east and west pin edges, which keeps the outline at
60.0 x 157.7 um (9,468 um2) and the top's outline under its goal. The M5 straps and
the macro are placed from the core's east edge, where the return-data input registers
fill the rows, at the distances that the narrower core of the previous RTL had, and the
extra width is on the west side, and no row reaches within 1.08 um of the east edge,
which keeps the strip beside the return-data pins free of cells. The drain's head
buffers take two 56-bit push buses,
so its global routing reserves less of M2 and M4 (35% and 10%) than the return
buffer's (45% and 20%); the run records give the overflows that led to it. The west edge carries the 1,069 ``rf_wr_*`` pins and the 4
``rf_busy`` pins, 1,073 pins on M4 every third track (0.144 um), which sets the height.
Its east edge takes the 1,028 ``rs_*`` pins with the control pins and ``clk`` facing
the channel, and its south edge the allocation, event and scan pins on M5.

Every pin on the east and west edges every second track (0.096 um), with the
allocation port at the south end of the east edge, would have left rows of the top
below the drain free for the allocation port's buffers. Three drains of that pin plan
did not route: as tall as the top's two arms (130.1 um core), global routing
overflowed on M2 and M4 beside the lower east edge, where the read data of partitions
3 and 2 crosses the allocation nets (172 overflows); at 140.4 um the global route
after repair overflowed in the same quarter; and at 155.5 um the first global route
overflowed. The drain therefore keeps the pin plan above, and the top's allocation
ports meet the drain's pins with no buffer of the top's own (see the run records).

Channels and top outline
------------------------

Channels between partitions are at most 12 um wide. They hold the top's stations,
about 2,600 flops in all (two return stations of 257 bits for each partition, the
steering, request and accept stations). As SDFHx1 at 60% utilization that is about
1,600 um2, which fits in the channels beside the drain and between the arms. The
buses themselves run on M6 and M7 over the partitions.

The top outline is an L with the notch at the north-east, where the texture L1 data
array sits. A strip of rows 2.7 um wide west of the drain holds the top's buffers for
the register-write and bank-busy ports, and one row under the drain those for the
allocation ports. The south arm stands above a strip of 25 um,
the difference between the drain and the two arms, which holds the clock entry and
part of the top's logic. The column under the notch,
59 um wide for the 522 quad-return pins, holds the quad input register and the
steering station. The floorplan script derives the
outline from the partitions' outlines, about 372 x 160 um or 0.060 mm2, under the
59,800 um2 set at RTL freeze.

Floorplan
=========

The drain stands on the south edge, 2.7 um in from the west edge and 0.79 um above
the core's south edge: one row of the top (0.27 um) and the power grid's 0.5 um halo
round the partitions, so that the row keeps both rails. The row holds the top's
buffers for the allocation ports right under the drain's pins. Before, with the drain
on the core's edge, those buffers stood beside the drain, 30 um or more from port and
pin; the top's part of those paths took 55 ps where the drain's direct-input budget
leaves it 40 ps, and flat timing missed setup by 9.7 ps at SS (release 1.0). The
north margin is one row narrower than the others (0.81 um), so that the outline,
372.276 x 160.380 um as a bounding box, stays under 59,800 um2. East of the drain, the
south arm holds ``u_rbuf2`` and ``u_rbuf3`` and the west arm above holds ``u_rbuf0``
and ``u_rbuf1``. A horizontal channel between the arms runs from the drain to the
notch's inner corner, a vertical channel separates the drain from the return buffers
and another separates the two columns of return buffers. The quad-return pins are on
the notch's horizontal inner edge near its corner, where the quad input register and
the steering station sit. The second return stations and the accept station stand in
the channel beside the drain, each register level with the drain pin that it drives.
Register-write and bank-busy pins are on the west edge, level with the drain's pins.
The allocation pins stand on the south edge below the drain's, with their buffers in
the row between, and the clock, reset,
scan and AXI4-Lite pins on the south edge at the channel between the columns and east
of it, above which the strip holds the AXI slave and the counters. Quads flow west
along the channel into the partitions, and read data flows west along it into the
drain and out of the west edge.

``u_rbuf0`` and ``u_rbuf1`` are placed R0 with the pin edge to the south, and
``u_rbuf2`` and ``u_rbuf3`` MX with the pin edge to the north, so all four face the
channel.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signal layers
     - pins
   * - ``tru_rbuf``
     - M1 to M5
     - M5 on the pin edge
   * - ``tru_drain``
     - M1 to M5
     - M4 on the east and west edges, M5 on the south edge
   * - ``tru_top``
     - M1 to M7, H-tree on M6 and M7
     - power on M8 and M9

Pin orders
----------

One pin plan serves all four ``tru_rbuf`` copies. In R0 the pin edge is the south
edge. ``clk`` stands alone 2 um from the west corner, and the other pins run from west
to east in this order, each bus in ascending bit order: ``rs_data``, ``rs_valid``,
``rq_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``wc_commit``,
``wr_valid``, ``wr_slot``, ``wr_quad``, ``wr_data``. MX keeps the order from west to
east, so in every copy the read data leaves toward the drain at the west end and the
write data enters from the steering station at the east end. Each bus then runs
straight from the pins into the channel without crossing another.

The drain's west edge carries ``rf_wr_data`` in lane order from south to north, with
``rf_wr_valid``, ``rf_wr_warp``, ``rf_wr_reg``, ``rf_wr_mask`` and ``rf_busy`` at the
middle. Its east edge carries ``rs_data`` in bit order from south to north, so that
the lower half meets the south-arm partitions and the upper half the west-arm ones,
with ``rs_valid``, ``qa_*``, ``clk``, ``wc_commit`` and ``rq_*`` where the channel
meets it. Bit b of local lane l from partition p enters level with ``rf_wr_data`` bit
32(4l+p)+b, so the 1,024-bit path runs straight across. The south edge carries the
allocation port, the reset and scan pins and the event and status outputs.

Clock tree
==========

The ``clk`` pin is on the south edge, at the mouth of the channel between ``u_rbuf2``
and ``u_rbuf3``. A hand-placed tree on M6 and M7 (``flow/htree.tcl``) drives five
partition taps, the ``clk`` pins of the four ``tru_rbuf`` and the drain, and the leaf
trees of the top's own registers. Every partition has its ``clk`` pin where the
channel between the arms meets it: each ``tru_rbuf`` near its west corner, the drain
among the control pins of its east edge. The taps therefore form two groups, the
drain with ``u_rbuf0`` and ``u_rbuf2`` at the west end of the channel and ``u_rbuf1``
with ``u_rbuf3`` where it crosses the channel between the columns.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - buffer
     - place
     - drives
   * - ``htree_root``
     - 2 um above the ``clk`` pin
     - the trunk buffer and the leaf tap of the top's free registers
   * - ``htree_trunk``
     - halfway along the trunk, in the channel between the columns
     - the centre buffer and the leaf tap of the top's clock gates
   * - ``htree_centre``
     - in the channel between the arms, between the two hubs
     - both hubs
   * - ``htree_hub_west``
     - at the centre of its three taps
     - the drain, ``u_rbuf0`` and ``u_rbuf2``
   * - ``htree_hub_east``
     - at the centre of its two taps
     - ``u_rbuf1`` and ``u_rbuf3``

Every tree buffer is a BUFx16f. The nets between them carry a rule of minimum width
and double spacing on M6 and M7, which halves the coupling of the long branches. The
two hubs are matched by the place of the centre buffer along the line between them,
which shares the wire between the two hub nets: the script tries both ends of the
range and halves the interval until the two groups' mean tap arrivals are within
1 ps. For another outline, the script finds the taps, the groups and the points by
query, so only the grouping rule (the two return buffers furthest west join the
drain) needs a look.

Tap spread is the late-derated arrival at one tap minus the early-derated arrival at
another, with the common path removed. It must be at most 20 ps at the slow and at the
fast corner. An unshared path of U ps adds 0.05 U on the late side and 0.05 U on the
early side, 0.1 U in all. With the nominal tap arrivals matched within 5 ps, the
unshared part of any branch may be at most (20 - 5) / 0.1 = 150 ps. Here the taps
share everything up to the centre buffer's output, and each tap's own path is one
wire of about 65 um, a hub and a stub of under 20 um, about 60 ps at the slow corner.
In the first tree the drain branched off at the root, 158 um from the return buffers'
centre, with two buffers of its own, and the spread was 42.0 ps at the slow corner.

As built (release 1.1, the top of commit 302ec38, sign-off
parasitics, ``make tru_top.clock_report``), each branch below ``htree_centre/Y`` is a
hub net and a tap net; the wire is the half perimeter of the two nets' pins, the hub
net counted whole.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - tap
     - wire
     - SS nominal, unshared
     - SS early to late at the tap
     - FF nominal, unshared
     - FF early to late at the tap
     - unshared budget
   * - ``u_drain``
     - 165 um
     - 37.1 ps
     - 126.3 to 145.8 ps
     - 25.2 ps
     - 81.8 to 94.1 ps
     - 150 ps
   * - ``u_rbuf0``
     - 165 um
     - 37.1 ps
     - 126.3 to 145.8 ps
     - 25.2 ps
     - 81.8 to 94.1 ps
     - 150 ps
   * - ``u_rbuf1``
     - 145 um
     - 38.0 ps
     - 127.2 to 146.8 ps
     - 26.8 ps
     - 83.2 to 95.8 ps
     - 150 ps
   * - ``u_rbuf2``
     - 165 um
     - 36.9 ps
     - 126.1 to 145.6 ps
     - 25.0 ps
     - 81.6 to 93.9 ps
     - 150 ps
   * - ``u_rbuf3``
     - 145 um
     - 38.0 ps
     - 127.2 to 146.8 ps
     - 26.8 ps
     - 83.2 to 95.8 ps
     - 150 ps

The tap spread, late at one tap against early at another with the common path
removed, is 5.9 ps at SS and 5.1 ps at FF (``u_rbuf3`` late against ``u_rbuf2``
early), against 20 ps. The top's register skew is 71.9 ps at SS and 55.3 ps at FF on
that build, 90.3 ps and 69.0 ps through both levels. It was 121.3 ps at SS with the
groups matched by their means alone, before the cluster pads described below.
The tree's own nets are held to M6 and M7 under the rule ``htree_rule``; the leaf
trees below the top's two leaf taps route on the signal layers. The branch net from
``htree_centre`` and the two hub nets are routed in detail before any other net of the
top (``flow/clock_preroute.tcl``), because the ``rs_data`` bus fills M6 in the
channel between the arms: routed together with the rest, the west branch once
detoured over 351 um for 128 um between its pins and clocked every partition 104 ps
late. The routing stage times these branches with their extracted capacitance until it
extracts the whole top. Each partition routes its tree's trunks the same way ahead of
its other nets: every clock net above the leaf buffers, on M4 and M5, except the
trees' root nets, which carry the tree builder's non-default rule; the cells on them
are held in place. Routed together with the rest, the drain's
trunks took detours of 20 to 25 um through the rip-up rounds of its global route in
one build and clocked the fourth return group's registers 24 ps late, which put the
drain's port register skew at 54.2 ps against its 45.5 ps. For another outline,
put the partitions' ``clk`` pins where their channels meet; the script then finds the
taps, the hubs' places and the centre buffer's place by query, as said above.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - segment
     - budget
     - derated (5% late)
     - limit
   * - ``clk`` pin to partition tap
     - 160 ps
     - 168 ps
     -
   * - partition tap to any flop or macro clock pin
     - 300 ps
     - 315 ps
     -
   * - insertion delay
     - 460 ps
     - 483 ps
     - 595 ps
   * - skew, nominal
     - 70 ps
     -
     - 100 ps

The top's own registers hang on two leaf taps, one for the free registers and one
for the clock gates, and the tree builder grows their trees in the channels. The
buffers of the gate tap's small tree are then moved to the centre of the pins that
each drives, from the gates up: the builder places them at the points of its own
geometric split, and on one build it put the buffer for eight gates 30 um north of
the channel in which they lie, where its net took 100 ps of wire delay and the gated
registers came 40 to 90 ps after the partitions' with global routes. Two more
rules hold the leaf trees together. A leaf whose register clock pins span more than
80 um is cut at its widest gap, each part behind a copy of the leaf buffer (one leaf
of 12 quad input registers spanned 141 um and brought 62.6 ps of slew at TT, against
the 60 ps limit; a leaf still wider stops the stage). Each clock gate that drives one
tree buffer stands beside that buffer, the root of its tree: the builder places a
root by its registers, and one gate's ICGx1, 52 um from its root, took 98 ps instead
of 38 ps, and its 256 registers came 78 ps later than on the build before. Each
group, the free registers and those behind each clock gate, is brought to the
partitions' register arrival (the tap arrival plus the partition's own insertion) by
pad buffers in front of its clock gate or leaf tap, once with placement estimates
after the tree and once more with the global routes, since the first routed top came
out with groups up to 42 ps early and 26 ps late against the estimate. The tree builder
can also hang a few registers on a buffer high up in a group's tree, well ahead of the
rest (two registers 43 ps ahead of the next earliest cluster on one build). Every
register cluster whose mean comes more than 50 ps ahead of all the top's registers
therefore gets pad buffers of its own, up to that mean.

The drain's internal latency is matched to that of ``tru_rbuf``, so equal tap arrivals
give equal arrivals at the port registers. The partitions' trees balance levels across
their clock gates. Each ``tru_rbuf`` drives 640 macro write inputs that need about
50 ps of hold. Its macro clock pins are taken off the tree builder's macro tree and
hung on the register tree, the write pins 60 ps and the read pins 40 ps before the
register mean. The drain's write pins are clocked 30 ps before the mean and its read
pins 20 ps after it, because its read address comes from the pick within the same
cycle and has hold slack to spare. Each bit of the drain's read data passes three
registers with no logic between them, the return capture, the lane register and the
write register, behind the return, assembly and emit gates. Those gates are fed from
the tree net that clocks their registers 30, 40 and 15 ps ahead of the mean at the
slow corner, and the level-balancing buffers that the tree builder put ahead of the
return gates are removed; with them the captures came up to 5 ps after the mean at
FF, and each return-data input needed more delay than its port delay cell gives. Each
of these gates and each macro branch takes the tree net that, tried by timing, brings
its sinks closest to their target, and pad buffers take up an early miss, since the
tree's levels stand about 40 ps apart. The HB delay cells are allowed
for hold repair, which keeps hold buffers under 10% of the cell area. The top repairs
hold only from its routing stage on, after its groups are balanced with global routes:
repaired at the clock tree stage, against placement estimates that spread its
registers over 227 ps where routing gives 83 ps, hold cost 7.7% of its cell area
before routing. The ``aclk`` tree is small and balanced to the top's ``clk`` leaves.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own port
registers. The registers that face a block across its boundary, in a neighbouring
partition or in a top station, must be clocked at that mean arrival within +-30 ps at
every corner, with the insertion delay measured in the final timing. The budgets below
include that window.

Partition port budgets
----------------------

Every path between partitions runs from a register to a register, through a station of
the top for every bus but ``wc_commit``. The budgets split the 909 ps period between
the partition and the top. All figures are in ps from the mean clock arrival at the
partition's port registers, in functional mode. In shift mode every scan and
functional port gets 4,500 ps of the 10,000 ps period, except ``wc_commit``, whose
partitions keep 300 ps in both modes. The tables at the end of this section give every
bus of each partition with its budget, what the top puts in front of it and the flat
timing slack that shows the pair of budgets meeting the period.

Each side of a path between a partition and a station gets 45% of the period (409 ps)
and the wire of the top between them the remaining 10% less the setup uncertainty.
A partition keeps the period less the budget and the 30 ps setup uncertainty. The
arrival notice crosses the channel from the quad input register at the notch to the
accept station beside the drain, a path inside the top with the whole period, and
``qa_*`` then leaves the accept station next to the drain's pins. ``wc_commit`` runs
without a station from the drain's output register to the input register of each
``tru_rbuf``, up to about 220 um across the top. It has a budget pair of its own: each
partition keeps 300 ps, and the top's wire gets the remaining 279 ps less the clocking
window. Its minimum input delay is that of the other ports, and the drain also holds
the pin for at least 40 ps after its mean clock, which leaves the path hold margin
beyond the return buffers' own. In the sign-off configuration a named port entry
after the entry of all ports can only tighten it; the one relaxed budget, that of the
drain's inputs from station registers below, is named ahead of it.

The minimum input delay leaves hold margin for the clock. It is the OCV on the
unshared clock branches (5% of the 250 ps below the tap, 12.5 ps) plus the 8 ps hold
uncertainty, taken off the launch edge with no credit for the station's
clock-to-output, so -20.5 ps. The partition's path from pin to register must therefore
be at least 20.5 ps plus the register's hold time at the fast corner, which costs hold
buffers on the inputs but holds against any neighbour within the clocking rule above.
The drain's ``rs_*`` and ``qa_*`` inputs come straight from a station register's
output, and no flop of the kit's libraries switches its output sooner than 21 ps
after its clock at FF with the early derate (22.3 ps in the table of the fastest,
``DFFHQNx1`` in SLVT), so they take 20 ps of that back: -0.5 ps. Their 1,024
return-data bits would otherwise each need two delay cells in the drain's column
beside its east pins; their port buffers are delay cells instead (see `Clock tree`_
for the registers behind them). Flat timing across both levels checks the credit: the
stations are ``SDFHx1`` in LVT, 26.8 ps at the table's fastest entry.

Ports that pass straight to a top-level port get the top-level budget plus 40 ps for
the top's wire from the port to the drain pin. The quad input register and the
``rf_wr_*`` and allocation registers at the top's edges are the top's port registers,
and the top-level budgets are the specification's (see `Targets`_).

Each partition's table lists its buses with the maximum delay as a share of the
909 ps period and the minimum delay, both counted from the mean clock arrival at the
partition's port registers. "In front" names what the top puts at the far end of the
bus (a register of the top, a top-level port or another partition, with the top's logic
where the bus feeds or leaves a gate first), the most repeaters on the way and the
longest wire as the half perimeter of the nets' pins. The last two columns are the
worst slack of any path through the bus in flat timing across both levels, setup at SS
and hold at FF in the functional mode; the return buffer's figures are the worst of its
four copies. A bus whose pair of budgets meets the period shows a non-negative setup
slack, and the hold slack shows the margin that the minimum delays leave.

.. begin generated budget tables

.. Generated by scripts/budget_tables.py; do not edit by hand.

Figures from the flat timing and port path runs of release 1.2 (commit b1842e9).

``tru_rbuf``
~~~~~~~~~~~~

Clock arrival at the partition's ``clk`` tap, early-derated to late-derated: u_rbuf0 SS 126.8 to 146.4 ps; u_rbuf0 FF 82.1 to 94.6 ps; u_rbuf1 SS 128.3 to 148.0 ps; u_rbuf1 FF 84.1 to 96.9 ps; u_rbuf2 SS 126.7 to 146.2 ps; u_rbuf2 FF 81.9 to 94.4 ps; u_rbuf3 SS 128.3 to 148.0 ps; u_rbuf3 FF 84.1 to 96.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 10 10 26 10 10

   * - bus
     - dir
     - max ps
     - share
     - min ps
     - in front, in the top (repeaters, wire um)
     - flat setup SS
     - flat hold FF
   * - ``rq_chan``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 210
     - 197.1
     - 208.5
   * - ``rq_enable``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 2, 217
     - 250.2
     - 180.0
   * - ``rq_fmt``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 209
     - 268.3
     - 172.4
   * - ``rq_pair``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 214
     - 181.2
     - 133.9
   * - ``rq_slot``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 2, 216
     - 46.8
     - 143.4
   * - ``rq_valid``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 142
     - 125.3
     - 142.2
   * - ``rst_n``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 4, 215
     - 172.2
     - 175.4
   * - ``scan_en``
     - in
     - shift only
     - 
     - 
     - top port, 8, 294
     - none
     - none
   * - ``scan_in``
     - in
     - shift only
     - 
     - 
     - top port, 1, 174
     - 264.1
     - 112.6
   * - ``wc_commit``
     - in
     - 579
     - 64%
     - -20.5
     - partition tru_drain, 0, 221
     - 204.4
     - 212.5
   * - ``wr_data``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 72
     - 279.0
     - 73.5
   * - ``wr_quad``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 6
     - 456.3
     - 77.2
   * - ``wr_slot``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 6
     - 460.0
     - 72.8
   * - ``wr_valid``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 228
     - 215.7
     - 202.2
   * - ``rs_data``
     - out
     - 409
     - 45%
     - 0
     - top register, 2, 161
     - 426.9
     - 10.9
   * - ``rs_valid``
     - out
     - 409
     - 45%
     - 0
     - top logic, 2, 244
     - 352.5
     - 106.3
   * - ``scan_out``
     - out
     - shift only
     - 
     - 
     - top port, 1, 173
     - 339.3
     - 154.0

``tru_drain``
~~~~~~~~~~~~~

Clock arrival at the partition's ``clk`` tap, early-derated to late-derated: u_drain SS 126.9 to 146.4 ps; u_drain FF 82.1 to 94.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 10 10 26 10 10

   * - bus
     - dir
     - max ps
     - share
     - min ps
     - in front, in the top (repeaters, wire um)
     - flat setup SS
     - flat hold FF
   * - ``alloc_chmask``
     - in
     - 450
     - 50%
     - -20.5
     - top port, 1, 11
     - 71.3
     - 44.5
   * - ``alloc_dst``
     - in
     - 450
     - 50%
     - -20.5
     - top port, 1, 12
     - 107.8
     - 34.6
   * - ``alloc_fmt``
     - in
     - 450
     - 50%
     - -20.5
     - top port, 1, 10
     - 4.9
     - 45.0
   * - ``alloc_lanes``
     - in
     - 450
     - 50%
     - -20.5
     - top port, 1, 9
     - 6.2
     - 27.4
   * - ``alloc_valid``
     - in
     - 450
     - 50%
     - -20.5
     - top port, 1, 14
     - 6.1
     - 43.1
   * - ``alloc_warp``
     - in
     - 450
     - 50%
     - -20.5
     - top port, 1, 14
     - 106.6
     - 33.7
   * - ``qa_quad``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 6
     - 307.3
     - 100.4
   * - ``qa_slot``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 6
     - 305.2
     - 69.2
   * - ``qa_valid``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 228
     - 361.8
     - 133.4
   * - ``rf_busy``
     - in
     - 450
     - 50%
     - -20.5
     - top port, 1, 4
     - 175.2
     - 37.3
   * - ``rs_data``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 59
     - 335.9
     - 55.2
   * - ``rs_valid``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 1, 7
     - 435.5
     - 103.1
   * - ``rst_n``
     - in
     - 409
     - 45%
     - -20.5
     - top register, 6, 203
     - 7.1
     - 242.3
   * - ``scan_en``
     - in
     - shift only
     - 
     - 
     - top port, 11, 470
     - none
     - none
   * - ``scan_in``
     - in
     - shift only
     - 
     - 
     - top port, 1, 156
     - 166.4
     - 121.4
   * - ``alloc_ready``
     - out
     - 495
     - 54%
     - 0
     - top port, 1, 3
     - 141.5
     - 125.3
   * - ``alloc_slot``
     - out
     - 495
     - 54%
     - 0
     - top port, 1, 2
     - 61.4
     - 112.1
   * - ``ev_alloc``
     - out
     - 409
     - 45%
     - 0
     - top logic, 3, 181
     - 18.7
     - 243.6
   * - ``ev_bank_stall``
     - out
     - 409
     - 45%
     - 0
     - top logic, 3, 171
     - 88.7
     - 145.1
   * - ``ev_error``
     - out
     - 409
     - 45%
     - 0
     - top logic, 2, 149
     - 463.1
     - 115.3
   * - ``ev_quad_accept``
     - out
     - 409
     - 45%
     - 0
     - top logic, 2, 173
     - 22.6
     - 177.7
   * - ``ev_quad_drop``
     - out
     - 409
     - 45%
     - 0
     - top logic, 2, 176
     - 189.6
     - 75.7
   * - ``ev_retire``
     - out
     - 409
     - 45%
     - 0
     - top logic, 2, 166
     - 107.7
     - 131.0
   * - ``ev_write``
     - out
     - 409
     - 45%
     - 0
     - top logic, 2, 176
     - 56.1
     - 155.8
   * - ``rf_wr_data``
     - out
     - 495
     - 54%
     - 0
     - top port, 1, 4
     - 240.0
     - 51.3
   * - ``rf_wr_mask``
     - out
     - 495
     - 54%
     - 0
     - top port, 1, 4
     - 234.7
     - 72.0
   * - ``rf_wr_reg``
     - out
     - 495
     - 54%
     - 0
     - top port, 1, 4
     - 233.6
     - 76.2
   * - ``rf_wr_valid``
     - out
     - 495
     - 54%
     - 0
     - top port, 1, 4
     - 172.7
     - 104.9
   * - ``rf_wr_warp``
     - out
     - 495
     - 54%
     - 0
     - top port, 1, 4
     - 222.1
     - 82.6
   * - ``rq_chan``
     - out
     - 409
     - 45%
     - 0
     - top register, 2, 8
     - 487.9
     - 74.3
   * - ``rq_enable``
     - out
     - 409
     - 45%
     - 0
     - top register, 2, 10
     - 480.7
     - 68.7
   * - ``rq_fmt``
     - out
     - 409
     - 45%
     - 0
     - top register, 2, 10
     - 481.3
     - 75.4
   * - ``rq_pair``
     - out
     - 409
     - 45%
     - 0
     - top register, 2, 5
     - 494.8
     - 70.8
   * - ``rq_slot``
     - out
     - 409
     - 45%
     - 0
     - top register, 2, 10
     - 456.8
     - 50.3
   * - ``rq_valid``
     - out
     - 409
     - 45%
     - 0
     - top logic, 0, 126
     - 541.7
     - 72.8
   * - ``scan_out``
     - out
     - shift only
     - 
     - 
     - top port, 2, 157
     - 223.8
     - 180.9
   * - ``st_free_count``
     - out
     - 409
     - 45%
     - 0
     - top logic, 3, 169
     - 356.0
     - 128.3
   * - ``wc_commit``
     - out
     - 579
     - 64%
     - -40
     - partition tru_rbuf, 0, 221
     - 204.4
     - 212.5

.. end generated budget tables

Power
=====

Each partition has M1 and M2 rails, M5 straps with its supply pins on M5, and M5
straps over its macros. The top has rails in its own logic regions, straps on M6 and
M7 that reach the partitions' M5 pins, and a mesh on M8 and M9. Sign-off feeds the
grid at modelled bumps. Each bump is the set of source points on the M9 straps under
its pad, the pads are at most 50 um apart for each rail, and no bump is placed at
every strap.

The static IR drop limit of 3% per rail is shared between the levels, because their
drops add: 0.5% inside a partition and 2.5% in the top. Macro power at full rate is
1.5 mW for each ``fakeregfile_128x64`` and 1.0 mW for the ``fakeregfile_64x64``, 49 mW
in all. The whole unit draws about 90 mW on about 0.055 to 0.06 mm2, about 1.6 W/mm2,
an estimate. At that density the top's mesh needs the larger share.

Top load
--------

A partition's own sign-off run counts each macro at its Liberty internal power with
the planned figure added, about 7.6 mW for a ``fakeregfile_128x64`` at full rate, so
that run gives a ``tru_rbuf`` 65 mW where the plan allows about 17 mW. The top's
analysis therefore loads each partition with the cell power of its own run, macros
left out, plus its macros at the planned figure. ``make tru_top.power_load`` reads both
figures from the partitions' sign-off reports and writes the loads into the top's
sign-off configuration. It stops when a report is missing, was run on another GDS or
lacks a figure, so you run it after the partitions' sign-off and before the top's.

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 14 12

   * - partition
     - cells, from its own run
     - macros at the plan
     - load
     - copies
   * - ``tru_rbuf``
     - 4.64 mW (65.12 mW less 60.48 mW of macros)
     - 8 x 1.5 = 12.0 mW
     - 16.64 mW
     - 4
   * - ``tru_drain``
     - 15.20 mW (22.26 mW less 7.05 mW of macros)
     - 1 x 1.0 = 1.0 mW
     - 16.20 mW
     - 1

The cell figures are those of the partitions' sign-off runs that the routed top was
checked with, and the configuration holds whatever the latest runs give. With the
top's own cells, about 10.6 mW on the workload, the top carries about 93 mW, or 133 mA
on each rail at 0.7 V. Every figure that rests on the macro power is an estimate.

Top grid
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - layer
     - strap width
     - pair pitch
     - use
   * - M5
     - 0.12 um
     - as the partitions
     - the top's own rows, from the M2 rails to M6
   * - M6
     - 0.288 um
     - 5.4 um
     - crosses the partitions and lands on their M5 pins, 12 of the 84 tracks of a
       pitch
   * - M7
     - 0.544 um
     - 10.8 um
     - joins M6 to M8, 20 of the 169 tracks of a pitch
   * - M8, M9
     - 1.6 um
     - 5.4 um
     - mesh from the bumps, with no signal

Most of the top's drop sits between the M6 straps and a partition's current. The
sign-off analysis hangs that current on each M5 supply pin of the partition at its
centre line, and a 0.12 um pin carries it at 3.9 ohm/um to the nearest M6 strap of its
rail. A ``tru_rbuf`` has 20 pins on each rail, about 1.2 mA each. With an M6 pair every
5.4 um, no point of a pin is more than 2.7 um (10 ohm) from a strap of its rail, half
the run that a 10.8 um pitch leaves. The M7 pitch stays at 10.8 um, since the M6 pitch
sets the drop, so more than 85% of the M6 and M7 tracks stay free for the clock H-tree
and the buses. The M8 and M9 straps carry no signals and stand at the M6 pitch, a sheet
of about 1.4 ohm per square on each rail (5.4 at a 21.6 um pitch).

The bumps are 16 um pads in columns 43.2 um apart, VSS halfway between VDD, and in rows
40 um apart. Each bump is the source points every 2 um on the two or three straps of
its rail that lie wholly under its pad. ``make tru_top.bumps`` writes them from the
top's grid, so you run it again whenever the grid or the outline changes.

Scan
====

Every register is a scan flop. The flow's scan commands fail on ASAP7, so the project's
own database script swaps the flops and stitches the chains after synthesis. A chain
stays inside one level and one clock domain, and every partition chain has its own
top-level scan port pair, so no chain crosses between clock branches.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - chains
     - clock
     - top-level ``scan_in``/``scan_out`` bit
   * - ``tru_rbuf``
     - 1 each
     - ``clk``
     - 0 to 3 for ``u_rbuf0`` to ``u_rbuf3``
   * - ``tru_drain``
     - 2
     - ``clk``
     - 4 and 5
   * - ``tru_top``
     - 1
     - ``clk``
     - 6
   * - ``tru_top``
     - 1
     - ``aclk``
     - 7

The drain's 5,900 flops give two chains of about 2,950. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``tru_clock_gate``, with ``scan_en`` on the test enable,
and serve only enabled register banks (hold stages, the top's stations and the
1,024-bit pipeline registers).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - macro
     - count
     - use
     - wrapper
   * - ``fakeregfile_128x64``
     - 32
     - 8 per ``tru_rbuf``, texel data
     - ``tru_rf128x64``
   * - ``fakeregfile_64x64``
     - 1
     - slot metadata in ``tru_drain``
     - ``tru_rf64x64``

Both are two-port (one read, one write) with ``rclk`` and ``wclk`` tied to the same
clock. The PDK's Verilog models of these macros have the wrong ports, so the project
simulates them with its own models, written from the LEF pins and the Liberty. Read
data appears 218 ps after ``rclk`` (typical, an estimate). Their Liberty is typical only, so the constraints derate
their delays and their setup and hold checks by 10% at every corner (``-cell_delay``
and ``-cell_check``; the delay derate alone leaves the checks as they are). Every figure that rests on the abstract macro views (timing through a
macro, macro power, IR drop with macro load) is an estimate.

Targets
=======

The targets hold at the SS corner (0.63 V, 100 C) with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - target
   * - core clock
     - 909 ps, setup uncertainty 30 ps, hold uncertainty 8 ps
   * - AXI4-Lite clock
     - 1,818 ps, edge-aligned and synchronous
   * - modes
     - functional, and scan shift at 100 MHz
   * - input delay
     - quad return 365 ps, slot allocation 410 ps, bank busy 410 ps
   * - output delay
     - register write 455 ps, slot allocation 455 ps
   * - AXI4-Lite
     - 820 ps in and out
   * - scan ports (shift)
     - 3.0 ns in and out
   * - starting utilization
     - 52% in ``tru_rbuf``, 55% in ``tru_drain``
   * - channels between partitions
     - at most 12 um wide
   * - SLVT cells
     - at most 32% of cells
   * - static IR drop
     - 3% per rail, 0.5% in a partition and 2.5% in the top
   * - insertion delay
     - at most 595 ps to any flop or macro clock pin
   * - skew
     - at most 100 ps
   * - tap spread
     - at most 20 ps across the five partition taps, late against early
   * - hold buffers
     - under 10% of cell area
   * - throughput
     - quad rate and register rate at least 0.98 per cycle

The output budget of the allocation port is not given by the requirements and is set
equal to that of the register write.

Measured figures are kept in the run records, each under the name of the run that
produced it. This document contains none, and every size and budget above is an
estimate until the first synthesis and layout runs confirm it.

RTL freeze
==========

The RTL is frozen at commit 05ff6f9. The testbench covers 100% of its lines and
branches, and CI holds it to coverage and mutants at every level. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, and the commit
that makes it names that reason.

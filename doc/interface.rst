=======================
Cobaltite-TRU interface
=======================

Cobaltite-TRU receives filtered texel quads from the texture filter pipeline, holds
them in a request slot until every quad of a texture instruction has arrived, converts
them and writes them into the shader core's register file in per-warp order. This
document gives everything that you can observe at the ports of ``tru_top`` and of its
two partitions ``tru_rbuf`` and ``tru_drain``, with the outcome of every case in which
two requests meet on one slot, bank, register or address. The internal pipelines are
described in the *Cobaltite-TRU specification*.

Conventions
===========

Every port except ``s_axi_*`` and ``arst_n`` belongs to the core clock ``clk``
(909 ps). The AXI4-Lite ports belong to ``aclk`` (1,818 ps), whose rising edges
coincide with every second rising edge of ``clk``.

"A value in cycle t" means the value that the unit samples at the rising clock edge
that ends cycle t. Cycles are counted in ``clk`` unless the text says ``aclk``. A
transfer on a valid/ready pair happens in a cycle in which both are high.

Field values are unsigned. A slot number is always 6 bits wide. ``SLOTS`` is the
number of request slots, 64 in this build. It can be set from 48 to 64 and is read
back in the CONFIG register.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 550 MHz, edge-aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, may be asserted asynchronously
   * - ``arst_n``
     - in
     - 1
     - ``aclk``
     - AXI reset, active low, may be asserted asynchronously
   * - ``qr_valid``
     - in
     - 1
     - ``clk``
     - a quad is offered in this cycle
   * - ``qr_slot``
     - in
     - 6
     - ``clk``
     - request slot of the quad
   * - ``qr_quad``
     - in
     - 3
     - ``clk``
     - quad index q, which carries lanes 4q to 4q+3
   * - ``qr_data``
     - in
     - 512
     - ``clk``
     - ``qr_data[128*i +: 128]`` is lane 4q+i, with R, G, B and A in ascending
       32-bit fields (R in bits 31:0)
   * - ``alloc_valid``
     - in
     - 1
     - ``clk``
     - a texture instruction requests a slot
   * - ``alloc_warp``
     - in
     - 4
     - ``clk``
     - warp, 0 to 15
   * - ``alloc_dst``
     - in
     - 8
     - ``clk``
     - first destination register
   * - ``alloc_chmask``
     - in
     - 4
     - ``clk``
     - channel enables, bit 0 R, bit 1 G, bit 2 B, bit 3 A
   * - ``alloc_fmt``
     - in
     - 2
     - ``clk``
     - 0 FP32, 1 FP16, 2 BF16, 3 reserved
   * - ``alloc_lanes``
     - in
     - 32
     - ``clk``
     - active lanes of the instruction
   * - ``alloc_ready``
     - out
     - 1
     - ``clk``
     - a slot is offered on ``alloc_slot`` (registered)
   * - ``alloc_slot``
     - out
     - 6
     - ``clk``
     - the slot that an allocation in this cycle receives (registered)
   * - ``rf_busy``
     - in
     - 4
     - ``clk``
     - bit b high in cycle t: ALU writeback uses bank b at the register-file port in
       cycle t+12
   * - ``rf_wr_valid``
     - out
     - 1
     - ``clk``
     - a register write is shown in this cycle
   * - ``rf_wr_warp``
     - out
     - 4
     - ``clk``
     - warp of the write; this and the other ``rf_wr_*`` outputs have no meaning
       while ``rf_wr_valid`` is low
   * - ``rf_wr_reg``
     - out
     - 8
     - ``clk``
     - register number, bank = ``rf_wr_reg[1:0]``
   * - ``rf_wr_mask``
     - out
     - 32
     - ``clk``
     - lane write enables, equal to the slot's ``alloc_lanes``
   * - ``rf_wr_data``
     - out
     - 1024
     - ``clk``
     - lane i in ``rf_wr_data[32*i +: 32]``
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``
     - in
     -
     - ``aclk``
     - write address
   * - ``s_axi_awready``
     - out
     - 1
     - ``aclk``
     -
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     -
     - ``aclk``
     - write data and byte strobes
   * - ``s_axi_wready``
     - out
     - 1
     - ``aclk``
     -
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     -
     - ``aclk``
     - write response
   * - ``s_axi_bready``
     - in
     - 1
     - ``aclk``
     -
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``
     - in
     -
     - ``aclk``
     - read address
   * - ``s_axi_arready``
     - out
     - 1
     - ``aclk``
     -
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     -
     - ``aclk``
     - read data and response
   * - ``s_axi_rready``
     - in
     - 1
     - ``aclk``
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - scan chains, see `Scan`_

Quad return
===========

The quad return has no ready signal. When ``qr_valid`` is high, the unit takes the
quad in that cycle. The other ``qr_*`` inputs are ignored when ``qr_valid`` is low.
Every slot reserves room for all 32 lanes, so a quad for an allocated slot always has
a place.

A quad is expected by its slot when at least one of its lanes was active at
allocation, that is when ``alloc_lanes[4q+3:4q]`` is not zero. A quad that is
expected, for an allocated slot, and not yet received is accepted and stored. Any
other quad is dropped, counted in QUADS_DROPPED and flagged in the ERRORS register.
The first rule that matches gives the flag:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - order
     - condition
     - ERRORS bit
   * - 1
     - ``qr_slot`` is ``SLOTS`` or higher (possible only with fewer than 64 slots)
     - 0, slot out of range
   * - 2
     - the slot is not allocated
     - 1, slot free
   * - 3
     - the quad is not expected by the slot
     - 2, quad not expected
   * - 4
     - the same slot and quad has already been accepted
     - 3, duplicate quad

A dropped quad is never written, so the texels that a slot returns are always those
of the first accepted copy of each quad. An accepted quad is counted in
QUADS_ACCEPTED. Quads offered while the core reset is in effect are dropped without
being counted or flagged (see `Resets`_).

A slot is complete when every expected quad has been accepted. A slot whose
``alloc_lanes`` is zero expects no quad and is complete from its allocation.

Slot allocation
===============

The unit offers the lowest free slot on ``alloc_slot`` with ``alloc_ready`` high. The
allocation takes place in a cycle t in which ``alloc_valid`` and ``alloc_ready`` are
both high, and the slot that it receives is ``alloc_slot`` of cycle t. The other
``alloc_*`` inputs are captured in that cycle and ignored otherwise. ``alloc_valid``
may be high while ``alloc_ready`` is low, and it may be withdrawn at any time.

Both outputs come from registers. If F(t) is the set of free slots in cycle t and S(t)
is the slot taken in cycle t (none if there was no allocation), then in cycle t+1:

* ``alloc_slot`` is the lowest slot in F(t) without S(t), and
* ``alloc_ready`` is high when that set is not empty and the core reset is not in
  effect.

When the set is empty, ``alloc_slot`` holds no meaning. A slot taken in cycle t is
therefore never offered again in t+1, and you can allocate in every cycle while slots
are free.

A quad for the slot allocated in cycle t is accepted if it is offered in cycle t or
later. A quad offered in cycle t-1 or earlier for that slot finds it free and is
dropped with ERRORS bit 1.

An allocation with ``alloc_fmt`` = 3 proceeds normally, converts as FP32 and sets
ERRORS bit 4.

Release
-------

A slot is released when its last register has been read from the return buffer. Let
g be the cycle of the pick of the slot's last register (its write is shown on
``rf_wr_*`` in cycle g+11). The slot belongs to F from cycle g+4 on, so
``alloc_slot`` can offer it again from cycle g+5. Seen from the ports, a slot can
therefore be offered again six cycles before the last register of its previous use
is shown on ``rf_wr_*``. The new owner's data never reaches a register write of the
previous owner. A slot with nothing to write (see below) is released four cycles
after the pick that retires it, without any visible write.

Register writes
===============

Registers of a slot
-------------------

Each slot writes a number of registers that depends on its format and channel mask.
The registers are written to ``alloc_dst``, ``alloc_dst`` + 1 and so on, with the
register number wrapping modulo 256, in this order:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - ``alloc_fmt``
     - one register for
     - count
   * - 0 FP32, 3 reserved
     - each enabled channel, in the order R, G, B, A
     - number of set bits in ``alloc_chmask``
   * - 1 FP16, 2 BF16
     - each channel pair with an enabled channel, RG first and then BA
     - ``|alloc_chmask[1:0]`` + ``|alloc_chmask[3:2]``

For example, FP32 with ``alloc_chmask`` = 4'b1010 writes G to ``alloc_dst`` and A to
``alloc_dst`` + 1. FP16 with ``alloc_chmask`` = 4'b0100 writes one register, the BA
pair, to ``alloc_dst``.

Every write of a slot shows ``rf_wr_warp`` = ``alloc_warp`` and ``rf_wr_mask`` =
``alloc_lanes``. The data of a lane outside the mask is not specified. A slot with
``alloc_chmask`` = 0 or ``alloc_lanes`` = 0 writes nothing. It is still retired in its
warp's order, then released, and it needs no bank to do so. A slot with
``alloc_chmask`` = 0 and some lanes active waits for its expected quads before it
retires.

Data layout
-----------

Lane i of the register is in ``rf_wr_data[32*i +: 32]``, for lanes 0 to 31. For FP32
each lane word is the channel value. For FP16 and BF16 each lane word holds one
channel pair at fixed positions:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - pair
     - bits 15:0
     - bits 31:16
   * - RG
     - R converted, or 0 if R is disabled
     - G converted, or 0 if G is disabled
   * - BA
     - B converted, or 0 if B is disabled
     - A converted, or 0 if A is disabled

Conversion
----------

FP32 and the reserved format 3 pass the 32 bits unchanged. The other formats convert
each FP32 channel x with sign s, exponent e and mantissa m:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - input
     - FP16 result
     - BF16 result
   * - NaN (e = 255, m not 0)
     - quiet NaN: sign s, exponent 31, mantissa ``m[22:13]`` with bit 9 set
     - ``x[31:16]`` with bit 6 set
   * - infinity
     - infinity of the same sign
     - infinity of the same sign
   * - zero or FP32 subnormal (e = 0)
     - zero of the same sign
     - ``x[31:16]`` rounded as below
   * - finite, other
     - nearest FP16 value, ties to even, using FP16 subnormals below 2\ :sup:`-14`.
       Magnitudes of 65,520 and above give infinity, and a result of zero keeps the
       sign.
     - ``x[31:16]`` rounded to nearest even on ``x[15:0]``, that is
       (x + 0x7FFF + ``x[16]``) >> 16. A carry into exponent 255 gives infinity.

In BF16, FP32 subnormals are rounded as bit patterns, so they can give a BF16
subnormal or the smallest normal number. Reference values:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - FP32 input
     - value
     - FP16
     - BF16
   * - 0x3F800000
     - 1.0
     - 0x3C00
     - 0x3F80
   * - 0x3F801000
     - 1 + 2\ :sup:`-11` (FP16 tie)
     - 0x3C00
     - 0x3F80
   * - 0x3F803000
     - 1 + 3 x 2\ :sup:`-11` (FP16 tie)
     - 0x3C02
     - 0x3F80
   * - 0x3F808000
     - BF16 tie, even below
     - 0x3C04
     - 0x3F80
   * - 0x3F818000
     - BF16 tie, odd below
     - 0x3C0C
     - 0x3F82
   * - 0x477FEFFF
     - just below 65,520
     - 0x7BFF
     - 0x4780
   * - 0x477FF000
     - 65,520
     - 0x7C00
     - 0x4780
   * - 0x7F7FFFFF
     - largest FP32
     - 0x7C00
     - 0x7F80
   * - 0xFF800000
     - minus infinity
     - 0xFC00
     - 0xFF80
   * - 0x7F800001
     - signalling NaN
     - 0x7E00
     - 0x7FC0
   * - 0xFF812345
     - negative NaN
     - 0xFE09
     - 0xFFC1
   * - 0x387FC000
     - 2\ :sup:`-14` - 2\ :sup:`-24`
     - 0x03FF
     - 0x3880
   * - 0x33800000
     - 2\ :sup:`-24`
     - 0x0001
     - 0x3380
   * - 0x33000000
     - 2\ :sup:`-25` (tie to zero)
     - 0x0000
     - 0x3300
   * - 0x33400000
     - 1.5 x 2\ :sup:`-25`
     - 0x0001
     - 0x3340
   * - 0x007FFFFF
     - largest FP32 subnormal
     - 0x0000
     - 0x0080
   * - 0x80000000
     - minus zero
     - 0x8000
     - 0x8000

Order
-----

The slots of one warp retire, and write their registers, in the order of their
allocation, and the registers of a slot are written in the order given above. A slot
is written only when it is complete and every earlier slot of its warp has retired.
The order between warps is free. Each cycle the unit picks one warp among those whose
oldest slot is complete and whose next register can use its bank (or needs none). The
pick is round robin, starting from the warp after the one picked last (warp 0 first
after a core reset), so a warp that stays eligible in every cycle is picked within
16 cycles. A slot counts as complete for the pick from cycle a+5 when its last
expected quad is on the port in cycle a, and from cycle t+2 when it has no active
lane, t being the cycle in which its allocation is accepted. A slot retires with the
pick of its last register, so the next slot of its warp can be picked in the cycle
after. A register picked in cycle g is shown on ``rf_wr_*`` in cycle g+11.
Two slots of one warp that write the same register number write it in allocation
order.

Bank busy
---------

``rf_busy[b]`` high in cycle t means that ALU writeback uses bank b at the register-file
port in cycle t+12. The unit shows a write to bank b in cycle w only if
``rf_busy[b]`` was low in cycle w-12. A slot with nothing to write does not look at
``rf_busy``. When every bank is free and complete slots are waiting, the unit shows one
register write in every cycle, except that the pick of a slot with nothing to write
takes one cycle without a write.

Error flags and event counters
==============================

Every event below is counted in a 64-bit counter while CONTROL.COUNT_EN is set. Errors
are recorded in the ERRORS register whether counting is enabled or not.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - k
     - counter
     - counts
   * - 0
     - QUADS_ACCEPTED
     - quads accepted
   * - 1
     - QUADS_DROPPED
     - quads dropped by the rules of `Quad return`_, outside reset
   * - 2
     - SLOTS_ALLOCATED
     - allocations (cycles with ``alloc_valid`` and ``alloc_ready`` high)
   * - 3
     - REGISTERS_WRITTEN
     - cycles with ``rf_wr_valid`` high
   * - 4
     - SLOTS_RETIRED
     - slots retired, including those with nothing to write
   * - 5
     - BANK_STALL_CYCLES
     - cycles in which at least one warp's oldest slot is complete but no pick is
       made, because the bank of every such slot's next register is busy
   * - 6
     - CYCLES
     - ``clk`` cycles outside the core reset. Two reads differ by exactly the number of
       ``clk`` cycles between their accepting edges, provided that COUNT_EN stays 1 and
       no clear or core reset comes between them.

Each event is counted inside the unit a few cycles away from the cycle in which it is
seen at the ports, up to 16 cycles before or after it. Compare a counter, STATUS or
ERRORS exactly only after 16 ``clk`` cycles in which no quad, allocation or register
write has been seen. During traffic, a read returns a value of the counter somewhere in
that window, and successive reads of one counter never decrease unless a clear or a
reset came between them.

AXI4-Lite registers
===================

Transfers
---------

The slave follows AXI4-Lite with a 12-bit address and 32-bit data. Address bits 1:0
are ignored. Every ready output is driven from registers, so no path runs from an AXI
input to an AXI output. The write address and the write data are each taken into a
one-entry holding register, in any order. The write is performed in a cycle in which
both are held and no write response waits (or ``s_axi_bready`` takes the waiting one),
and the response is offered from the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - rule
   * - ``s_axi_awready``
     - high when no address is held, or when an address and data are held and no
       write response waits, and the AXI reset is not in effect
   * - ``s_axi_wready``
     - high when no data is held, or when an address and data are held and no
       write response waits, and the AXI reset is not in effect
   * - ``s_axi_bvalid``
     - high from the cycle after the write is performed until ``s_axi_bready``
       takes it
   * - ``s_axi_arready``
     - high when no read data waits and the AXI reset is not in effect
   * - ``s_axi_rvalid``
     - high from the cycle after the read until ``s_axi_rready`` takes it

With ``s_axi_bready`` held high, a master that keeps both valids high has writes
accepted in two adjacent ``aclk`` cycles out of every three, and each is performed.
Reads are accepted in every second cycle with ``s_axi_rready`` held high.

A write to CONTROL or COMMAND gets BRESP OKAY (0). Only byte 0 of them holds bits, so
a write with ``s_axi_wstrb[0]`` low changes nothing and still gets OKAY. A write to any
other address changes nothing and gets BRESP SLVERR (2). A read of a listed address
gets RRESP OKAY, and a read of any other address returns 0 with RRESP SLVERR.

Register map
------------

Bits not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 17 9 12 50

   * - offset
     - name
     - access
     - domain
     - contents
   * - 0x000
     - ID
     - RO
     - constant
     - 0x5452_5501
   * - 0x004
     - CONFIG
     - RO
     - constant
     - [6:0] ``SLOTS``, [11:8] partitions (4), [20:16] warps (16). With 64 slots
       it reads 0x0010_0440.
   * - 0x008
     - CONTROL
     - RW
     - ``aclk``
     - [0] COUNT_EN, reset value 1
   * - 0x00C
     - COMMAND
     - WO
     - ``aclk`` to ``clk``
     - [0] CLEAR_COUNTERS, [1] CLEAR_ERRORS. Every accepted write with a bit set
       performs that command once. Reads return 0.
   * - 0x010
     - STATUS
     - RO
     - ``clk``
     - [6:0] number of free slots, [8] core reset in effect. At the start of a core
       reset, bit 8 can be set one cycle before the free count reads ``SLOTS`` (a read
       can return 0x102, for example).
   * - 0x014
     - ERRORS
     - RO
     - ``clk``
     - [4:0] sticky error flags, bit n set by the error of `Quad return`_ or
       `Slot allocation`_ with that number
   * - 0x020 + 8k
     - counter k LO
     - RO
     - ``clk``
     - bits 31:0 of counter k, k = 0 to 6. The read also captures bits 63:32.
   * - 0x024 + 8k
     - counter k HI
     - RO
     - ``aclk``
     - bits 63:32 of counter k as captured by the last read of its LO register

A read returns the value of the register at the ``aclk`` edge that accepts the read
(the AR transfer). A counter increment at that same ``clk`` edge is not included and is
seen by the next read. A LO read captures the HI half at that same edge, so a LO read
followed by a HI read gives a consistent 64-bit value. Each counter has its own HI
capture. It is cleared by the AXI reset only, so a HI read with no LO read since the
AXI reset returns 0, and a clear or a core reset does not change a capture already
made.

CLEAR_COUNTERS sets all seven counters to 0 and CLEAR_ERRORS sets ERRORS to 0. A
command takes effect in the ``clk`` domain at most one ``aclk`` cycle after the edge
that performs its write, which is the edge before its response is offered. A read that
is accepted after the write response has been taken therefore sees it. An event in the same ``clk`` cycle as a clear may be kept or lost, so the order
is free. A write to COUNT_EN takes effect at the edge that performs it, and an event
within 16 cycles of that edge may be counted under either setting.

Commands cross from ``aclk`` to ``clk`` as toggles. Every accepted COMMAND write with a
bit set inverts a toggle bit for that command in the ``aclk`` domain. The ``clk`` domain
keeps the last value that it has seen and performs the command on every change, in
either direction. Writes in adjacent ``aclk`` cycles therefore both take effect.

Resets
======

Each reset is sampled on its own clock and taken through a two-flop synchronizer, so
the unit reacts to it a few cycles after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - reset
     - minimum assertion
     - in effect at the ports
     - ended at the ports
   * - ``rst_n``
     - 16 ``clk`` cycles
     - at most 6 ``clk`` cycles after the first edge that samples ``rst_n`` low
     - in the first cycle in which ``alloc_ready`` is high, at most 8 ``clk`` cycles
       after the first edge that samples ``rst_n`` high
   * - ``arst_n``
     - 4 ``aclk`` cycles
     - at most 3 ``aclk`` cycles after the first edge that samples ``arst_n`` low
     - in the first cycle in which ``s_axi_arready`` is high, at most 4 ``aclk``
       cycles after the first edge that samples ``arst_n`` high

The minimum assertion covers the synchronizer, the reset fan-out stages and the
11-cycle grant pipeline for ``rst_n``, and the synchronizer and the response
registers for ``arst_n``. The two resets may be asserted and released in any order and
may overlap. The texture filter pipeline and the issue stage are in the core reset
domain, so no quad or allocation from before a core reset is outstanding after it.

Core reset
----------

While the core reset is in effect:

* ``alloc_ready`` and ``rf_wr_valid`` are low,
* quads on ``qr_*`` are dropped and neither counted nor flagged,
* slot state, warp order, counters and ERRORS are cleared, and every slot is free,
* STATUS reads ``SLOTS`` free slots with bit 8 set, the counters read 0 and ERRORS
  reads 0.

Texel data held in the return buffer is not cleared and is never read after the
reset. A transfer in the cycles between ``rst_n`` falling and the reset taking effect
is lost without trace, although it may be counted until the reset clears the counters.
A register write shown on ``rf_wr_*`` in those cycles is still a valid write of a
complete slot. After the reset no write of a slot allocated before it is shown.

After the reset, a quad offered in the first cycle in which ``alloc_ready`` is high,
or later, is checked and counted as in `Quad return`_. A quad offered after
``rst_n`` rises but before that cycle is dropped, and whether it is counted and
flagged is not specified. An allocation in the first cycle in which ``alloc_ready``
is high receives slot 0.

The core reset alone does not disturb the AXI4-Lite port. An access in progress
completes with its normal response, and a read of a ``clk``-domain register returns
its reset value while the reset is in effect.

AXI reset
---------

While the AXI reset is in effect, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low, CONTROL returns to
its reset value, the command toggles return to 0 and every HI capture is cleared. A
response that was pending is lost. After the reset, an access offered in the first
cycle in which ``s_axi_arready`` is high is accepted in that cycle.

The AXI reset alone does not disturb quads, allocations or register writes.

Paths between the clocks
------------------------

Every path between ``aclk`` and ``clk`` is one of the following. No event at the
``clk`` rate crosses to ``aclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - path
     - ``aclk`` end and ``clk`` end
     - core reset alone
     - AXI reset alone
   * - COUNT_EN
     - CONTROL bit, read as a level by the counters
     - counters cleared, COUNT_EN kept
     - COUNT_EN returns to 1, counters kept
   * - command toggles
     - toggle bits, last-seen bits
     - the ``clk`` end follows the toggles and performs nothing
     - toggles go to 0, and the ``clk`` end follows them and performs nothing
   * - synchronized AXI reset
     - synchronizer output, read as a level
     - no effect
     - tells the ``clk`` end to follow the toggles
   * - counters, STATUS, ERRORS
     - read multiplexer, ``clk`` registers
     - reads return reset values
     - a pending read response is lost, values kept
   * - HI captures
     - capture registers, counter bits 63:32
     - captures kept, a LO read during the reset captures 0
     - captures cleared, counters kept

Because the ``clk`` end follows the toggles without acting while either reset is in
effect, no reset alone creates a command or loses one that was not in flight during
it. A COMMAND write accepted while the core reset is in effect gets OKAY and performs
nothing, which has no visible consequence because the reset clears the counters and
ERRORS anyway.

Cases that meet
===============

The table gives the outcome wherever two requests meet on one slot, bank, register or
address, and every reset case that a testbench must cover.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - allocation and release of the same slot
     - A released slot is offered no earlier than cycle g+5, after its last read, as
       given in `Release`_. The two never meet in one cycle.
   * - allocation in cycle t, quad for that slot in cycle t
     - accepted
   * - quad for a slot one cycle before its allocation
     - dropped, ERRORS bit 1
   * - a quad and a read of its slot
     - They never meet. The last accepted quad of a slot is written into the return
       buffer at least one cycle before the slot's first read. A quad that arrives
       after the slot is complete is unexpected or a duplicate and is dropped. After a
       release, the new owner's first write comes after the old owner's last read.
   * - two quads with the same slot and quad index, in any two cycles, adjacent
       ones included
     - the first is accepted, the second dropped with ERRORS bit 3, and the stored
       texels are those of the first
   * - quad for a free slot
     - dropped, ERRORS bit 1
   * - quad for slot ``SLOTS`` or above
     - dropped, ERRORS bit 0
   * - quad not expected by its slot
     - dropped, ERRORS bit 2
   * - duplicate of a quad of a slot that has since been released
     - A copy offered in cycle g or earlier is dropped with ERRORS bit 3, and one
       offered from g+1 on with bit 1, g being the cycle of the pick of the slot's last
       register (see `Release`_). Once the slot has been allocated again, the quad is
       checked as one of the new owner's and is accepted if that owner expects it and
       has not received it yet. The unit cannot tell the two apart, so the quad source
       must never send a quad twice.
   * - two slots of one warp, the later one complete first
     - the later one waits until the earlier one has retired
   * - slot with ``alloc_chmask`` = 0, ``alloc_lanes`` = 0 or ``alloc_fmt`` = 3 at
       the head of a warp with later slots queued
     - the first two write nothing and retire in order without a bank, format 3
       writes as FP32 and sets ERRORS bit 4, and the later slots follow in order
   * - register write to bank b while ``rf_busy[b]`` was high 12 cycles earlier
     - never shown. The warp waits, and another warp may be picked.
   * - AXI read of a counter at the edge at which it counts
     - the value before that increment is returned
   * - AXI write performed and read of the same register accepted on one edge
     - the read returns the value from before the write. COMMAND reads 0.
   * - COMMAND writes in adjacent ``aclk`` cycles
     - both are performed
   * - CONTROL writes in adjacent ``aclk`` cycles
     - both take effect in order, and the last one stays
   * - COMMAND write while the core reset is in effect
     - OKAY, command lost, counters and ERRORS cleared by the reset
   * - COMMAND write while the AXI reset is in effect
     - not accepted
   * - COMMAND write accepted, AXI reset in the following ``aclk`` cycles
     - The command is performed, unless the reset takes effect before the edge that
       performs the write, in which case it is lost (order free). The B response is
       lost.
   * - core reset during a COMMAND write or a counter read
     - The access completes with OKAY. The command may be performed or lost and the
       reset then clears the counters and ERRORS. A read returns the value at its
       accepting edge, the reset value if the reset is in effect by then.
   * - AXI reset during a counter read
     - if the read was accepted before the reset took effect, its response is lost and
       the HI captures are cleared
   * - quads from before a core reset that arrive after it
     - cannot happen, because the filter pipeline is reset with the unit. If one
       arrives it is treated as a quad for a free slot.

Partition ports
===============

The top connects the partitions through registers (stations) in the channels between
them, except ``wc_commit``, which runs from the drain's output register straight to the
four ``tru_rbuf``. The tables give each partition's ports. The cycle relations are
those at the partition's own pins.

tru_rbuf
--------

Partition p (``u_rbuf0`` to ``u_rbuf3``) holds global lanes p, p+4 and so on up to
p+28 of every slot as its local lanes 0 to 7. Local lane l is the lane of quad l that
falls to partition p, so ``wr_quad`` is the local lane.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous active-low reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - one scan chain
   * - ``wr_valid``
     - in
     - 1
     - quad write offered
   * - ``wr_slot``
     - in
     - 6
     - slot
   * - ``wr_quad``
     - in
     - 3
     - local lane
   * - ``wr_data``
     - in
     - 128
     - the lane's R, G, B, A in ascending 32-bit fields, R in bits 31:0
   * - ``wc_commit``
     - in
     - 1
     - commit of the write offered two cycles earlier
   * - ``rq_valid``
     - in
     - 1
     - read request
   * - ``rq_slot``
     - in
     - 6
     - slot
   * - ``rq_pair``
     - in
     - 1
     - 0 the RG word, 1 the BA word
   * - ``rq_chan``
     - in
     - 1
     - FP32 and format 3 only: 0 the low channel (R or B), 1 the high one (G or A)
   * - ``rq_fmt``
     - in
     - 2
     - 0 FP32, 1 FP16, 2 BF16, 3 as FP32
   * - ``rq_enable``
     - in
     - 2
     - FP16 and BF16 only: bit 0 enables the low channel, bit 1 the high one
   * - ``rs_valid``
     - out
     - 1
     - read data valid
   * - ``rs_data``
     - out
     - 256
     - local lane l in ``rs_data[32*l +: 32]``, laid out as in `Data layout`_

A write offered on ``wr_*`` in cycle c is stored when ``wc_commit`` is high in cycle
c+2, and is written into the macros at the edge that ends cycle c+3. It is discarded
when ``wc_commit`` is low. ``wc_commit`` in a cycle two cycles after one with
``wr_valid`` low is ignored.

A read requested on ``rq_*`` in cycle c reads the macros at the edge that ends cycle c
and shows ``rs_valid`` and ``rs_data`` in cycle c+3. ``rs_data`` is not specified while
``rs_valid`` is low. A read and a write of the same slot and pair at the same edge
return the old data. The top never does this.

``rst_n`` low in a cycle clears every valid and every held write of the partition at
the end of that cycle, and inputs in that cycle are ignored. The macro contents are
kept.

tru_drain
---------

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 57

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous active-low reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two scan chains
   * - ``alloc_valid``, ``alloc_warp``, ``alloc_dst``, ``alloc_chmask``,
       ``alloc_fmt``, ``alloc_lanes``
     - in
     - 51
     - from the top-level ports, unregistered
   * - ``alloc_ready``, ``alloc_slot``
     - out
     - 7
     - to the top-level ports
   * - ``rf_busy``
     - in
     - 4
     - from the top-level port, unregistered
   * - ``rf_wr_valid``, ``rf_wr_warp``, ``rf_wr_reg``, ``rf_wr_mask``,
       ``rf_wr_data``
     - out
     - 1069
     - to the top-level ports
   * - ``qa_valid``, ``qa_slot``, ``qa_quad``
     - in
     - 10
     - arrival notice of a quad, from the top's accept station, for slots below
       ``SLOTS`` only
   * - ``wc_commit``
     - out
     - 1
     - accept decision for the quad, sent to all four ``tru_rbuf``
   * - ``rq_valid``, ``rq_slot``, ``rq_pair``, ``rq_chan``, ``rq_fmt``,
       ``rq_enable``
     - out
     - 13
     - read request, sent to all four ``tru_rbuf``
   * - ``rs_valid``
     - in
     - 4
     - bit p from partition p
   * - ``rs_data``
     - in
     - 1024
     - partition p's 256 bits in ``rs_data[256*p +: 256]``
   * - ``ev_quad_accept``, ``ev_quad_drop``, ``ev_alloc``, ``ev_write``,
       ``ev_retire``, ``ev_bank_stall``
     - out
     - 6
     - one registered pulse per event of counters 0 to 5
   * - ``ev_error``
     - out
     - 4
     - one registered pulse per error, bit n for ERRORS bit n+1
   * - ``st_free_count``
     - out
     - 7
     - number of free slots, registered

The drain shows ``wc_commit`` in cycle c+2 for a notice on ``qa_*`` in cycle c. A quad
on the top-level port in cycle a reaches ``qa_*`` in cycle a+2, so ``wc_commit``
leaves the drain and reaches each ``tru_rbuf`` in a+4, two cycles after the quad's
``wr_*`` (cycle a+2). A notice in cycle c is checked against the allocations taken on
``alloc_*`` up to cycle c-2. The top drops a quad for slot ``SLOTS`` or above before
``qa_*`` and ``wr_*`` and flags ERRORS bit 0 itself, so the drain never sees one.

For a read request shown on ``rq_*`` in cycle c, the top returns ``rs_valid`` and
``rs_data`` from all four partitions together in cycle c+6, and the drain shows the
register write on ``rf_wr_*`` in cycle c+9. The drain relies on this fixed latency and
carries no tag. Partition p's local lane l goes to global lane 4l+p, that is to
``rf_wr_data[32*(4*l+p) +: 32]``.

The ``alloc_*``, ``rf_busy`` and ``rf_wr_*`` ports of the drain behave exactly as the
top-level ports of the same names, in the same cycles.

Scan
====

Every register is on a scan chain. A chain stays inside one level and one clock
domain. Hold ``scan_en`` low in functional mode. ``scan_out`` carries no meaning then.
In scan shift both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - top-level bit
     - clock
     - chain
   * - 0 to 3
     - ``clk``
     - ``u_rbuf0`` to ``u_rbuf3``, one chain each
   * - 4, 5
     - ``clk``
     - ``u_drain`` chains 0 and 1
   * - 6
     - ``clk``
     - the top's own ``clk`` registers
   * - 7
     - ``aclk``
     - the top's own ``aclk`` registers

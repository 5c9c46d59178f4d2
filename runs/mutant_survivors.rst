Mutant survivors
================

The mutant checks of ``tru_top`` and ``tru_rbuf`` passed their bars with nine
survivors between them, four drawn at the top and five in ``tru_rbuf``. Each
was worked through cycle by cycle against the *Cobaltite-TRU interface* and
the *Cobaltite-TRU specification*, and then either given a test or shown to
leave every port that the interface specifies unchanged. A later run of the
top's check left two more, 31 and 107, which are treated in the same way.

Bypass of a warp head buffer
----------------------------

Survivor 98 holds the bypass of warp 11 off, so every new slot of that warp
enters its head buffer through the order list and the refill read, three
cycles later than the bypass. A slot with a quad hides the delay, because its
completion comes no earlier than the refill. The delay shows only behind a
slot with nothing to write, which the specification (Quad write path) lets
the unit pick two cycles after its allocation. A slot allocated in the next
cycle, with its quad in its own allocation cycle, is then written one cycle
later than the earliest write after that quad. The order run now requires that slot's write at exactly 16 cycles after its
quad, as it already did for a lone slot. With the mutant applied by hand::

   BENCH FAIL cycle 5149: order: warp 11, slot 1 behind an empty slot with its quad 0 cycles after the allocation, written in cycle 5149, 5148 expected

Sticky bit of the BF16 round
----------------------------

Survivor 31 holds bit 1 at 0 in the sticky OR of the BF16 round in one
converter, the low channel of local lane 5 in ``u_rbuf0``. That is global
lane 20, channel R or B. The interface (Conversion) rounds BF16 to nearest
even on ``x[15:0]``, so the mutant changes a result only for an input that
is not a NaN, with ``x[15:0]`` = 0x8002 and ``x[16]`` low. That value lies
just above a tie and must round up, and the mutant rounds it down to the
even value. Random inputs give that pattern in about one channel in
2\ :sup:`17`, and the only corner input with a single sticky bit has it at
bit 0 (0x3F808001), so every run passed with the mutant.

The convert run now ends with 15 BF16 slots and 12 FP16 slots whose inputs
lie just above a tie with a single sticky bit k. In slot s, lane i and
channel c carry k = (s + i + c) mod 15 for BF16 (bits 14:0 below the guard
bit 15) and mod 12 for FP16 (mantissa bits 11:0 below the guard bit 12, on
the normal path), so every bit of each sticky OR is seen alone in every
converter of both formats. With the mutant applied by hand, both low
channels of lane 20 fail::

   BENCH FAIL model: warp 9 register 163 lane 20 in cycle 1382: data 0e255c82, 0e255c83 expected (format 2, chmask 1111, input 9472c000 b0de8001 5c828002 0e248004)
   BENCH FAIL model: warp 11 register 49 lane 20 in cycle 1397: data ad35efac, ad35efad expected (format 2, chmask 1111, input efac8002 ad348004 311c8008 9c648010)

The other eleven runs pass with the mutant. The case adds 356 cycles to the
convert run, which now takes 1,626 cycles.

Return-buffer partition at its own pins
---------------------------------------

``tru_rbuf`` is tested where it stands, by the top's bench, which sees only
the top's ports. Its five survivors change the partition's own pins: 95, 100
and 108 raise ``rs_valid`` in the first cycles after a reset without a read,
and 90 and 103 write the held lane into the macros on a ``wc_commit`` two
cycles after a cycle with ``wr_valid`` low, which the interface (Partition
ports, ``tru_rbuf``) says is ignored. Inside the top neither reaches a port. The
drain raises ``wc_commit`` only for a quad that it has accepted, and it
captures return data on every ``rs_valid`` but assembles a register only on
its own fixed schedule, from a capture made at the edge just before.

``tb/tru_rbuf_tb.sv`` drives the partition's pins as that section gives
them. It checks ``rs_valid`` in every cycle against the reads and resets of
the three cycles before, and each read lane against the lanes stored by the
commits, with writes discarded, commits with no write behind them and resets
of 1 to 16 cycles in random traffic. Both of its runs (``+test=traffic`` and
``+test=reset``) pass and take under 0.1 s each. Every one of the five
mutants, applied by hand, fails both runs:

.. list-table::
   :header-rows: 1

   * - survivor
     - first failure of ``+test=traffic``
   * - 90, ``hold1_valid`` stuck at 1
     - ``slot 3 local lane 6 read in cycle 121 gave bc7f7000, c7cbc3a9 expected``
   * - 95, ``lane_valid`` reset to 1
     - ``rs_valid 1, 0 expected from the reads and resets of cycles 7 to 9``
   * - 100, ``request_valid`` reset to 1
     - ``rs_valid 1, 0 expected from the reads and resets of cycles 8 to 10``
   * - 103, ``in_valid`` stuck at 1
     - ``slot 5 local lane 2 read in cycle 130 gave f344ecb7, 37f2ab47 expected``
   * - 108, ``rs_valid`` reset to 1
     - ``rs_valid 1, 0 expected from the reads and resets of cycles 1 to 3``

The sign-off runs this bench only where ``signoff/tru_rbuf.toml`` lists it
as an extra bench (top ``tru_rbuf_tb``, files ``model/tru_model.sv`` and
``tb/tru_rbuf_tb.sv``, include folders ``tb`` and ``model``, the two runs
above). Until it does, the five stay survivors of the ``tru_rbuf`` check.

Not observable at the ports
---------------------------

Three survivors change no port that the interface gives a meaning to, under
any input that it allows.

* 11 inverts the all-ones flag of counter bits 55:48 in the carry into the
  top segment of REGISTERS_WRITTEN. The carry differs only once bits 47:0
  are all ones, after 2\ :sup:`48` - 1 counted writes, about 71 hours of
  writes in every cycle. The counters can be cleared but not loaded, so no
  test reaches that value.
* 15 holds the top's read request valid at 1. The partitions then read their
  macros and raise ``rs_valid`` in every cycle, and the return stations and
  the drain's capture registers load in every cycle. The register data is
  taken only at the assembly of a granted read, from the capture made on the
  edge before it, which holds that read's data with or without the mutant.
* 106 removes the reset of the drain's 9-stage write pipeline. The core
  reset lasts at least 16 cycles (Resets), and the pipeline shifts in zeros
  from the grant register, which is reset, so it is empty by the end of any
  legal reset. ``rf_wr_valid`` has its own reset. The only difference is
  ``rf_wr_data`` taking the data of writes cut off by the reset while
  ``rf_wr_valid`` is low, where the interface gives it no meaning.

A scratch comparison of the unchanged top with each mutated one, over
200,000 cycles of random allocations, quads, bank use, AXI reads and
commands, with 472 core resets of exactly 16 cycles in traffic and 62,329
register writes, found no difference at any port for 15, 90, 95, 100, 103
and 108. For 106 it found ``rf_wr_data`` different in 8,602 cycles, every one
with ``rf_wr_valid`` low. The same comparison showed survivor 98 after
527 cycles.

Reset of the write pipeline
---------------------------

Survivor 107 holds ``rst_n`` at 1 in the reset of ``write_valid``, the nine
valid stages of the drain between the grant register and the ``rf_wr_valid``
register. It has the same effect as survivor 106 of the earlier draw, and it
changes nothing at a port that the interface gives a meaning to.

The mutant acts only at edges at which the drain's ``rst_n`` is low. The
first edge that samples the ``rst_n`` pin low is edge 0. The synchronizer
passes the low level on at edge 1 and the fan-out register at edge 2, so the
drain is in reset at edges 3 to N + 2 when the pin is sampled low by N
edges. A core reset of the specification's minimum length (Resets) gives
N = 16. At drain reset edge 1 the grant register clears ``grant_read``, and
the mutated ``write_valid[1]`` takes the value from before the reset. From
edge 2 on, a zero enters stage 1 at every edge. After reset edge j, stages 1
to j - 1 are therefore zero, and after edge 10 all nine stages are zero.
``write_out`` has its own reset, so ``rf_wr_valid`` is low at every reset
edge in both designs.

When the reset ends, ``write_valid`` is zero in both designs, and the only
registers that differ are the assembly register and the ``rf_wr_data``
register, whose clock gates the stale ``write_valid[8]`` and
``write_valid[9]`` enabled during the reset. The next write loads the
assembly register from its own capture at ``write_valid[8]``, and loads
``rf_wr_data`` at the same edge at which ``rf_wr_valid`` rises, so every
write shows the same data in both designs. ``rf_wr_data`` differs only while
``rf_wr_valid`` is low.

The margin is six edges. A core reset sampled low by 9 edges or fewer lets a
write cut off by the reset reach ``rf_wr_valid`` after it, which the
interface (Core reset) rules out. A scratch comparison like the one above,
over 200,000 cycles of random allocations, quads and bank use with the AXI
port idle, gave these figures:

.. list-table::
   :header-rows: 1

   * - core reset length
     - resets
     - register writes
     - cycles with a port difference
     - cycles with ``rf_wr_data`` different and ``rf_wr_valid`` low
   * - 16 cycles
     - 500
     - 27,947
     - 0
     - 7,976
   * - 10 cycles
     - 532
     - 26,803
     - 0
     - 7,290
   * - 9 cycles
     - 505
     - 28,440
     - 72, ``rf_wr_valid`` high in the mutant alone
     - 6,024

Only the 16-cycle row is an input that the interface allows, so no bench that
keeps to the minimum length can catch 107.

Results
-------

Sign-off checks ``bench``, ``coverage`` and ``mutants`` of each level, run with
``-j 3``. The "before" row of the top is its previous sign-off run.

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - mutants caught, control
     - survivors
   * - ``tru_top`` before
     - 28 of 30 (2 set aside)
     - 18 of 20
     - 11, 15, 98, 106
   * - ``tru_top`` after
     - 28 of 30 (2 set aside)
     - 19 of 20
     - 11, 15, 106
   * - ``tru_top`` later draw, before the sticky case
     - 27 of 30 (2 set aside)
     - 19 of 20
     - 11, 15, 31, 107
   * - ``tru_top`` later draw, with the sticky case
     - 28 of 30 (2 set aside)
     - 19 of 20
     - 11, 15, 107
   * - ``tru_rbuf`` before and after
     - 30 of 30
     - 15 of 20
     - 90, 95, 100, 103, 108
   * - ``tru_rbuf`` with the partition bench listed
     - 30 of 30
     - 20 of 20
     - none

The last row comes from a scratch copy in which only
``signoff/tru_rbuf.toml`` differs. There the sign-off notes that the
design's own bench alone catches 15 of 20 control mutants, and that figure is
the one that binds at a release. Coverage stays at 100% of lines and branches
at both levels (494 lines and 233 branches at the top, 59 and 34 in
``tru_rbuf``).

The two rows of the later draw come from ``--only bench,mutants`` alone,
before and after the sticky case, with the same RTL. The bench passed its
16 items in both (64 s and 51 s), and the mutant check took 374 s and 425 s.
Coverage was not run again for them.

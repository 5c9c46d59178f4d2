Mutant survivors
================

The mutant checks of ``tru_top`` and ``tru_rbuf`` passed their bars with nine
survivors between them, four drawn at the top and five in ``tru_rbuf``. Each
was worked through cycle by cycle against the *Cobaltite-TRU interface* and
the *Cobaltite-TRU specification*, and then either given a test or shown to
leave every port that the interface specifies unchanged.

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

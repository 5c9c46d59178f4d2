===========================
Cobaltite-TRU design review
===========================

The plan was reviewed before design work against the requirements alone, by reviewers
who had no part in it. Each finding below was shown with a concrete failing case, and
the plan was corrected for every one. The rows R1 to R10 come from the first review.
The rows S1 to S5 come from a second review of the corrected plan. The rows A1 to A4
come from a review of the change that added the accept station beside the drain and
moved the slot range check into the top, given the requirements, the specification
and the change alone. The rows H1 to H8 come from a review of the change that lets the
pick issue the refill read and gives each warp's head buffer a second push source,
given the requirements, the specification and the interface alone. The
*Cobaltite-TRU specification* and the *Cobaltite-TRU interface* describe the design as
fixed.

The last column names the check that shows each fix. A testbench run is named by its
plusargs. Every testbench run named here passes on the RTL of commit 05ff6f9
(``signoff run signoff/tru_top.toml --only lock,design,bench,coverage``). The
layout checks name the run in ``runs/`` that gave their figure, or say that they
have not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ``tru_rbuf`` pins on its east and west edges cannot be reached. Two columns
       of four 128x64 macros cover 134.4 um of a 135 um edge, the macros block M1 to
       M4, M5 runs vertically and the partition has no M6, so about 410 pins on M4
       have no route into the logic.
     - high
     - Every ``tru_rbuf`` pin is on M5 on one pin edge with at least 60 um clear of
       macros. The west-arm copies are placed R0 with the pin edge south and the
       south-arm copies MX with it north, all facing the channel. Macros are never
       rotated by 90 degrees.
     - floorplan check in CI (pin sides, macro orientation), ``tru_rbuf`` global
       route without overflow
   * - R2
     - A slot with nothing to write never retires. An allocation with
       ``alloc_chmask`` = 0 or ``alloc_lanes`` = 0 has no register, so no pick selects
       it and it is never freed. Later slots of its warp wait for ever, and after 64
       such allocations ``alloc_ready`` stays low. Format code 3 had no outcome.
     - high
     - A slot with no active lane is complete at allocation. A slot with nothing to
       write retires in its warp's order through a pick that needs no bank and writes
       nothing, and is then freed. Format 3 is converted as FP32 and flagged.
     - testbench runs test=order and test=errors, with the case at a warp head and
       later slots of the same warp queued behind it
   * - R3
     - Quads from before a core reset land in slots allocated after it. Slot 0 is
       allocated, the core is reset for 15 cycles, slot 0 goes to another warp, and
       the first warp's quads then overwrite the new owner's data. A quad for a free
       or out-of-range slot had no outcome, and counters in reset cannot count drops
       during the reset.
     - high
     - The quad source is in the core reset domain and holds nothing after the reset.
       A quad for a free slot, for slot ``SLOTS`` or above, or a duplicate is dropped,
       counted and flagged. Quads during the reset are dropped and not counted.
     - testbench runs test=errors (quad for a free slot, duplicate quad) and
       test=reset_core (quad in the first cycle after the reset). Murphi
       message model of the *Cobaltite-TRU protocol models*, with an unexpected quad
       as an error.
   * - R4
     - The drain outline cannot hold its registers. 5,500 um2 at 55% leaves
       2,791 um2 for cells, and about 5,900 scan flops take about 2,140 um2, which
       leaves 0.04 um2 for each of the other 16,000 cells, less than the smallest
       inverter.
     - high
     - The drain is sized at about 7,000 um2 at 55%, at least 155 um tall on the west
       edge for 1,073 pins at 0.144 um. The floorplan script derives every outline
       from the synthesized areas.
     - first synthesis areas, utilization check in CI
   * - R5
     - The locked cell ceilings allowed three times the estimate. A ceiling of twice
       the estimate with the size check's default ratio of 1.5 passes a 60,000-cell
       ``tru_rbuf`` against an estimate of 20,000.
     - medium
     - Each locked limits file sets the size check's ratio to 1.0, so the ceiling is
       twice the estimate.
     - sign-off size check at each level
   * - R6
     - Tap spread, skew and insertion left no room for OCV. A tree matched to 20 ps
       nominally, with 250 ps unshared on each branch, shows 25 ps of spread under 5%
       OCV. An insertion of 300 + 250 ps becomes 577.5 ps with the late derate,
       leaving 17.5 ps.
     - medium
     - Tap spread is measured late at one tap against early at another, common path
       removed, at most 20 ps at SS and FF. Taps are matched within 5 ps nominally,
       the trunk is shared as far as possible and short branches are matched by wire.
       The insertion budget is 280 + 250 ps nominal, 557 ps derated.
     - the project's tap-spread, insertion and skew scripts on the routed top at SS
       and FF, flat hold timing between neighbouring partitions
   * - R7
     - The top's IR share fails with point-fed bumps. About 90 mW on 0.055 mm2 is
       1.6 W/mm2, and one source point per bump 50 um apart gave 2.7% on this PDK,
       above a top share of 2.0%.
     - medium
     - The drop is shared as 0.5% inside a partition and 2.5% in the top. Each bump
       is modelled as the source points on the M9 straps under its pad, at most 50 um
       apart for each rail.
     - sign-off IR check at each level
   * - R8
     - Hold repair at the macro inputs exceeds the hold-buffer budget. 640 macro
       inputs per ``tru_rbuf`` at about five hold buffers each are 3,200 cells, 9 to
       11% of the partition's cell area before any boundary repair.
     - medium
     - The macro clock pins are hung on the register tree and clocked about 30 ps
       early, and HB delay cells are allowed for hold repair.
     - the project's hold-buffer area script at each level
   * - R9
     - Events between ``aclk`` and ``clk`` could be lost or invented. Two toggles at
       the ``clk`` rate within one ``aclk`` period cancel, and a toggle pair whose
       ends are cleared by different resets shows, after ``rst_n`` alone, a command
       that was never sent.
     - medium
     - Counters, error flags and status stay in the ``clk`` domain and are only read
       from ``aclk``. The interface states each reset's effect on both ends of every
       path between the clocks.
     - testbench runs test=reset_core, test=reset_axi and test=reset_both, each reset
       in every cycle of a COMMAND write and of a counter read
   * - R10
     - The slot count is a weak size lever. The macros stay 128 words deep at 48
       slots, and only the drain's per-slot registers shrink, by about 1,500 cells
       (1.3% of the total).
     - low
     - ``SLOTS`` stays 64 unless the first synthesis is over the planned size, and the
       specification states what it moves.
     - first-synthesis cell count per level
   * - S1
     - A duplicate quad overwrote the stored texels. The partition wrote every quad as
       it arrived, while the drain found the duplicate only afterwards, so the second
       copy of a quad replaced the first.
     - high
     - The drain sends a commit bit for every quad, and the partition holds each write
       for two cycles until the commit arrives. A dropped quad is never written.
     - testbench run test=errors, duplicate quad with different data
   * - S2
     - The port budgets ignored the clock insertion delay. Budgets counted from the
       ideal clock edge, while the port registers are clocked about 530 ps later, so
       a partition and its neighbour could each meet their budgets and the path
       between them still fail.
     - high
     - Budgets count from the mean clock arrival at the block's own port registers,
       and the integration notes require neighbours' port registers to be clocked at
       that arrival within +-30 ps.
     - sign-off port and clock checks after the clock tree
   * - S3
     - The top-level IR check had no load for the partitions, so the top's drop was
       computed for its own cells alone.
     - medium
     - The top's drop analysis loads each partition with the power of its own sign-off
       run, macros included.
     - top-level IR check (not yet run)
   * - S4
     - Register writes in adjacent ``aclk`` cycles merged. A command crossed as a
       pulse taken by a rising-edge detector, so two COMMAND writes in adjacent
       ``aclk`` cycles gave one long pulse and one command.
     - medium
     - Every command crosses as a toggle, and the ``clk`` domain acts on a change in
       either direction.
     - testbench run test=axi, COMMAND writes in adjacent ``aclk`` cycles
   * - S5
     - The half-precision layout was undefined with one channel of a pair enabled, so
       the position of the channel and the content of the other half were free.
     - medium
     - Fixed positions, low channel in bits 15:0 and high channel in bits 31:16, with
       zero in the half of a disabled channel.
     - testbench run test=convert, every channel mask in FP16 and BF16
   * - D1
     - Found while the RTL was written. The AXI4-Lite ready outputs followed the valid
       inputs of the other channel and ``s_axi_bready`` in the same cycle. AXI forbids
       a path from an interface input to an output, and with 820 ps in and 820 ps out
       the path had about 150 ps.
     - medium
     - Every ready output is driven from registers. Address and data each go into a
       one-entry holding register, and writes are still accepted in adjacent
       ``aclk`` cycles.
     - testbench run test=axi (ready and valid rules checked every cycle, six writes
       in nine cycles, adjacent COMMAND writes)
   * - A1
     - The commit budgets could not add up. With the commit station gone, the drain
       kept 470 ps of the period for ``wc_commit`` and each ``tru_rbuf`` 470 ps, 940 ps
       against 879 ps before any wire of the top, so both partitions could pass alone
       and the path between them fail.
     - medium
     - ``wc_commit`` has its own budget pair: 579 ps out of the drain and 579 ps into
       each ``tru_rbuf``, so each partition keeps 300 ps and the top's wire the rest.
       The drain also holds the pin for 40 ps after its mean clock.
     - flat timing across both levels; partition sign-off of the new constraints
   * - A2
     - At ``SLOTS`` below 64 the testbench failed its core reset runs. A quad sent
       between the end of the reset and ``alloc_ready`` with a slot number of
       ``SLOTS`` or more sets ERRORS bit 0, which the interface allows, and the bench
       allowed only bit 1. The same runs failed before the change.
     - medium for builds of 48 to 63 slots, low at 64
     - The bench allows bit 0 for such a quad. The workload's register rate of 0.96
       at 48 slots stays below the 0.98 goal, which holds for 64 slots.
     - testbench runs test=reset_core and test=reset_both at 48 slots (not in CI)
   * - A3
     - A comment in the drain's sign-off configuration still named the out-of-range
       flag of a 64-slot build after its allowance was removed.
     - low
     - The comment names the scan ports that the flow adds.
     - reading of the configuration
   * - A4
     - The reset length derivation named a partition input register that the RTL
       does not have. One fan-out register drives the top's registers and the
       partitions' ``rst_n`` pins directly.
     - low
     - The derivation counts the synchronizer, the fan-out register, one edge and the
       grant pipeline, 15 of the 16 cycles.
     - testbench runs test=reset_core and test=reset_both
   * - H1
     - A warp holds two entries and a queued slot, and a new slot arrives while the pick
       pops the warp. If the one-cycle-late load applied here too, the fill of the
       queued slot and the new slot would both land in the next cycle.
     - medium
     - The late load applies only when the warp's list is empty. Otherwise the slot is
       appended.
     - head-buffer model (no push into a full buffer); testbench runs test=pick_rate and
       test=pick_bound
   * - H2
     - A warp's tail register keeps an old slot while later slots bypass the list. An
       append would then write the link of a slot that another warp now owns.
     - high
     - An append to an empty list sets the head and the tail and writes no link. Only
       an append to a list that holds a slot writes the old tail's link. While a list
       is empty, its head and tail are not read.
     - head-buffer model; testbench run test=order
   * - H3
     - The list head could be read from the next-slot table in a cycle before the
       link of the slot read is written, and a later fill could read an old link.
     - high
     - Every read of a next slot is made in the fill cycle and takes the link register
       when that link is written in the same cycle.
     - head-buffer model (link from the link register covered)
   * - H4
     - "At most one entry" and "full" could be read without the entry in flight. A
       slot appended then leaves a warp with a queued slot and one entry.
     - low
     - Both terms count the entry that lands at the end of the cycle.
     - head-buffer model (two entries with a queued slot)
   * - H5
     - A new slot loaded one cycle late could take its fields from the macro in the
       cycle in which they are written.
     - medium
     - The slot is copied from the allocation register, and the macro is never read for
       it.
     - head-buffer model (late load covered)
   * - H6
     - The completion bit that such a late load reads was not given a cycle, so a slot
       could take its previous owner's bit.
     - medium
     - The completion bit is written at the end of the allocation register's cycle,
       with the metadata.
     - testbench run test=pick_bound (slots with nothing to write)
   * - H7
     - The path from the pick to the macro's read address had no budget in the plan.
     - medium
     - The specification names it as the drain's longest functional path, and the
       drain's sign-off run times it.
     - drain sign-off, setup at SS (see the run records)
   * - H8
     - The interface did not say from which cycle a slot counts as complete for the
       pick, so the 16-cycle bound and the one-write-per-cycle rule could not be
       checked from it.
     - low
     - "Order" gives a+5 after the last quad, t+2 for a slot with no active lane, and
       the write in g+11.
     - the bench's pick monitor, on in every run

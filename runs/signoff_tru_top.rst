Sign-off of the top level
=========================

``signoff run signoff/tru_top.toml -j 4 --record`` ran whole on the top routed at commit
2606ba0 and given one more round of its ECO stage with the net split of commit 21527e4
(``runs/closure_top.rst``, "Scan enable slew"), with the partitions' final views and GDS
of ``tru_rbuf`` (310c5a7) and ``tru_drain`` (2606ba0), each of which has SIGNOFF PASS. It
took 42 minutes at four cores, most of it the mutant check and DRC. Its figures went to
``runs/signoff.csv``. The verdict is SIGNOFF PASS. The lines below are the run's verdict
lines, cut at 240 characters.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 32 s
           note: cells inside tru_drain, tru_rbuf are not counted
   PASS  structure    7 of 7 items passed, 38 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 37
   PASS  design       14 of 14 items passed, 44 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 144 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    3 of 3 items passed, 175 s
           note: declared related, and left to timing where the SDC times them together: clk, aclk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 219 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  corners      11 of 11 items passed, 220 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        30 of 30 items passed, 220 s
           note: timed by the project's Liberty views as given, not flat: tru_rbuf, tru_drain
   PASS  macros       11 of 11 items passed, 439 s
           note: fakeregfile_128x64 is not placed at this level, so its views were not compared
           note: fakeregfile_64x64 is not placed at this level, so its views were not compared
   PASS  routing      6 of 6 items passed, 481 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        14 of 14 items passed, 489 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  power        4 of 4 items passed, 511 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of tru_drain, tru_rbuf is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          6 of 6 items passed, 511 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  exceptions   3 of 3 items passed, 635 s
   PASS  clocks       16 of 16 items passed, 636 s
   PASS  constrained  19 of 19 items passed, 636 s
           note: timed by set_max_delay alone, with no port budget: arst_n, rst_n
   PASS  sdc          21 of 21 items passed, 639 s
   PASS  lvs          7 of 7 items passed, 770 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: tru_drain, tru_rbuf
   PASS  ir           2 of 2 items passed, 857 s
           note: static, with ideal supplies: VDD at the 897 points of power.sources; VSS at the 546 points of power.sources
   PASS  gatesim      20 of 20 items passed, 868 s
   PASS  mutants      2 of 2 items passed, 2262 s
           note: all: set aside by rule, without proof, and redrawn: 1, 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 11 (all): rtl/tru_top_counter.v:23: u_status.g_counter[3].u_counter.full[6] inverted in '&full[s-1:0]', in the logic of u_status.g_counter[3].u_counter.carry (Yosys's $reduce_and, pin A, bit 6 of 7)
           note: survivor 15 (all): rtl/tru_top.v:245: request_valid stuck at 1
           note: survivor 98 (control): rtl/tru_drain_warp.v:129: 'alloc_hit & list_empty & ~fill_active' stuck at 0 in 'alloc_hit & list_empty & ~fill_active & ~back_valid', in the logic of u_drain.g_warp[11].u_warp.bypass
           note: survivor 106 (control): rtl/tru_drain.v:667: core_rst_n stuck at 1 as the condition of 'write_valid <= {WRITE_STAGES{1'b0}};', in the logic of u_drain.write_valid
   PASS  drc          3 of 3 items passed, 2525 s
           note: the deck ran on 130 of the die's 646 windows; --seed draws others
           note: 94714 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_quad_rate=1 bench_register_rate=1 bench_cycles=4178 synth_cells=9917 die_area_um2=59605 core_area_um2=58460 cell_area_um2=2603.4 wire_length_um=3.2058e+05 power_mw=94.694 period_ns=0.909 setup_slack_ns=0.025602 hold_slack_ns=
   SIGNOFF PASS tru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +25.6 ps, hold at FF +4.1 ps, the worst slew 294.1 ps at SS against
320 ps, clock slew 52.4 ps at TT, port skew 20.3 ps, static IR drop 1.58% with the
partitions at their planned load, power 94.7 mW at TT. Every figure that involves the
SRAM macros rests on their typical-only abstract views and is an estimate.

The run before it, on the same database with the pending row ``tru_top:electrical``
still listed, ended ``SIGNOFF FAIL tru_top (not signed off): 28 passed; failed:
electrical``, the failure being only that nothing failed under that row. The row was
removed, and the run above repeated the whole sign-off.

The four mutant survivors named above are discussed in ``runs/mutant_survivors.rst``:
one is caught by the bench since then, three change nothing at the ports under any
input that the specification allows.

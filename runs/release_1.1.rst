Release 1.1
===========

Release 1.1 is the build of commit 302ec38. The sign-off command gives SIGNOFF PASS at
every level, in the runs of ``make signoff`` and with the release bars, and every
project check passes, flat timing included: ``make signoff`` ended without an error,
and the design is signed off at this commit. Against release 1.0 it changes three
things: the drain stands one row higher so that the top's buffers for the allocation
ports sit under its pins (flat setup), the top's ECO stage repeats its round until its
hold reaches 6 ps (flat hold), and each partition's until 4 ps.

How the build was made
----------------------

The build started from the clean-checkout build of release 1.0 (commit fc047bb), in a
clone of its own, brought forward with ``git pull`` to each commit below; each stage
reruns when the content of its inputs changes, so every stage whose inputs changed ran
again and the others were kept. ``make -j3 SIGNOFF_CORES=3 signoff`` was started three
times:

.. list-table::
   :header-rows: 1

   * - started at
     - what it ran
     - what stopped it
   * - 7e7a87f (2026-12-25, 19:21 UTC)
     - the partitions' ECO stages with the top's 6 ps floor (byte for byte the
       release 1.0 databases), their sign-off runs, the top's ECO stage
     - the machine's stop at the end of a working session
   * - e6691d1, pulled to 6daa879 before any top stage started (20:33 UTC)
     - every level's floorplan (the partitions' came out byte for byte as before), the
       partitions' ECO stages with the 4 ps floor (the return buffer took a second
       round; the drain's database is byte for byte release 1.0's), the top from its
       floorplan to its routing stage
     - stopped by hand in the top's ECO stage: hold buffers 10.1% after routing
       (``runs/closure_top.rst``, "Flat setup on the allocation ports")
   * - 302ec38 (22:45 UTC)
     - the top from its clock tree stage on, the three sign-off runs, ``make checks``
     - ran to its end at 00:05 UTC on 2026-12-26

The return buffer's sign-off run in the second start failed only its ``record`` check
(setup +36.6 ps against the +5.5 ps recorded); it was run once more with ``--record``
(SIGNOFF PASS, 28 passed, record not applicable), and ``runs/signoff.csv`` carries its
new figures. In the third start all three runs passed with the record compared.

After the run all 35 stage hash files (``build/LEVEL/STAGE.hash``, the md5 sums of
each stage's inputs) matched the files of commit 302ec38 (``md5sum -c``): the build is
what that commit's makefile makes from these inputs. Thread counts: ``tru_rbuf`` 4,
``tru_drain`` 8 from its clock tree stage on (4 before, as in release 1.0), the top 8
(its ECO stage 4, as its recipe sets).

The return buffer: its second ECO round left hold +5.6 ps in the flow's extraction;
setup at SS rose from +5.5 ps to +36.6 ps in sign-off, the worst path moving from
``rq_valid`` to ``u_mem0.u_macro/ren_in`` to ``rq_slot[1]`` to
``u_mem6.u_macro/raddr_in[2]``. The top: routing ended with 0 markers, setup +10.4 ps,
hold -8.0 ps at FF and 8.1% hold buffers; one ECO round (62 and 2 delay cells) routed
its changes incrementally with 0 markers and left hold +6.6 ps and setup +10.5 ps with
``scan_en`` at 0.

Sign-off
--------

``make signoff`` ran each partition's sign-off beside the top's flow and the top's
after both. Each level was then run with the release bars,
``signoff run signoff/LEVEL.toml --release --out build/release_runs/LEVEL``, on the
same files.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
     - setup, SS
     - hold, FF
     - clock skew / port skew
     - clock slew, TT
     - static IR drop
     - power, TT
   * - ``tru_rbuf``
     - ``SIGNOFF PASS tru_rbuf: 29 passed``
     - ``SIGNOFF PASS tru_rbuf: 29 passed``
     - +36.6 ps
     - +6.6 ps
     - 29.9 / 18.0 ps
     - 43.5 ps
     - 0.45%
     - 65.2 mW
   * - ``tru_drain``
     - ``SIGNOFF PASS tru_drain: 29 passed``
     - ``SIGNOFF PASS tru_drain: 29 passed``
     - +7.1 ps
     - +5.6 ps
     - 49.8 / 27.8 ps
     - 46.5 ps
     - 0.45%
     - 22.2 mW
   * - ``tru_top``
     - ``SIGNOFF PASS tru_top: 30 passed``
     - ``SIGNOFF PASS tru_top: 30 passed``
     - +14.8 ps
     - +6.6 ps
     - 70.3 / 29.3 ps
     - 31.4 ps
     - 1.55% VDD, 1.74% VSS
     - 94.8 mW

Not applicable at every level: frozen, antenna, rebuilt and faults; at the partitions,
levels too. The top's power and IR drop load each partition with its own run's cell
power and its macros at the specification's figures, and rest on the SRAMs'
typical-only abstract views: they are estimates. The top's static drop rose from
1.28% (VDD) and 1.58% (VSS) in release 1.0 to 1.55% and 1.74%, with the worst point
inside ``u_drain`` (34.8, 80.7 um) in both rails; the limit is 2.5%. The cause was
read afterwards from the two top runs' voltage files and layouts. The voltage file has
one row for each partition, at the partition's centre, and the worst row of each run
is such a row: ``u_rbuf2`` at 0.691051 V in release 1.0 (1.28%), ``u_drain`` at
0.689137 V in release 1.1 (1.55%), where the drain's row read 0.691239 V in release
1.0. The return buffers' rows, which did not move, read the same in both runs. The
drain's centre moved 0.77 um north with the drain, from 0.04 um to 0.80 um above a VDD
M6 strap (y 79.62 to 79.91 um) and from 0.42 to 1.19 um above a VSS strap, while the
top's M6, M7, M8 and M9 straps and their vias in x 30 to 40 um, y 70 to 92 um are the same in both
layouts. So the rise is where the drain's one reported point falls against the strap
pitch, not a change in the grid. How the analysis spreads a partition's current over
its pins was not read.

The project's checks
--------------------

``make checks CHECK_STAGE=final``, run by ``make signoff`` after the three runs:

.. list-table::
   :header-rows: 1

   * - check
     - ``tru_rbuf``
     - ``tru_drain``
     - ``tru_top``
   * - scan shift
     - PASS, 1 chain
     - PASS, 2 chains
     - PASS, 8 chains
   * - four-state reset
     - PASS, 1 control output
     - PASS, 13
     - PASS, 10
   * - hold buffers (under 10%)
     - 5.08%
     - 9.19%
     - 8.22%
   * - SLVT share (at most 32%)
     - 2.8%
     - 2.4%
     - 3.2%
   * - starting utilization
     - 52.1% (52%)
     - 55.6% (55%)
     -
   * - channels (at most 12 um)
     -
     -
     - 12.000 um, widest of six
   * - register skew, SS / FF (at most 100 ps)
     - 77.1 / 52.7 ps
     - 56.0 / 51.0 ps
     - 71.9 / 55.3 ps
   * - insertion, SS (at most 595 ps)
     - 308.8 ps
     - 322.4 ps
     - 452.3 ps
   * - tap spread, SS / FF (at most 20 ps)
     -
     -
     - 5.9 / 5.1 ps
   * - through both levels, SS / FF
     -
     -
     - skew 90.3 / 69.0 ps, insertion 464.7 / 299.5 ps
   * - flat timing
     -
     -
     - PASS: setup +8.6 ps (func, SS), hold +3.0 ps (func and shift, FF)

The return buffer's hold buffers stay at 5.08%: its second ECO round put in one delay
cell (608 to 609 hold buffers).

Flat timing, every corner and mode (``runs/flat/``)::

    PASS setup/func/slow: WNS 8.6 ps, TNS 0.0 ps
    PASS hold/func/slow: WNS 14.1 ps, TNS 0.0 ps
    PASS setup/shift/slow: WNS 6475.1 ps, TNS 0.0 ps
    PASS setup/func/fast: WNS 199.9 ps, TNS 0.0 ps
    PASS hold/func/fast: WNS 3.0 ps, TNS 0.0 ps
    PASS hold/shift/fast: WNS 3.0 ps, TNS 0.0 ps

The worst setup path is now ``u_drain``'s ``ev_quad_accept`` output into the top's
``counters[39]`` (+8.6 ps); the worst hold endpoint is the top's ``request_slot[4]``
(+3.0 ps, +6.6 ps in the top's own run). Through the partition buses (flat timing's bus
table, func at SS) the misses of release 1.0 are gone:

.. list-table::
   :header-rows: 1

   * - bus
     - release 1.0
     - release 1.1
   * - ``alloc_lanes`` (32 inputs)
     - -9.7 ps
     - +32.3 ps
   * - ``alloc_slot`` (6 outputs)
     - -1.1 ps
     - +68.8 ps
   * - ``alloc_valid``
     - +6.1 ps
     - +18.1 ps
   * - ``ev_alloc``
     - +0.4 ps
     - +18.0 ps
   * - worst hold behind a return buffer's outputs, FF
     - -5.0 ps (``u_rbuf2``)
     - +19.4 ps (``u_rbuf1``)

Flat hold against the partitions' fast views
--------------------------------------------

Read after the release from its databases; nothing was rebuilt. Flat hold's worst path
(func, FF, +3.01 ps) starts at ``u_drain/rq_slot[4]$_DFF_P_`` and ends at the top's
``request_slot[4]$_DFF_P_/D``. The top's own sign-off run reads the same path at
+10.19 ps (its ``sta.tsv``, and ``report_checks -path_delay min`` on its database,
libraries, FF parasitics and SDC). Both runs clock the top's register at 283.15 ps with 2.47
ps of reconvergence credit, and reach the H-tree buffer that drives the drain's ``clk``
pin at 80.4 ps (top's run) and 80.3 ps (flat; the top's run reaches the pin itself at
81.76 ps). The difference is the drain:

.. list-table::
   :header-rows: 1

   * - read by
     - ``u_drain/clk`` to ``rq_slot[4]``, falling
   * - top's run, drain's fast view (``tru_drain_fast.lib``), 1.07 fF
     - 221.99 ps (233.7 ps in the table, 5% early derate)
   * - flat timing, the drain's netlist and parasitics, 1.04 fF
     - about 214.9 ps (early-derated; 296.47 ps at the pin less about 81.6 ps)
   * - the drain alone at FF, no derate, 1.44 fF: maximum-delay path
     - 234.49 ps
   * - the drain alone at FF, no derate, 1.44 fF: minimum-delay path
     - 224.96 ps
   * - the fast view's table at 1.44 fF
     - 234.20 ps

The view's arc is the maximum-delay path within 0.3 ps. In the maximum analysis each
pin's capacitance is the upper end of its Liberty range (for example 1.33 against
1.03 fF on a BUFx12 input), so every net of the path is loaded more (49.5 against
41.5 fF on one clock net). ``write_timing_model`` ignores the timing derates: a view
written from the drain's SDC without its ``set_timing_derate`` lines is the same file.
A copy of ``flow/abstract.tcl``'s steps, run outside the build, wrote a view equal to the
build's line for line after the header.
So each partition's fast view carries clock-to-output about 4% long, and the top's
own run reads hold into its registers that much better than flat timing does. The
top's ECO floor of 6 ps leaves +3.0 ps flat. The flow does not yet write a hold view
from the minimum analysis. A trial outside the build wrote the drain's fast view once
more from copies of the FF Liberty files in which each pin's rise and fall capacitance
took the low end of its range (and the ranges were left out): its ``rq_slot[4]`` arc
read 226.28 ps at 1.44 fF, against 224.96 ps for the minimum-delay path and 234.20 ps
in the view of the build.

Views and tables
----------------

``make tru_top.port_paths`` and ``make budget_tables`` wrote the per-partition budget
tables of the specification from this build's flat timing and port paths. The routed
layout pictures of the top and the return buffer in ``runs/pictures/`` come from this
build (the drain's is release 1.0's, the same layout). ``make handoff`` ran in the
clone after the records were committed and wrote all 36 views (521 MB) with their
manifest: ``handoff_manifest: 36 views listed in build/handoff/MANIFEST.rst``, which
names commit 32abf7b (flow inputs those of 302ec38) and a clean checkout. The
integration notes' clock arrivals at the port registers come from its integration
SDC.

CI (``bash .ci/run`` in a fresh clone with an empty build and an empty HOME) passed at
a995378, whose flow inputs are those of 302ec38: ``ci: 9 passed, 0 failed``.

A build from an empty checkout
------------------------------

Release 1.1 is release 1.0's clean-checkout build with every stage whose inputs changed
run again. To have the whole flow run once from nothing at these inputs, ``make -j3
SIGNOFF_CORES=3 signoff`` was started at 32abf7b (flow inputs of 302ec38) in a fresh
clone with an empty build at 00:38 UTC on 2026-12-26. By 01:20 UTC its databases
compared with release 1.1's (md5 of each file):

.. list-table::
   :header-rows: 1

   * - level
     - equal
     - different
   * - ``tru_rbuf``
     - synth.v, floorplan, placement, clock tree, route, eco, final (odb)
     - final.gds, only in its time stamps (840 bytes, in the library and structure
       headers)
   * - ``tru_drain``
     - synth.v, floorplan, placement, clock tree
     - route (8 threads, same inputs by the stage hash)

So the drain's routing stage does not repeat byte for byte at 8 threads. The routed
design is the same, though: ``write_def`` from each of the two route.odb files gives
the same file (44,491,770 bytes, cmp equal), the two route.spef files differ only in
their ``*DATE`` line, the global-route guides are equal, and the two stage logs differ
only in run times. What differs inside the database was not read. From there the
run's stages read databases of other bytes, so they are compared by their results;
it had not ended when this paragraph was written.
At 01:45 UTC its return buffer had passed its sign-off run (``SIGNOFF PASS tru_rbuf:
29 passed``) and its drain was in its ECO stage.

The machine's stop at the end of that session ended the run in the drain's ECO stage.
The same command was started again in the same clone at 01:52 UTC; each stage whose
output was saved was kept, and the drain's ECO stage ran whole again. Its outcome:

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``tru_rbuf``
     - SIGNOFF PASS, 29 passed (its second sign-off run, at 01:59 UTC)
   * - ``tru_drain``
     - ECO stage: same log lines as release 1.1's but for run times (setup +20.2 ps
       with scan_en at 0, fast hold +5.6 ps, 0 violations); final.odb of other bytes,
       but tru_drain.lef, the three timing views and final.v byte for byte release
       1.1's; SIGNOFF PASS, 29 passed, setup +7.1 ps, hold +5.6 ps
   * - ``tru_top``
     - synthesis, floorplan, power grid and global placement byte for byte release
       1.1's; place.odb not: the placement stage's ``optimize_mirroring`` flipped 8,967
       cells where release 1.1's flipped 8,966 (11 registers in another orientation,
       HPWL 282,372.1 against 282,371.8 um). The routing stage then stopped:
       ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_11745_/Y'
       and net '_06079_' ...: found route to 9 pins, expected 10``

The routing stage's failure was traced in a copy of the stage run on the same clock
tree database, which repeated the same counts (140, 31, 1,387 and 2 inserted buffers
before the second global route) and the same GRT-0304 warnings; it was stopped after
that repair. After the second legalization, 8,575 cells
stood where they stood after the clock tree stage but in another orientation (4,622
from MY to R0, 4,330 from R180 to MX): the legalizer sets cells to their rows'
orientation and so undoes the placement stage's mirroring. Pin access had been read
once, at the start of the stage. For net ``_00000_`` the stored guides covered x 190.38
to 191.52 um while its driver pin ``u_rst_sync.stage1$_DFF_P_/QN``, on a register
flipped from MY to R0 in place, lay at x 191.77 um. When ``repair_timing -setup``
then undid a move, the global router restored nets from their guides and reported
GRT-0304 (pins not covered) on more than a thousand nets, mostly register outputs,
and ``repair_design`` stopped on a part-routed net. Release 1.1's routing log has no
GRT-0304 warning.

Three ways of running the top's routing stage were then compared on that same clock
tree database (the failed build's), each to its last global route, and one of them in
a second build from an empty checkout:

.. list-table::
   :header-rows: 1

   * - routing stage
     - after the second legalization: setup SS / hold FF
     - last global route: hold buffers, setup SS, hold FF
   * - release 1.1's (pin access read once)
     - -5.2 ps / -5.0 ps
     - stopped with RSZ-0074 before it
   * - pin access read again after each legalization (03f3c9c)
     - +4.8 ps / -35.8 ps (TNS -2,515.9 ps)
     - 9.2%, +6.5 ps, -0.8 ps
   * - placed mirroring restored (9,136 cells) and pin access read again (7e2d0e5)
     - -12.1 ps / -11.1 ps (TNS -32.9 ps)
     - 6.1%, +5.7 ps, -6.9 ps
   * - placed mirroring restored, pin access not read again (trial only)
     - -7.2 ps / -14.0 ps (TNS -140.1 ps)
     - 6.0%, +5.7 ps, +0.9 ps
   * - release 1.1's own build (its own placement), for comparison
     - -15.9 ps / -27.4 ps
     - 8.1%, -3.4 ps, -7.7 ps

None of the three changed stages reported GRT-0304. A ``make signoff`` from a clean
checkout of 03f3c9c with an empty build (started 03:23 UTC) gave SIGNOFF PASS for both
partitions (29 passed each, release 1.1's figures; their views byte for byte release
1.1's) and placed the top once more with another mirroring (8,964 cells); its routing
stage read hold buffers at 7.8% after the second legalization and 10.5% at the last
global route, with setup -60.9 ps (TNS -4,397.9 ps) at SS, and the run was stopped
there. Commit 7e2d0e5 keeps the placement's mirroring about each cell's vertical axis
through each legalization of the top's routing stage (R0 and MY, MX and R180 swap,
legal in any row) and then reads pin access again, so that no access point is stale;
the partitions' routing stages are unchanged. The routing stage of 7e2d0e5, run whole on
the failed build's clock tree database (8 threads), ended with 0 routing violations
after 2,450 s: hold buffers 6.1% of the cell area, setup +12.1 ps at SS, hold -10.4 ps
(TNS -41.3 ps) at FF, which the ECO stage is there to repair; release 1.1's routing
stage ended at 8.1%, +10.4 ps and -8.0 ps (TNS -52.0 ps). A ``make signoff`` from a
clean checkout of 7e2d0e5 with an empty build was started at 05:58 UTC; it had not
ended when this record was written. By 06:51 UTC its return buffer had passed its
sign-off run (``SIGNOFF PASS tru_rbuf: 29 passed``; final.odb and timing views byte for
byte release 1.1's) and its drain was in the ECO stage, after a clock tree stage whose
database differs from release 1.1's by ``optimize_mirroring`` (18,705 cells mirrored
against 18,704).

The drain's ECO stage in the build of 7e2d0e5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine's stop ended that run in the drain's ECO stage; started again in the same
clone at 06:58 UTC, the stage ran whole again and failed at 08:27 UTC:

.. code-block:: text

   eco: round 1 done in 1303 s, 0 violations, fast hold wns -1.1 ps, 1 slew misses
   eco: round 2 put 8 delay cells in front of hold endpoints
   [ERROR DRT-1231] Pin u_return.g_return\[3\].captured\[34\]$_DFF_P_/SE does not have access point
   eco: 37637 wires removed, the level is routed whole in a new session
   eco: whole level routed again in a new session, 0 violations after 2014 s
   eco after the whole route: fast setup wns 57.7 ps tns 0.0 ps, hold wns -10.1 ps tns -10.1 ps
   eco: 99 cells changed, 1056 nets touched, 978 wires removed
   eco: detailed route done after 3097 s with 1 violations
   [ERROR FLW-0242] 1 routing violations remain after the ECO.

The marker was an M4 metal spacing between the metadata macro ``u_metadata.u_macro``
and ``net9638`` at (28.69, 15.41) um, beside the macro's pins, where the routing stage
already routes its marked nets again. Round 1 left fast hold at -1.1 ps against the
partitions' 4 ps floor, so round 2 ran; its router stopped on the scan enable of a
register whose neighbours' wires had been removed, and the fallback routed the whole
level from a new global route, which moved hold by 9 ps and set off a repair of 99
cells. Read on the round's databases (round 1's result and round 2's legalized
database): none of the 17 changed cells is that register or stands in its row within
1 um of it, and none of them or their row neighbours is on its scan enable net
(``net4278``, 73 pins); the nearest changed cell, a resized buffer, stands 3 um away
in the next row. Each round routes every clock net with a non-default rule again,
the register's clock net among them. Why the router found no access point on that
scan enable was not established. Two changes followed:

- 4b3ac42: the ECO stage routes the nets that the router's markers name again from
  their guides, two rounds, before it gives up (``flow/route_markers.tcl``, the
  routing stage's loop as a procedure; the routing stage keeps its inline copy, since
  changing it would rerun every level's routing).
- 0b3a282: after a pin without access point, the new session routes the level in
  detail from the global routes that the database keeps (every net has its guides:
  the routing stage's, and the failed session's incremental ones for what it
  changed), instead of routing it globally afresh. The top's H-tree branches keep
  their wires, so the top no longer routes them again in that session.

The second was tried on the failed round 2's legalized database (``eco_placed.odb``,
8 threads, the stage's code of 0b3a282):

.. list-table::
   :header-rows: 1

   * - after round 2's pin failure
     - whole route
     - after it: setup SS (scan_en free) / hold FF
     - repair
     - end of the round: setup SS (scan_en at 0) / hold FF, markers
   * - new global route (7e2d0e5)
     - 0 markers, 2,014 s
     - -61.3 ps / -10.1 ps
     - 99 cells
     - stage failed, 1 marker
   * - global routes kept (0b3a282)
     - 0 markers, 2,091 s
     - -19.7 ps / +6.2 ps
     - 10 cells
     - +21.8 ps / +8.1 ps, 0 markers, 0 slew misses

The run in the clean clone was pulled forward to 4b3ac42 (stopped at 09:03 UTC, while
the old fallback ran beside the trial and the machine's memory ran short) and then to
0b3a282, and started again at 09:04 UTC; only the stages whose inputs changed ran again
(both partitions' ECO stages, and what follows them).

The drain's sign-off run in the build of 0b3a282
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the ECO stage of 0b3a282 the drain's stage ended as the trial had (round 2: setup
+21.8 ps with scan_en at 0, hold +8.1 ps, 0 markers, 0 slew misses), and the return
buffer passed its sign-off run again (29 passed, release 1.1's figures). The drain's
sign-off run failed one group:

.. code-block:: text

   port_skew/func/SS/clk  0.054182 ns (at most 0.04545), u_return.g_return[3].captured[131]$_DFF_P_/CLK
                          at 0.3247, mean 0.2706; 139 of 2527 port registers over
   SIGNOFF FAIL tru_drain (not signed off): 28 passed; failed: clocks

(TT 51.9 ps and FF 50.9 ps fail the same way; release 1.1 read 27.8 ps at SS, its
latest port register ``captured[167]`` of the same group at 298.2 ps.) Setup +12.0 ps
and hold +8.1 ps passed. The clock path to ``captured[131]`` at SS, read on the two
final databases with their extracted parasitics:

.. list-table::
   :header-rows: 1

   * - stage of the path
     - release 1.1
     - this build
   * - ``delaybuf_4_clk`` output net into the fourth return group's clock gate: load,
       gate delay
     - 15.2 fF, 39.7 ps
     - 17.7 fF, 46.6 ps
   * - branch net from ``clkbuf_1_0__f`` of that gate's tree to its leaf buffer
       ``clkbuf_leaf_2``: load, wire and leaf buffer delay
     - 29.7 fF, 60.5 ps
     - 33.5 fF, 78.1 ps
   * - clock pin, capture edge at 909 ps
     - 1,182.5 ps
     - 1,206.5 ps

The cells of both nets stand in the same places in both builds (the clock tree
stages differ only by one mirrored cell elsewhere). Their global-route guides do
not: the gate's input net took 27.4 um of M4 and 84.4 um of M5 guides against
28.5 um and 59.3 um, and the branch net 57.6 um and 89.5 um against 54.2 um and
69.0 um. The drain's global route needs 16 rounds of rip-up to clear its overflow,
and these nets, held to M4 and M5 as trunks of the tree, took their detours there.
The routing stage's clock report had the registers' latest arrival at 353.8 ps
against 327.5 ps in release 1.1 (316.7 ps after the clock tree in both).

3492d87 routes every level's clock trunks ahead of its other nets, in a session of
their own, as the top has routed its H-tree branches since release 1.0
(``flow/clock_preroute.tcl``): in a partition every clock net without a port or a
non-default rule that drives only clock buffers and clock gates, 53 nets in the
drain and 24 in a return buffer, with their cells made FIRM so that no later
legalization moves them; the ECO stage keeps their wires. Routed so on this
build's clock tree database (a copy of the stage at 3492d87, 8 threads), the gate's
input net takes 13.1 um of M4 and 39.3 um of M5 guides, and the whole stage ended so
(flow's figures; setup with scan_en free, as the stage reports it):

.. list-table::
   :header-rows: 1

   * - routing stage of the drain
     - before repair: setup SS / hold FF
     - after repair: hold buffers
     - end: markers, hold FF
     - registers' clock arrival at SS, min / mean / max
   * - release 1.1 (its own clock tree)
     - -55.0 / -35.1 ps
     - 8.9%
     - 0, -1.8 ps
     - 267.8 / 290.8 / 327.5 ps
   * - build of 7e2d0e5 (trunks routed with the rest)
     - -46.0 / -30.6 ps
     - 8.8%
     - 0, -22.9 ps
     - 267.1 / 290.9 / 353.8 ps
   * - trunks routed ahead (3492d87), same clock tree
     - -24.8 / -4.5 ps
     - 8.2%
     - 0, +3.1 ps
     - 234.8 / 267.3 / 289.7 ps

The latest register arrival fell by 64 ps and the spread from 86.7 ps to 54.8 ps; the
port register skew that sign-off judges was not measured on this copy. A ``make signoff`` from a clean checkout of 3492d87 with an empty build
was started at 11:30 UTC; its drain's clock tree database came out byte for byte
release 1.1's (18,704 cells mirrored). It was pulled forward to 998e6b4 at 12:00 UTC,
before any routing stage had ended, so that every stage from routing on runs at that
commit: at the top, the ECO stage's fallback session now drops the access points that
the failed session stored, which the H-tree pre-route did when that session ran it.

In that build the return buffer's routing stage, with its 24 trunks routed ahead,
ended with 0 markers, and its ECO and final stages followed. Its sign-off run failed
only ``record``: setup +17.3 ps at SS against the +36.6 ps recorded from release 1.1
(within 18.2 ps allowed), since the routing changed. It was run once more with
``--record``: SIGNOFF PASS, 28 passed, record not applicable; port register skew
19.1 ps, hold +6.4 ps, cell area 1,202.3 um2. ``runs/signoff.csv`` carries these
figures for ``tru_rbuf`` from this run on. The drain's routing stage, on its clock tree
database that is byte for byte release 1.1's, ended with 0 markers, hold +2.1 ps at FF,
hold buffers 8.2% and its registers' clock arrivals within 235.0 to 291.4 ps at SS
(release 1.1: 267.8 to 327.5 ps); its ECO stage ended after one round with 0 markers,
setup +9.2 ps (scan_en at 0) and hold +4.5 ps.

The drain's sign-off run in that build failed only ``record``: wire length 257,623 um
against the 263,541 um recorded from release 1.1 (2.2%, beyond the 2% allowed). Its
``clocks`` group passed: port register skew 26.1 ps at SS against 45.5 ps (54.2 ps in
the build of 0b3a282, 27.8 ps in release 1.1), register skew 51.3 ps; setup +0.3 ps
at SS and hold +4.5 ps at FF. Run once more with ``--record``: SIGNOFF PASS, 28 passed,
record not applicable, and ``runs/signoff.csv`` carries these figures for ``tru_drain``
from this run on. Setup at +0.3 ps leaves the drain no margin in its own run, where its
ECO stage read +9.2 ps with scan_en at 0.


The top in the build of 998e6b4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session that ran the build ended while the top's ECO stage was in its second round.
That round had written ``eco.odb`` after round 1 (fast hold -11.2 ps on
``steer_slot[0]/SI``) before it started round 2, and ``make`` would have taken that
database as the stage's result. 634e624 marks a stage as running in its checksum file
until it ends well, so a stage killed after writing its checkpoint runs again
(``scripts/stage_restart_test.sh``, in ``make ci``: a dummy stage killed with SIGKILL
runs again; on the template without the mark the same test sees the unfinished
checkpoint pass). Here the stale database was moved aside by hand and ``make signoff``
resumed at def8fd6 (records only since 998e6b4).

Both partitions then gave SIGNOFF PASS against the renewed records (29 passed each).
The top's ECO stage ended after two rounds with 0 markers, setup +13.8 ps, fast hold
+8.0 ps and slow hold -0.4 ps, hold buffers 9.7% of its cell area. Its sign-off run:

.. code-block:: text

   FAIL  slack        28 of 30 items passed
         fail hold/func/SS: -0.000353 ns (at least 0), steer_data[122]$_DFF_P_/QN to return_first_data[335]$_DFF_P_/SI; 1 of 9598 endpoints miss
         fail hold/shift/SS: (the same)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 62.584 ps (at most 60), quad_data[511]$_DFF_P_/CLK; 4 of 3937 pins over
         fail slew/shift/TT: (the same)
   SIGNOFF FAIL tru_top (not signed off): 28 passed; failed: slack, clocks

(setup +11.3 ps, cell area 2,623.3 um2, power 94.9 mW; drc, ir, lvs, mutants and every
other group passed.) ``make checks`` on the same build failed flat timing at SS in both
modes (hold -14.06 ps, TNS -77.8 ps, from the ``qr_data[80]`` input to
``quad_data[80]/D``; a return buffer's outputs into ``return_first_data[499]``
-3.8 ps) and the flat clock report (register skew 112.9 ps at SS, from 375.5 ps at
``u_rbuf2/u_mem2.u_macro/wclk`` to 488.4 ps at ``return_first_data[495]/CLK``, limit
100 ps); flat timing at FF, the clock reports of each level, the design metrics (hold
buffers included), reset and scan checks passed.

Three causes, each fixed in the flow:

- SS hold on a scan link. The top's hold rests on the ECO stage's delay cells, whose
  endpoints were read at FF alone; at SS the skew between two leaf trees
  (capture 56 ps after launch) outweighs the slower clock-to-output. 6941b36 reads
  the slow corner too, with a target of 2 ps, and repeats a round while slow hold is
  below it. The partitions left their rounds at +27.3 ps and +21.3 ps at SS, so their
  ECO stages wrote the same databases again (checked byte for byte).
- Clock slew at TT. The leaf ``clknet_leaf_41_u_quad_input.data_clk`` drove 12 quad
  input registers spread over 141.3 um of the channel, despite the clustering limits
  (12 sinks, 20 um); release 1.1's widest leaf spanned 71.5 um. This build's placement
  differs from release 1.1's by a few mirrored cells, and the tree builder clustered
  otherwise. 4ca9871 cuts every leaf wider than 80 um at its widest gap and gives each
  part a copy of the leaf buffer; a wider leaf left fails the stage (FLW-0251, seen to
  fail on this build's clock tree database and to pass on release 1.1's).
- Skew and SS hold in flat timing. The tree builder rooted the tree of the
  ``u_return1_first`` clock gate 52 um from the gate, whose ICGx1 took 98 ps to drive
  that wire (38 ps in release 1.1, where gate and root stood 3 um apart). Its 256
  registers came to 472.8 ps nominal before pads, against 394.7 ps in release 1.1,
  every other group of the top was padded to them, and the routing stage's balance
  could bring the groups down only to 457.5 ps against the partitions' registers at
  414.2 ps (release 1.1: 419.2 ps against 414.8 ps). The top's own run, whose port
  budgets count from the top's mean arrival, passed; flat timing, which counts the
  input budgets from the mean of all registers, read the quad input registers 94 ps
  after that mean. 4ca9871 moves each clock gate that drives one tree buffer beside
  that buffer.

On this build's placement, the clock tree stage with both changes (run alone, 8
threads) split two leaves (82.7 um and 141.3 um) with three added buffers, left the
widest leaf at 58.0 um, moved the ``u_return1_first`` gate 52 um and the other 13 gates
under 3 um each, and read:

.. list-table::
   :header-rows: 1

   * - clock tree stage of the top
     - latest top group before pads (nominal, SS)
     - ``u_return1_first`` registers before pads
     - slow setup after repair
   * - release 1.1
     - 434.4 ps
     - 394.7 ps
     - 
   * - build of 998e6b4
     - 472.8 ps
     - 472.8 ps
     - -24.1 ps
   * - with 4ca9871
     - 428.3 ps
     - 
     - +11.4 ps

The build was copied with its stage checksums to a fresh clone of 4ca9871, where
``make signoff`` reran the three ECO stages (the partitions' came out byte for byte as
before) and the top from its clock tree stage on.

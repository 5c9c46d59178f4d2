Release 1.2
===========

Release 1.2 is the build that started from an empty checkout of 3492d87 and ended at
commit b1842e9, every stage whose inputs changed on the way run again. The sign-off
command gives SIGNOFF PASS at every level with the release bars, and every project
check passes, flat timing included. Against release 1.1 it changes five things in the
flow: every level routes its clock trunks ahead of its other nets (3492d87), the ECO
stage routes marked nets again and falls back to a detailed route from the kept global
routes (4b3ac42, 0b3a282, 998e6b4), the ECO stage reads hold at SS as well as FF
(6941b36), the top's clock tree stage splits leaves wider than 80 um and stands each
clock gate beside its tree's root (4ca9871), and a stage killed before it ended runs
again (634e624, 913a68e, b1842e9).

How the build was made
----------------------

.. list-table::
   :header-rows: 1

   * - started at
     - what it ran
     - what stopped it
   * - 3492d87 in a fresh clone with an empty build (2026-12-26, 11:30 UTC), pulled to
       998e6b4 at 12:00 UTC before any routing stage had ended
     - every level from synthesis; the partitions to their sign-off runs (both failed
       only ``record`` and were recorded anew, ``runs/release_1.1.rst``, end of "The
       drain's sign-off run in the build of 0b3a282"); the top to its ECO stage
     - the machine's stop at the end of a working session, in the top's second ECO
       round
   * - def8fd6 (records only since 998e6b4), 14:32 UTC, with the top's unfinished
       ``eco.odb`` moved aside by hand
     - the top's ECO and final stages, the three sign-off runs, ``make checks``
     - ran to its end: the top failed ``slack`` and ``clocks``, flat timing and the
       flat clock report failed (``runs/release_1.1.rst``, "The top in the build of
       998e6b4")
   * - the build copied with its stage checksums into a fresh clone of 6941b36
     - the three ECO stages (the partitions' came out byte for byte as before)
     - stopped by hand in the top's ECO stage to take in 4ca9871
   * - 4ca9871
     - the top's clock tree and routing stages
     - the top's ECO stage refused its routed database (FLW-0241, ``route.spef`` is
       older than ``route.odb``): the stage template of 634e624 touched each
       checkpoint when its stage ended
   * - b1842e9, after the dates of ``route.odb`` and ``route.hash`` were set back by
       hand to 5 s before ``route.spef`` (their contents unchanged)
     - the top's ECO and final stages, the three sign-off runs, ``make checks``
     - ran to its end at 18:39 UTC

After the run all 35 stage hash files matched the files of commit b1842e9
(``md5sum -c --strict``) and no stage's running mark was left: the build is what that
commit's makefile makes from these inputs, except for the hand-set dates of two files
named above. Thread counts: ``tru_rbuf`` 4, ``tru_drain`` 8, the top 8 (its ECO stage
4, as its recipe sets).

Stage by stage (the flow's own figures; setup with scan_en free unless named):

.. list-table::
   :header-rows: 1

   * - level
     - routing stage: markers, hold buffers, setup SS, hold FF
     - ECO stage
   * - ``tru_rbuf``
     - 0, 4.7%, +13.0 ps, -11.7 ps
     - one round: hold +4.6 ps at FF and +27.3 ps at SS, 0 markers
   * - ``tru_drain``
     - 0, 8.2%, -22.2 ps, +2.1 ps
     - one round: hold +4.5 ps at FF and +21.3 ps at SS, setup +9.2 ps with scan_en
       at 0, 0 markers
   * - ``tru_top``
     - 0, 7.2%, +16.4 ps, -7.6 ps
     - two rounds (50, 26, 3 and 1 delay cells, one net of 62 loads split for slew;
       then 9): setup +24.3 ps, hold +7.9 ps at FF and +13.5 ps at SS, hold buffers
       7.4%, 0 markers

The top's clock tree stage split two leaves (82.7 um and 141.3 um) with three added
buffers, left the widest leaf at 58.0 um, and moved the ``u_return1_first`` clock gate
52 um to its tree's root; its groups came to 415.0 to 432.8 ps nominal with global
routes against the partitions' registers at 413.5 ps (balance target 421.1 ps).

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
     - hold
     - clock skew / port skew
     - clock slew, TT
     - static IR drop
     - power, TT
   * - ``tru_rbuf``
     - ``SIGNOFF PASS tru_rbuf: 29 passed``
     - ``SIGNOFF PASS tru_rbuf: 29 passed``
     - +17.3 ps
     - +6.4 ps
     - 33.5 / 19.1 ps
     - 42.9 ps
     - 0.47% VDD, 0.38% VSS
     - 65.2 mW
   * - ``tru_drain``
     - ``SIGNOFF PASS tru_drain: 29 passed``
     - ``SIGNOFF PASS tru_drain: 29 passed``
     - +0.3 ps
     - +4.5 ps
     - 51.3 / 26.1 ps
     - 48.8 ps
     - 0.45% VDD, 0.40% VSS
     - 22.2 mW
   * - ``tru_top``
     - ``SIGNOFF FAIL tru_top: 29 passed; failed: record``, then
       ``SIGNOFF PASS tru_top: 30 passed``
     - ``SIGNOFF PASS tru_top: 30 passed``
     - +24.3 ps
     - +3.9 ps
     - 72.3 / 25.8 ps
     - 24.1 ps
     - 1.62% VDD, 1.74% VSS
     - 94.5 mW

The top's run in ``make signoff`` failed only ``record``: wire length 313,750 um
against the 320,580 um recorded from release 1.1 (2.1%, beyond the 2% allowed). It was
run once more with ``--record`` (SIGNOFF PASS, 29 passed, record not applicable; the same figures), and ``runs/signoff.csv`` carries its
figures from that run on; the release run followed with the new record. ``make
signoff`` was then run once more on the finished build at cb76d1a, every stage up to
date: the three runs gave SIGNOFF PASS with the record compared (29, 29 and 30 passed)
and ``make checks`` passed again. The partitions' runs compared their figures with the
records of the build of 998e6b4.

Not applicable at every level: frozen, antenna, rebuilt and faults; at the partitions,
levels too. The drain's setup at SS is +0.3 ps (``alloc_fmt[0]`` into
``metadata_word[16]``), no margin. The top's power and IR drop load each partition with
its own run's cell power and its macros at the specification's figures, and rest on
the SRAMs' typical-only abstract views: they are estimates. The return buffer's static
drop is 0.47% against its 0.5% share (0.45% in release 1.1).

The project's checks
--------------------

``make checks CHECK_STAGE=final``, run by ``make signoff`` after the three runs, passed
every check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func and shift, SS
     - setup +4.9 ps (``alloc_fmt[0]`` into ``u_drain/metadata_word[16]``), hold
       +13.5 ps
   * - flat timing, func and shift, FF
     - hold +1.5 ps (the ``qr_data[107]`` input into ``quad_data[107]``; the top's own
       run reads it at +3.9 ps), setup +204.1 ps; behind the return buffers' outputs
       at least +10.9 ps, into the drain's inputs +27.4 ps
   * - clock report, top
     - insertion 455.3 ps at SS; register skew 77.2 ps at SS, 60.2 ps at FF; tap
       spread 6.4 ps at SS, 5.7 ps at FF
   * - flat clock report
     - insertion 458.9 ps at SS; skew through both levels 85.3 ps at SS, 61.7 ps at FF
   * - clock report, partitions (SS)
     - ``tru_rbuf`` insertion 309.8 ps, skew 79.6 ps; ``tru_drain`` 315.9 ps and
       54.0 ps
   * - design metrics
     - hold buffers 4.89% / 8.54% / 7.41% of the cell area; SLVT 2.8% / 2.4% / 3.4% of
       the cells; starting utilization 52.1% / 55.6%; widest channel 12.000 um
   * - scan shift, four-state reset
     - every chain of every level flushed; every control output known after reset

Flat hold at FF has 1.5 ps of margin on the quad inputs, whose budget counts from the
mean register arrival: flat timing takes that mean over every register of the unit,
the top's own run over the top's.

Views
-----

``make handoff`` on the same build, from a clean checkout of cb76d1a, wrote the
hand-off views and listed 36 of them in ``build/handoff/MANIFEST.rst``
(``doc/integration.rst``, "Hand-off views"); the mean clock arrivals at the top's port
registers in its integration SDC equal those of the top's sign-off run.

One make signoff from an empty checkout of cd4835d
--------------------------------------------------

``make -j3 SIGNOFF_CORES=3 signoff`` was started in a fresh clone of cd4835d with an
empty build (2026-12-26, 20:02 UTC). The stage inputs of cd4835d are those of b1842e9.

The partitions: every stage database from synthesis to the final stage came out byte
for byte the same as release 1.2's (``synth.v`` and the placement, clock tree, routing,
ECO and final databases compared by checksum; the GDS files differ, and what differs in
them was not read). Both sign-off runs gave SIGNOFF PASS, 29 passed, with release 1.2's
figures, and so did both runs with the release bars (``--release``, own ``--out``).

The top: synthesis, floorplan, power grid and global placement came out byte for byte
the same. The placement stage mirrored 8,922 cells, as in release 1.2, but eight
``return_data`` registers in other orientations (the two DEF files compared), and the
clock tree stage then mirrored 9,099 cells against 9,096: ``optimize_mirroring`` does
not repeat at a fixed thread count. The clock tree stage's timing came out within
0.7 ps of total hold slack of release 1.2's. The routing stage ended with 0 markers,
setup +26.2 ps at SS and hold -8.0 ps at FF (release 1.2: +16.4 ps, -7.6 ps).

The top's ECO stage failed, and with it the run:

- Round 1 put 46 delay cells in front of hold endpoints (96 cells changed, 564 nets
  touched); its detailed route took 1,215 s and left one marker, M3 spacing between
  ``net5131`` and ``u_rbuf3``, 13 nm above the partition's top edge, where its M3
  obstruction ends. ``net5131`` is a net of the round's own repair, from a new
  ``BUFx2`` (``wire5132``) to an ``INVx1`` (``_09365_``) 2.8 um above that edge. Two
  reroutes of the marked net in the same session left two and then three markers at
  the same place (1,080 s and 1,169 s).
- The stage then routed the whole level again from the kept global routes in a new
  session: 0 markers after 1,200 s, and its repair rounds took fast hold from -0.2 ps
  to +4.3 ps and then +1.5 ps, below the top's 6 ps floor, so a third round started.
- In the third round's detailed route the kernel's out-of-memory killer ended the
  rerouting session (15.1 GB resident). Each session had started the next one itself
  and waited for it, so four sessions of 15 to 16 GB were resident: the first, the
  rerouting one, and the second and third rounds. The stage failed at 23:47 UTC, and
  the top's sign-off run and ``make checks`` were not run; the second and third rounds'
  sessions, left running without their parents, were stopped by hand.

54f1a27 runs the ECO stage's sessions one after another (``flow/eco_sessions.sh``):
a session that hands on writes the next session's settings and ends.
On the build of this run, with 54f1a27, ``make tru_rbuf.eco`` and ``make
tru_drain.eco`` ran the partitions' ECO stages again through the session driver: each
wrote an ``eco.odb`` byte for byte the same as before (each stage ends in one session).

The top's ECO stage was started again through the driver on the same routed database
(``flow/eco_sessions.sh`` with the stage's command, outside make, 23:52 UTC). When this
record was written (01:30 UTC) it had followed the failed run's path step for step:
the same 96 changed cells and the same marker after round 1, the same two reroutes of
its net, then the whole reroute in a second session, started after the first had ended
(0 markers, fast hold -0.2 ps, then 29 cells changed). One OpenROAD session was
resident at a time, 16.3 GB at most. Its end is not recorded here.

One make signoff from an empty checkout of f15bd6c
--------------------------------------------------

``make -j3 SIGNOFF_CORES=5 signoff`` was started in a fresh clone of f15bd6c with an
empty build (2026-12-27, 01:37 UTC). The stage inputs of f15bd6c are those of
release 1.2 except the ECO stage's session driver (54f1a27).

``tru_rbuf``: every stage database from synthesis to the final stage came out byte
for byte as release 1.2's; SIGNOFF PASS, 29 passed, in ``make signoff`` and with the
release bars (``--release``, own ``--out``), with release 1.2's figures.

``tru_drain`` failed sign-off, and with it the run's bar:

- Synthesis to placement came out byte for byte as release 1.2's. The clock tree
  stage mirrored 18,705 cells against 18,704: one register,
  ``u_return.g_return[3].captured[4]``, stands MY instead of R0 at the same place
  (every cell's master, place and orientation compared); nothing else differs.
- Routing: 0 markers; setup at SS -42.6 ps with scan_en free (release 1.2: -22.2 ps),
  hold at FF +3.0 ps.
- ECO: round 1's detailed route stopped with DRT-1231 on
  ``st_free_count[4]$_SDFF_PN0_/SE``; the whole reroute in a new session took
  2,565 s (0 markers), and three rounds followed (33, 4 and 0 cells changed, 0
  markers each). Setup with scan_en at 0 +19.5 ps, hold +7.3 ps at FF; four slew
  misses stayed after every round.
- Sign-off: ``SIGNOFF FAIL tru_drain: 28 passed; failed: electrical`` in ``make
  signoff`` and with ``--release``: four inputs on the drain's scan enable input net
  ``net1168`` (a BUFx12 behind the ``scan_en`` port driving 24 loads spread over
  about 70 um) reach 325.0, 323.8, 323.2 and 323.2 ps of slew at FF against the
  320 ps limit, in both modes. Setup +15.0 ps, hold +8.0 ps; every other check
  passed.

``tru_top``: synthesis to global placement came out byte for byte as release 1.2's;
the placement stage mirrored 8,927 cells (release 1.2: 8,922) and the clock tree stage
9,091 (9,096). Routing: 0 markers, setup +36.2 ps, hold -4.6 ps at FF. ECO: two rounds
(92 and 9 cells changed), 0 markers in each, with no marker at ``u_rbuf3``'s edge this
time; hold +0.3 ps and then +8.0 ps at FF, setup +28.1 ps. The top's sign-off run
(5 cores) gave ``SIGNOFF FAIL tru_top: 29 passed; failed: levels``: ``levels`` reads
the partitions' runs and found the drain's FAIL; every other check passed, ``record``
among them (wire length 313,000 um against 313,750 um). Setup +28.1 ps, hold +7.4 ps,
power 94.5 mW. ``make checks`` then passed every check: flat setup +15.0 ps at SS
(release 1.2: +4.9 ps), flat hold +5.8 ps at FF (+1.5 ps), the top's register skew
79.8 ps at SS, tap spread 5.9 ps, insertion 452.3 ps; scan shift and four-state reset
at every level. ``make signoff`` ended with ``tru_rbuf pass``, ``tru_drain fail``,
``tru_top fail`` at 06:52 UTC, 5 h 15 min after its start. The top's run with the
release bars was stopped before its end, since ``levels`` would fail there too.

Why the ECO left the slew: with scan_en held at 0, the net is a constant and
``repair_design`` left it; ``repair_design`` also buffers by its own wire estimate,
while the extraction showed the slew. The top had met the same fault on its scan
enable tree and splits such nets before repair (``flow/slew_split.tcl``). Commit
352a82f does this at every level and repairs slew once with scan_en free there too.

Why ``optimize_mirroring`` does not repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the source of OpenROAD's detailed placer (``OptimizeMirroring::run``, read in OpenROAD's
public repository; that the installed 26Q2 build carries the same code was
not established), the mirroring step keeps each net's box in a hash table keyed by the
net's address, copies the table into a list and sorts it by half-perimeter wire length
with an unstable sort; the cells are then tried in the list's order, and a cell is
mirrored when that does not lengthen its nets as they stand at its turn. Nets of equal
length therefore come in an order that follows their addresses, and so can the
decisions.

Trials on the build of this run, none of which changed the flow:

- Two OpenROAD sessions that read the same database give its nets other addresses
  (printed from Tcl); started under ``setarch --addr-no-randomize`` they give the same.
- Under ``setarch --addr-no-randomize``, the drain's synthesis to clock tree stages
  ran twice in two empty builds (8 threads) and came out byte for byte the same, and
  equal to this run's (the register above stands MY in all three).
- Under ``setarch --addr-no-randomize``, the top's placement stage ran twice on this
  run's global placement (8 threads): 8,924 and 8,926 cells mirrored, four
  ``return_data`` registers in other orientations at the same places, nothing else
  different. Fixed addresses at the start of a session are therefore not enough; the
  stage's repairs run on 8 threads before the mirroring, and where their allocations
  leave the nets was not traced.

The flow is unchanged. A next step would run the mirroring in a session of its own, on
a database just read with fixed addresses, and repeat the stage three times; that was
not tried.

The ECO stage of 352a82f on this build's routed partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of 352a82f was run through ``flow/eco_sessions.sh`` outside make on copies
of this build's routed ``tru_drain`` and ``tru_rbuf`` (the same thread counts), then the
final stage, then ``signoff run --only
placement,lvs,electrical,parasitics,corners,slack,clocks,routing,drc,ir,structure`` with
an own ``--out``. The other 18 checks (function, equivalence, power, grid, goals,
record and the rest) were not run on these databases.

- ``tru_drain``: round 1 again stopped with DRT-1231 and the level was routed whole in
  a new session; the repair there split ``net1168`` (24 loads, 311.2 ps at that
  point) into two groups behind BUFx4f cells; one round, 0 markers, 0 slew misses,
  setup +21.2 ps with scan_en at 0, hold +7.3 ps at FF. Sign-off: the 11 checks
  passed (``SIGNOFF PARTIAL``, 11 passed), setup +13.1 ps, hold +7.3 ps. With
  scan_en free the stage reads setup at -159.0 ps, on paths from ``scan_en`` through
  the new buffers; sign-off holds scan_en in both modes, so these paths are not timed
  there.
- ``tru_rbuf``: the split took one net of 61 loads (278.6 ps); one round, 0 markers,
  0 slew misses; the 11 checks passed, setup +16.3 ps, hold +6.9 ps. Its databases
  from the ECO stage on are no longer release 1.2's.

``make ci`` at 6543f2a, in a fresh clone with an empty build and an empty HOME: 11
passed. That commit also held a change of ``make signoff`` that ran the project's
checks beside the top's sign-off run; it was taken back in the next commit, since flat
timing reads the layouts and extractions that the sign-off runs write. The per-level
sign-off core count from that change stays.

The same ECO stage on release 1.2's routed drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed drain (the other mirroring variant, ``route.odb`` byte for byte
as in the build of cd4835d) went through the ECO stage of 99b6b79 the same way: the
repair split ``net3398`` (54 loads, 281.7 ps) into four groups; one round, 0 markers,
0 slew misses, setup +8.0 ps with scan_en at 0 (release 1.2: +9.2 ps), hold +4.3 ps at
FF. After the final stage, ``signoff run --only`` (the same 11 checks, own ``--out``)
failed ``slack``: setup at SS -1.2 ps on ``alloc_fmt[0]`` into
``metadata_word[16]$_DFF_P_/D``, 1 of 15,330 endpoints; release 1.2 read that path at
+0.3 ps. The checks that ended before the record was written (placement, structure,
parasitics, electrical, corners, lvs, routing) passed. So with the slew splits the
drain's build of that variant misses setup by 1.2 ps on its known thinnest path, where
its ECO stage's 20 ps setup margin is not reached; a build that gets the other variant
passed the 11 checks at +13.1 ps.

Why the ECO's hold repair cost that path its setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's path (SS, ``func``): ``alloc_fmt[0]`` enters at 450 ps, then three HB4xp67
delay cells and the input buffer, 376 ps from the port to the pin of ``metadata_word[16]`` (the
register of ``new_fmt[0]``). The clock tree stage's hold repair put two of them there
(``hold5658`` ahead of the input buffer, ``hold5659`` behind it); the third,
``hold9100``, came from the ECO's ``repair_timing -hold``, ahead of the input buffer,
so in front of both its branches. The endpoint that wanted it was ``format_error``,
behind an AND3 on the other branch; ``metadata_word[16]`` kept +69.7 ps of hold at FF
with it. The repair takes a cell back only when the design's worst setup slack falls
below its setup margin (OpenROAD's source, ``RepairHold``; the installed build's
source was not read); with scan_en free that worst slack is a scan enable path,
already at -21.9 ps at SS before the repair, so the check never acts, and the ECO
read the metadata path at 19.3 ps with the new cell unrouted.

Commit 6ef4674 takes back every delay cell that the ECO's hold repair inserted and
that reads less setup slack than the level's ECO setup margin (20 ps on the drain,
5 ps on the return buffer) with scan_en at 0; the ECO's mending step then puts the
delay beside the pin that needs it, or up its buffer chain only as far as 70 ps of
setup slack remain. On a copy of release 1.2's routed drain (4 threads, outside
make): ``hold9100`` was taken back, an HB1xp67 went in front of ``format_error``;
round 1 left fast hold at +3.5 ps, below the 4 ps floor, and a second round ended at
+8.0 ps, setup +20.7 ps with scan_en at 0, 0 markers, 0 slew misses. The final stage
and 11 sign-off checks (``--only``: placement, structure, lvs, electrical, parasitics,
corners, slack, routing, clocks, ir, drc) passed: setup +12.2 ps
(``alloc_valid`` into ``alloc_slot[0]``), hold +8.0 ps; the metadata path +117.7 ps
at SS, ``format_error`` +11.0 ps of hold at FF.

The take-back's threshold is the ECO's own setup margin, read before the new cells
are routed; here the cell was taken back with 0.7 ps to spare, and sign-off read its
path 20.5 ps worse than the ECO did. A cell that the ECO reads just above the margin
stays.

The other mirroring variant (the build of f15bd6c's routed drain, 3 threads, outside
make) shows that case. The first session took back ``hold9083`` (19.9 ps) and
``hold9233`` (16.6 ps), and the mending step put an HB1xp67 in
front of ``format_error``; its detailed route stopped with DRT-1231 and the whole level
was routed again in a new session (9,233 s in all at 3 threads). The repair on the new
routes found ``format_error`` short of hold again and put ``hold9252``, an HB4xp67,
at the ``alloc_fmt[0]`` input once more; the ECO read the paths through it at 20 ps or
more and took nothing back. One round, 0 markers, 0 slew misses, setup +7.5 ps with scan_en at
0, hold +7.1 ps at FF. Sign-off's slack check failed: setup -0.6 ps at SS on
``alloc_fmt[0]`` into ``metadata_word[16]`` (three HB4xp67 cells on it again), the
only miss of 15,330 endpoints; the other ten checks run (placement, structure,
parasitics, electrical, corners, lvs, routing, clocks, ir, drc) passed, hold +7.1 ps. So the take-back serves the variant that release 1.2 and the build of
b1423d9 got, and not yet the other: the ECO reads a new cell's path about 20 ps better
than sign-off while the cell is unrouted, and its threshold does not allow for that.
A fix at that cause (a threshold that counts the unrouted cell's cost, or the repair
kept off an input's stem ahead of its branches) has not been committed. One trial, in
a scratch copy of the flow and not in the repository: the reroute session alone, run
again at 8 threads from that build's ``eco_placed.odb`` with the take-back threshold
at the setup margin plus 25 ps (45 ps on the drain), logging every new delay cell
under 80 ps. The ECO read ``hold9252`` at 21.4 ps, where sign-off had read its path
at -0.6 ps (22.0 ps apart), and took it back; the only other new cell under 80 ps read
46.7 ps. That trial's routing, final stage and sign-off had not ended when these
records were written.

One make signoff from an empty checkout of b1423d9, continued at 6ef4674
-------------------------------------------------------------------------

``make -j3 SIGNOFF_CORES=4 SIGNOFF_CORES_tru_top=10 signoff`` was started in a fresh
clone of b1423d9 with an empty build (2026-12-27, 07:37 UTC). Its stage inputs are
those of f15bd6c with the slew splits of 352a82f in every level's ECO stage.

- ``tru_rbuf``: SIGNOFF PASS, 29 passed.
- ``tru_drain``: the clock tree stage's database came out byte for byte as release
  1.2's (the other mirroring variant from the build of f15bd6c). Its ECO stage then
  gave the figures of the trial on release 1.2's routed drain above, round for round
  (split of ``net3398`` into four groups, one round, setup +8.0 ps with scan_en at 0,
  hold +4.3 ps at FF), the trial that sign-off failed at -1.2 ps. The run was stopped
  at 09:13 UTC, with the drain's sign-off run and the top's routing under way, and
  neither was read.

Commit 6ef4674 (above) changed only ``flow/eco.tcl``. ``make signoff`` with the same
arguments then ran on in the same checkout, pulled to 6ef4674, from 09:13 UTC: the
stage checksums left synthesis to routing of every level as they were and ran the
ECO stages and what follows them.

- ``tru_rbuf``: the ECO took no cell back (its mending step put 6, then 4, then 0
  delay cells; one round, 0 markers); SIGNOFF PASS, 29 passed, setup +16.3 ps, hold +6.9 ps.
- ``tru_drain``: the ECO took back ``hold9100`` (19.3 ps) and followed the trial
  above round for round at 8 threads: two rounds, 0 markers, 0 slew misses, setup
  +20.7 ps with scan_en at 0, hold +8.0 ps at FF. SIGNOFF PASS, 29 passed, setup
  +12.2 ps, hold +8.0 ps, power 22.15 mW.
- ``tru_top``: the stages from placement on ran again on the new partition views. The
  placement stage mirrored 8,922 cells (as release 1.2; its database differs from
  release 1.2's). Routing: 0 markers, setup +16.5 ps, hold -6.5 ps at FF. ECO: two
  rounds (144 and 29 cells changed), 0 markers in each, hold +4.3 ps and then
  +6.9 ps at FF, setup +20.7 ps with scan_en at 0. SIGNOFF PASS, 30 passed
  (``levels`` and ``record`` among them): setup +20.7 ps, hold +6.8 ps, power
  94.5 mW, wire length 313,370 um.

``make checks`` (run by ``make signoff``) then passed every check: flat setup +5.8 ps
at SS and flat hold +6.9 ps at FF in ``func`` (``shift``: hold +11.0 ps at SS, +6.9 ps
at FF), the top's register skew 70.0 ps at SS, flat skew 85.2 ps, tap spread 6.6 ps
at SS and 5.8 ps at FF, insertion 458.5 ps flat, the drain's hold cells 8.55% and the
top's 7.44% of cell area, SLVT at most 3.4%, channels 12 um; scan shift and four-state
reset at every level. ``make signoff`` ended at 12:16 UTC with ``tru_rbuf pass``,
``tru_drain pass``, ``tru_top pass``, 4 h 39 min after the first start and 3 h 3 min
after the second. The release bars (``--release``) were not run on this build, and
``make handoff`` was not run.

This build is not the bar that the closure sets: it started from an empty checkout
of b1423d9, was stopped, and ran on at 6ef4674. Its synthesis to routing stages ran
at b1423d9, whose inputs to those stages are the same files as 6ef4674's (the
stages' checksums confirmed it). The next build from an empty checkout of HEAD (whose
flow files are those of 6ef4674) is the run that can meet that bar.

# Cobaltite-TRU

Cobaltite-TRU is the texture return reorder and packing unit of a GPU shader core. It takes
filtered texel quads from the texture filter pipeline out of order, holds them by request slot
until every quad of a texture instruction has arrived, converts them to FP32, FP16 or BF16 and
writes 1,024-bit registers into the register file in per-warp order, using only the banks that
ALU writeback leaves free. It accepts one quad and writes one register per cycle at 1.1 GHz in
ASAP7. The top level `tru_top` holds four return-buffer partitions `tru_rbuf` (eight
`fakeregfile_128x64` each) and one drain partition `tru_drain` (one `fakeregfile_64x64`) in an
L-shaped outline notched around the neighbouring texture L1 data array.

![Routed top level](runs/pictures/tru_top_final.png)

**Release 1.2** is the build that started from an empty checkout of 3492d87 and ended
at commit b1842e9, every stage whose inputs changed on the way run again; all 35 stage
hash files match b1842e9 (`runs/release_1.2.rst`). The sign-off command gives SIGNOFF
PASS at every level with the release bars (`--release`): `tru_rbuf` 29 passed,
`tru_drain` 29 passed, `tru_top` 30 passed. In the first `make signoff` both partitions
passed and the top failed only `record` (wire length 2.1% below release 1.1's record);
run again with `--record`, the top gave SIGNOFF PASS, and `runs/signoff.csv` carries
its new figures. `make signoff` run once more on the finished build at cb76d1a (every
stage up to date) gave SIGNOFF PASS at every level with the record compared
(29 / 29 / 30 passed). Every project check passes, flat timing in both modes at SS and
FF included: **the design is signed off at commit b1842e9**. `signoff/pending` is
empty.

**HEAD is not signed off.** Since release 1.2 the drain's RTL, every level's
constraints, the drain's floorplan, clock tree and routing settings, the ECO stage and
flat timing have changed, as listed under "Status"; release 1.2's RTL has two pick
defects that HEAD mends (one warp alone got a register only every second cycle, and an
oldest complete slot held in a warp's list could wait past the 16-cycle round-robin
bound). HEAD has not been built whole by one `make signoff`. The build of
`runs/pick_refill.rst` started empty and was continued across the commits from
13d67eb to e1f4558, each stage run again when its inputs changed.

On that build at cadcec4 the return buffer and the drain gave SIGNOFF PASS (the drain
with `--record`, since its new RTL and outline differ from release 1.2's record), the
top passed every sign-off check but `levels`, and `make checks` failed the drain's
register clock skew (113.6 ps at SS against the specification's 100 ps: the metadata
macro's read clock pin came 57 ps after the register mean, where the clock tree stage
aims at 20 ps). 2924f6e chooses each clock gate's and macro branch's feed by timing
trials and pads an early feed (the drain's read branch then 2.0 ps from its target at
the clock tree stage, against 24 ps), and e1f4558 keeps the HB delay cells out of the
ECO's slew and setup repair at every level (on 2924f6e the drain's ECO failed on two M4
shorts of a net between two `HB1xp67` repeaters across the macro). State of the build
at e1f4558 (`runs/pick_refill.rst`, "The drain's register skew"):
`tru_rbuf` gives SIGNOFF PASS (29 passed; setup +19.2 ps, hold +7.5 ps, IR drop
0.42%, port register skew 10.4 ps, clock slew 38.8 ps at TT). The drain's clock tree
and routing stages are rebuilt on 2924f6e (routing 0 markers, setup -14.8 ps before
its ECO); its ECO stage on e1f4558 stopped in its first round's incremental route
on DRT-1231 and went to a whole reroute, which after 43 of its 64 passes still held
9 markers (5 to 9 since its 13th pass) when this was written. The drain's sign-off, the top (floorplan to
sign-off), `make checks`, `make flat_clock` and `make handoff` have not been run on
this build. **HEAD is not signed off.**

## Targets and results

Every figure comes from release 1.2 (`runs/release_1.2.rst`, commit b1842e9): the
sign-off runs of `make signoff` (the top's from its `--record` run, whose figures are the
same), and `make checks` on the same build. `runs/runs.rst` names each run
that decided something, and `runs/closure_top.rst` records the top and the drain.
Setup is read at SS 0.63 V 100 C and hold at FF, with 5% OCV, from extracted
parasitics. Every figure that involves the SRAM macros rests on their typical-only,
abstract views and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 909 ps | `tru_rbuf` +17.3 ps; `tru_drain` +0.3 ps; top +24.3 ps; flat +4.9 ps (the `alloc_fmt[0]` input into `u_drain`'s `metadata_word[16]`) | sign-off runs, flat timing |
| hold, every corner | 0 ps, 8 ps uncertainty | `tru_rbuf` +6.4 ps; `tru_drain` +4.5 ps; top +3.9 ps; flat +1.5 ps (the `qr_data[107]` input into the top's `quad_data[107]`); behind the return buffers' outputs at least +10.9 ps | sign-off runs, flat timing |
| AXI4-Lite clock | 550 MHz, edge-aligned | timed in the top's sign-off; `aclk` registers within 7.1 ps at SS and 7.2 ps at FF | top sign-off, clock report |
| modes | func and shift | both timed at SS, TT and FF at every level | sign-off runs |
| port budgets | qr 365, alloc 410/455, rf_busy 410, rf_wr 455, AXI 820 ps | written in the SDC; the sdc check passes at every level; per-partition tables with flat slack in the specification, "Partition port budgets" | sign-off runs, flat timing |
| starting utilization | 52% / 55% | 52.1% / 55.6% | design metrics script |
| channels between partitions | at most 12 um | 12.000 um widest of six | design metrics script |
| SLVT share | at most 32% | 2.8% / 2.4% / 3.4% | design metrics script |
| static IR drop | 0.5% partition, 2.5% top | `tru_rbuf` 0.47%; `tru_drain` 0.45%; top 1.62% (VDD) and 1.74% (VSS) with the partitions at their planned load | sign-off runs |
| insertion delay | at most 595 ps | top 455.3 ps, late-derated at SS; `tru_rbuf` 309.8 ps; `tru_drain` 315.9 ps; through both levels 458.9 ps | clock report script |
| skew | at most 100 ps | `tru_rbuf` 79.6 ps; `tru_drain` 54.0 ps; the top's registers 77.2 ps at SS, 60.2 ps at FF; through both levels 85.3 ps at SS, 61.7 ps at FF | clock report script |
| tap spread | at most 20 ps, late against early | 6.4 ps at SS, 5.7 ps at FF | clock report script |
| clock slew at TT | 60 ps | `tru_rbuf` 42.9 ps, `tru_drain` 48.8 ps, top 24.1 ps | sign-off runs |
| hold buffers | under 10% of cell area | 4.89% / 8.54% / 7.41% | design metrics script |
| outline | 6,830 / 9,520 / 59,800 um2 | 6,763 / 9,400 / 59,706 um2 | sign-off goals |
| throughput | 0.98 quads and 0.98 registers per cycle | 1.00 and 1.00 in the workload of several warps; one warp alone 0.50 registers per cycle on release 1.2's RTL and 1.00 on HEAD's | bench runs test=workload, test=pick_rate |
| power at TT, full rate | | 94.5 mW (82.7 mW in the partitions at their planned macro power) | top sign-off |
| synthesized cells | plan 20,000 / 22,000 / 10,000 | 8,006 / 29,702 / 9,917 (HEAD's drain 31,042) | synthesis statistics |

The unit comes to about 71,600 synthesized cells, the four return buffers counted,
against the 112,000 placed cells of the plan; the specification's section "Sizes" says
why. `SLOTS` stays at its maximum of 64, and nothing was added to reach a size.

## Status

Closed:
- Specification, interface, integration notes and the design review table (`doc/`),
  with rows A1 to A4 from the review of the accept-station change.
- The quad-accept notice is registered in a station beside the drain and the commit
  station is gone, so the quad write path keeps its a+5 write and the read after write
  has three cycles of margin. The drain's constant `ev_error[0]` is gone, and the range
  check is built in the top only below 64 slots. Reference model, Murphi models
  (`make model`) and the testbench follow. Ten bench runs pass with 100% line and
  branch coverage at every level, and `tru_rbuf` has a bench of its own at its pins.
- Release 1.2 at b1842e9, from an empty checkout of 3492d87 continued to b1842e9:
  SIGNOFF PASS at every level with the release bars, and every project check passes,
  flat timing included (`runs/release_1.2.rst`). The partitions route their clock
  trunks ahead of their other nets (the drain's port register skew 26.1 ps, against
  54.2 ps when its trunks detoured in one build); the top's clock gates stand beside
  their trees' roots and no leaf spans more than 80 um (the top's register skew 77.2 ps,
  clock slew at TT 24.1 ps, against 62.6 ps on a build without the split); the ECO
  stage reads hold at SS too.
- Release 1.1 at 302ec38: SIGNOFF PASS at every level, in `make signoff` and with the
  release bars, and every project check passes, flat timing included
  (`runs/release_1.1.rst`). Flat setup (-9.7 ps in release 1.0) is fixed at its cause:
  the drain stands one row higher, so the top's buffers for the allocation ports stand
  in that row right under the drain's pins instead of beside the drain, 30 um or more
  away (`alloc_lanes` +32.3 ps flat). Flat hold (-5.0 ps) is fixed by the top's ECO
  stage, which repeats its round until its hold reaches 6 ps (+19.4 ps behind the
  return buffers' outputs, flat); each partition repeats its round until 4 ps (the return
  buffer +6.6 ps, against +1.8 ps). The buffers of the top's gate tap tree stand at the
  centre of the pins that they drive, since one of them, placed 30 um off by the tree
  builder, put the gated registers 40 to 90 ps late and hold buffers at 10.1%
  (`runs/closure_top.rst`, "Flat setup on the allocation ports").
- Release 1.0 at fc047bb, from a clean checkout: SIGNOFF PASS at every level; the top's
  register skew and hold-buffer share passed there for the first time: its clock tree
  stage no longer repairs hold against the placement estimates of its leaf trees
  (`runs/closure_top.rst`, "Hold repair at the clock tree stage").
- The H-tree: taps within 5.9 ps late against early at SS and 5.1 ps at FF on release
  1.1, against 42.0 ps and 34.4 ps on the first tree. Its branches are routed ahead of every other
  net, and each branch's wire and unshared delay are in the specification's section
  "Clock tree". Each partition's `rst_n` has a branch of its own.
- The post-route ECO stage (`flow/eco.tcl`) finishes every level, and repeats its
  round, up to three, while hold, setup or slew misses.
- The drain's setup on `alloc_fmt[0]` into `metadata_word[16]` (+0.3 ps in release
  1.2, -1.2 ps with the slew splits of 352a82f) is fixed at its cause: the ECO's hold
  repair had put a delay cell ahead of both branches of that input for the hold of
  `format_error`, and its own setup check reads only the design's worst slack, which
  a scan enable path holds. The ECO stage now takes such cells back and mends the hold
  beside the pin that needs it (6ef4674): that path +117.7 ps, the drain's setup
  +12.2 ps in sign-off on release 1.2's routed drain.
- Flat timing in `func` and `shift` at SS and FF (`make flat_sta`), with slack through
  every partition bus, and one budget table per partition in the specification
  (`scripts/budget_tables.py`); excerpts in `runs/flat/`.
- `make handoff` builds the hand-off views (`doc/integration.rst`, "Hand-off views").
- Mutant survivors: of the nine that the sign-off runs reported, one is caught by the
  top's bench and five by the return buffer's own bench, and three change nothing at the
  ports under any input that the specification allows (`runs/mutant_survivors.rst`).
- CI (`bash .ci/run`) passed in a fresh clone with an empty build and an empty HOME at
  commits fc047bb, 3ae4ff3 and a995378 (9 passed each), b2b1c05 (10 passed, the
  stage template's test included), 5932c93 (11 passed, the ECO session driver's
  test included), 67f296d (12 passed, the parasitics cases of flat timing
  included), b019d89, 86246e4 and d33fdac (12 passed each).

Closed on HEAD, not yet signed off:
- The drain's pick issues the refill read of the warp that it pops, in the same cycle,
  and each head buffer takes a bypass from the allocation register beside another
  warp's fill (55a3a10; the specification, "Order lists and head buffers"). One warp
  alone gets a register in every cycle, and a warp that is eligible at the ports is
  eligible inside, so the round-robin bound holds. The bench's `pick_rate` and
  `pick_bound` runs and its pick monitor, on in every run, fail on release 1.2's RTL
  and pass on HEAD's; every row of the protocol models' directed cases is a bench case,
  in every warp; the head-buffer and pipeline models check that a warp with a queued
  slot holds two entries and that its oldest slot is in front; rows H1 to H8 of the
  design review come from a review of the change.
- The SRAM macros' setup and hold checks are derated by 10% at every level, not only
  their delays (7577818).
- Flat timing and the clock report read each level's SPEF with the netlist of the same
  database, chosen by checksum, and fail on a SPEF of another design, a `read_spef`
  warning or a loaded net without parasitics (e5f5f26; `make flat_sta_cases`, in CI).
- The ECO stage takes back a hold cell of its own repair whose path reads less than
  the level's setup margin plus 25 ps (13d67eb).
- The interface and integration notes: the AXI outputs are registered (no path through
  the block), and the rules that the interface left open are written (77593ec,
  55a3a10).

Open: on release 1.2 no check fails, and `signoff/pending` is empty. HEAD also
differs from b1842e9 in the ECO stage's session driver (54f1a27), its slew splits and
scan-enable slew repair (352a82f), its take-back of hold cells (6ef4674) and the
drain's layout (f8e6dc1, fa1a591: east and west margins of 0.432 um with no cell
within 1.512 um of the east edge, straps and macro measured from the east edge, less
of M2 and M4 reserved in global routing, the macro's read clock 20 ps after the
register mean), the ECO stage's handling of the clock trunks' copies (ce39004,
4e82a56), its whole reroute of a change over 2,000 touched nets (09fb051), and the
drain's ECO hold margin of 4 ps with threshold-voltage swaps keeping their wires
(7374cd3), and the drain's return-data inputs (784a400, cadcec4: delay cells as their
port buffers, 20 ps of clock-to-output credit in the minimum input delay of `rs_*` and
`qa_*`, the return, assembly and emit gates fed ahead of the register mean); it is not
signed off as a whole.
Weaknesses that stay:
- The drain's return-data registers are clocked further from the mean than the
  specification's clocking rule allows ("Port timing": +-30 ps): its sign-off run
  reads a port register skew of 36.9 ps on the build at cadcec4, within the sign-off
  limit of 45.5 ps. The return captures are fed 30 ps ahead of the mean at the slow
  corner on purpose (`flow/cts.tcl`).
- The drain's register clock skew missed the specification's 100 ps at SS on the
  build at cadcec4 (113.6 ps in the clock report): the lane registers are clocked
  40 ps ahead of the mean, and the metadata macro's read pins, meant to be 20 ps after
  it, came 57 ps after it, since the branch search kept its late feed. 2924f6e
  replaces the two feed searches by one that keeps its best trial and pads an early
  feed; the clock report has not yet run on a drain built with it. Routing still adds
  more delay to the branch than to the registers (14 ps on the build at cadcec4).
- The drain's ECO stage routes its change incrementally, and each of its three
  rounds stopped on a pin without access point (DRT-1231) on a net that the change
  had not touched and went to a whole reroute of about 40 minutes each; the first
  whole reroute moved setup from -43.4 to -86.5 ps (a hold-repair `HB1xp67` that
  the ECO's slew repair had used as a wire repeater, 29 fF behind it), which the
  next round mended. On 2924f6e both rounds stopped so again (one of them on the
  same `SE` pin as on cadcec4), and the second whole reroute left two M4 shorts
  against the metadata macro on a net between two `HB1xp67` repeaters, which failed
  the stage; e1f4558 keeps the HB cells out of the ECO's slew and setup repair.
  Destroying only the reported net's wires and routing again is not tried yet.
- The drain's routing margin is thin on HEAD. Its global route asks for 15% more
  wire than on the old RTL; at the return buffer's M2 and M4 settings it overflowed 31,
  1 or 0 gcells as the south pins moved by about 1 um, and the one without overflow
  stopped in the route after hold repair (GRT-0232). At 35% and 10% it converged in 13
  rip-up rounds in the one placement tried (`runs/pick_refill.rst`).
- The drain's longest functional path on HEAD runs from the `rf_busy` register through
  the pick to the metadata macro's read address in the same cycle. The macro's read
  pins are clocked 20 ps after the register mean for it.
- The flat synthesis of equivalent formulations of the drain's RTL differed by up to
  110 um2, so the drain's size, which sets its outline, moves with small RTL edits.
  At HEAD the outline is 9,468 um2 against the 9,520 um2 goal, with east and west
  margins of 0.432 um; the top's floorplan draws an outline of 372.708 x 160.380 um
  (59,775 um2, against 59,800), seen in a scratch trial only.
- The parasitics rule of flat timing and the clock report has run only on the
  hand-made cases, not on a whole build.
- No single run of `make signoff` from an empty checkout has yet passed. Release 1.2
  is one build from an empty checkout, but it was continued across six commits
  (`runs/release_1.2.rst`, "How the build was made"), an unfinished ECO database was
  moved aside by hand once, and the dates of the top's `route.odb` and `route.hash`
  were set back by hand once (a template fault since fixed); all 35 stage hash files
  match b1842e9. The one uninterrupted run from cd4835d stopped in the top's ECO
  stage on memory; the one from f15bd6c failed the drain's `electrical` check. The
  run from b1423d9 was stopped at the drain's ECO stage, whose figures matched a
  trial that sign-off had failed, and continued at 6ef4674 from its routed
  partitions (`runs/release_1.2.rst`, "One make signoff from an empty checkout of
  b1423d9, continued at 6ef4674"): SIGNOFF PASS at every level in `make signoff`
  (return buffer 29 passed, drain 29, top 30) and every project check passed (flat
  setup +5.8 ps, flat hold +6.9 ps), 4 h 39 min after the first start. The release
  bars and `make handoff` were not run on it. The next such run, from an empty
  checkout of HEAD (flow files as 6ef4674), needs about five hours and must start at
  the beginning of a session.
- The ECO stage takes back a hold cell of its own repair only when the ECO reads its
  path below the level's setup margin, before the cell is routed. On release 1.2's
  routed drain `hold9100` was taken back at 19.3 ps, 0.7 ps under the drain's 20 ps,
  where sign-off had read that path 20.5 ps worse than the ECO with the cell in
  place; a cell that the ECO reads just above the margin stays. On the drain's other
  mirroring variant (the build of f15bd6c's routed drain, outside make) that
  happened: after its whole reroute the repair put `hold9252` at `alloc_fmt[0]`
  again, the ECO read it at 20 ps or more, and sign-off failed setup there by
  0.6 ps (`runs/release_1.2.rst`, "Why the ECO's hold repair cost that path its
  setup"). So HEAD's next build from an empty checkout passes the drain only if it
  gets the variant of release 1.2 and of the build of b1423d9; a fix at the cause
  (a threshold that counts the unrouted cell's cost, or the hold repair kept off an
  input's stem ahead of its branches) is the next step, before that build. In a
  scratch trial of the reroute session with the threshold at the margin plus 25 ps,
  the ECO read `hold9252` at 21.4 ps (sign-off -0.6 ps) and took it back; that
  trial's sign-off was not run.
- The slew splits at every level (352a82f) add two to four BUFx4f cells on scan
  enable nets, and with scan_en free the drain's ECO then reads setup at -159.0 ps
  on paths from `scan_en`, which sign-off holds in both modes. They passed every
  sign-off check of every level in the continued build of 6ef4674 above (one
  mirroring variant of the drain); on the other variant 11 of the 29 checks were
  run. The top's sign-off run took 10 cores there (`SIGNOFF_CORES_tru_top=10`).
- The top's ECO at cd4835d spent 64 minutes on one marker before its fallback: M3
  spacing 13 nm above `u_rbuf3`'s top edge, where the partition's M3 obstruction ends,
  on a net of the round's own repair. Two reroutes of that net in the same session
  left it; the whole reroute in a new session cleared it. Why the router leaves a wire
  that close to an obstruction was not established.
- The drain's setup at SS is +0.3 ps in its sign-off run (its ECO stage read +9.2 ps
  with scan_en at 0), and flat timing reads the same endpoint at +4.9 ps; flat hold at
  FF is +1.5 ps on the quad inputs, whose budget counts from the mean register
  arrival, which flat timing takes over every register of the unit. The return
  buffer's static IR drop is 0.47% against its 0.5% share.
- The top's placement stage and the drain's clock tree stage mirror a few cells
  differently between builds (`optimize_mirroring`), and the tree builder clusters the
  top's leaves after that: one build got a leaf of 141 um and a clock
  gate 52 um from its root. The leaf split and the gate move take back those two
  cases; other ways in which a different placement moves the top's trees are not
  guarded.
- The drain's second ECO round stopped with DRT-1231 on the scan enable of
  `u_return.g_return[3].captured[34]` in both runs of the stage on the database of the
  build of 7e2d0e5 (the stage repeats at 8 threads); in release 1.2 the drain's ECO
  stage ended after one round. Neither that register nor any cell
  beside it changed in the round, and no changed cell or neighbour sits on its scan
  enable net; each round does route every clock net with a non-default rule again,
  its clock net among them, among the wires still in place. Why the router then
  finds no access point on that pin was not established. The fallback costs about
  50 minutes. On the top it ran first in the run of cd4835d, keeping the clock trunks'
  wires: 0 markers after 20 minutes, where two reroutes of the marked net had left
  the marker.
- The drain's two builds from clean checkouts of 7e2d0e5 and 3492d87 have clock tree
  databases that differ by one mirrored cell (`optimize_mirroring`), and the first one's
  trunks detoured; that the trunks routed ahead no longer follow such small changes is
  an expectation, not yet a measurement over several builds.
- The top's hold at FF, estimated from global routes after the second legalization,
  moved with the cells that the legalizer flipped: -5.0 ps with release 1.1's flow
  (pins read where they had been), -35.8 ps with pin access read again, -11.1 ps with
  the mirroring kept (7e2d0e5), all on one placement. New sessions' global routes of
  that legalized database read -14.3 to -20.9 ps; why a new session reads differently
  from the stage's own session was not established.
- The partitions' routing stages still legalize once more before their last global
  route, which undoes their placement's mirroring; no repair follows there, so no
  guide is restored, but their guides take the access points of the stage's start.
- The new check in the top's routing stage that a cell mirrored back keeps its place
  (FLW 226) has not been seen to fail.
- The global router drops the wires of the routed H-tree branches during the routing
  stage's repair, with their pins and cells unchanged. The stage puts a copy back, and
  the cause is not known.
- The ECO stage's sessions run one after another since 54f1a27; the top's largest
  reached 16.6 GB in the run of cd4835d, and the drain's 14.2 GB before. Under
  `make -j3` the partitions' ECO stages still run side by side, and the top's runs
  beside their sign-off runs.
- Why `optimize_mirroring` does not repeat: it takes nets of equal wire length in an
  order that follows their addresses (OpenROAD's source, read). Started with
  address-space randomization off, two sessions give a database's nets the same
  addresses and the drain's stages up to the clock tree repeated twice, but the
  top's placement stage still mirrored four registers differently in two runs, so
  the flow was left as it is (`runs/release_1.2.rst`, "Why optimize_mirroring does
  not repeat"). In the run of f15bd6c the top mirrored 8,927 cells at placement
  (8,922 in release 1.2) and one drain register stood otherwise.
- The drain's clock tree stage wrote two different databases in two runs at 4 threads
  from the same placement, and did so at 8 threads in the build of 7e2d0e5 as well: its
  log differs from release 1.1's only in `optimize_mirroring` (18,705 cells mirrored
  against 18,704) and what follows from it. The top's placement stage differs between
  runs the same way (8,966, 8,967 and 8,964 cells). So `optimize_mirroring` does not
  repeat at a fixed thread count; the flow does not yet run it in a way that repeats.
  In the run of cd4835d the top's placement stage mirrored as many cells as release
  1.2's (8,922) but eight registers the other way, while both partitions repeated byte
  for byte. OpenROAD pull request 10573 ("dpl: make optimize_mirroring deterministic",
  merged in June 2026) names such a fault; whether the installed OpenROAD (version
  26Q2) carries that change was not established.
  The drain's routing stage at 8 threads wrote a database with other bytes from the
  same inputs, but the DEF written from each is the same file, the parasitics differ
  only in their date line and the two logs only in run times (`runs/release_1.1.rst`,
  "A build from an empty checkout"); what differs inside the database was not read.
- The top's static IR drop rose from 1.28% / 1.58% (VDD / VSS, release 1.0) to
  1.55% / 1.74% in release 1.1 and 1.62% / 1.74% in release 1.2, worst inside
  `u_drain` (limit 2.5%). The drop analysis
  reports each partition at one point, its centre, and the worst point is the drain's:
  it moved 0.77 um north with the drain, from 0.04 um to 0.80 um off a VDD strap, with
  the grid around it the same in both layouts and the return buffers' points unchanged
  (`runs/release_1.1.rst`). So the figure follows where that point falls against the
  strap pitch; how the analysis spreads a partition's current over its pins was not read.
- The tree builder places the buffers of the top's leaf trees by its own geometric
  split; only the gate tap's tree is re-centred, each clock gate stands beside its
  tree's root and leaves over 80 um are cut. The inner levels of the free-register tree
  and of the gated trees are not re-centred (in the clock tree stages of release 1.1 and
  of the build of 998e6b4 one branch of the `u_return3_first` tree ran 127 um, and its
  registers spread over 150 ps before pads), and a build can move
  their arrivals with global routes by 15 to 25 ps, which the routing stage's balance
  takes back with pads.
- In release 1.1, flat hold's worst path ran from the drain's `rq_slot[4]` register out of `u_drain`
  into the top's `request_slot[4]` at +3.0 ps; the top's own run reads the same path at
  +10.2 ps. The drain's fast timing view gives that output 233.7 ps from `clk` at 1 fF
  (222.0 ps after the top's 5% early derate), where flat timing traces about 215 ps. The
  view is written by `write_timing_model`, whose arc here is the partition's
  maximum-delay path at the fast corner within 0.3 ps (234.2 against 234.5 ps at the
  view's lowest load of 1.44 fF, where the minimum-delay path is 225.0 ps): the maximum analysis takes each pin's upper
  capacitance from the Liberty ranges, and the model ignores the timing derates. So the
  fast views read clock-to-output about 4% long and hide that much hold at the top; the
  top's 6 ps floor leaves +3.0 ps flat. The views are not yet written from the minimum
  analysis; a trial view written from Liberty copies whose pin capacitances take the
  low end of their ranges read that arc within 1.3 ps of the minimum-delay path
  (`runs/release_1.1.rst`, "Flat hold against the partitions' fast views").
- `alloc_valid` still takes 68.6 ps in the top at placement (its drain pin takes
  15.5 fF behind a BUFx2) against the 40 ps that the drain's constraints allow; flat
  setup there is +18.1 ps.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the function checks with `signoff`, the test of the stage template (a stage killed before it ended runs again), the test of the ECO stage's session driver, synthesis of every level, placement of `tru_rbuf` with its floorplan check, and the early sign-off of every level |
| `make synth`, `make place`, `make LEVEL.STAGE` | the flow, stage by stage (`synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `route`, `finish`); a stage reruns when the content of its inputs changes; the partitions' final stage starts from their ECO stage (`FINISH_SOURCE=route` or `FINISH_SOURCE_tru_drain=route` starts it from routing) |
| `make tru_top.bumps` | writes the top's modelled bumps into `signoff/tru_top.toml` from its power grid |
| `make LEVEL.picture_final` | the routed layout picture |
| `make abstract` | the partitions' LEF and Liberty views for the top |
| `make tru_top.power_load` | writes each partition's load for the top's IR analysis from the partitions' sign-off runs |
| `make handoff` | the hand-off views into `build/handoff/` after `make signoff` |
| `make checks CHECK_STAGE=final` | the project's own checks: scan shift, four-state reset, clock report, flat timing, design metrics |
| `make tru_top.port_paths` | what the top puts in front of each partition bus: far end, repeaters, wire |
| `make budget_tables` | writes the per-partition budget tables into the specification from `make checks` and `make tru_top.port_paths` |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level; partitions first, then `tru_top` |
| `make -j3 signoff` | every level from a clean build to its sign-off run (each partition's run starts beside the top's flow), then `make checks`; verdicts in `build/verdicts/`, and the target fails if any run or check fails. `SIGNOFF_CORES_tru_top=8` gives the top's run, which nothing else runs beside, more cores |

The build goes to `build/`, which you can make a link to a large disk. Each level's flow stages
run at a fixed thread count, since a stage repeats byte for byte only at a fixed count:
`THREADS_tru_rbuf=4`, `THREADS_tru_drain=8` and `THREADS_tru_top=8` (the drain's clock tree stage wrote two different databases in two runs at 4 threads). `THREADS` (default 4) sets the count of the checks and other scripts, and
`SIGNOFF_CORES` (default 4) that of each sign-off run.

Tools the project needs: the installed sign-off command `signoff`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and Rumur (Debian package `rumur`, for `make model`).

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/tru_defs.vh` sets `TRU_SLOTS` |
| `sim/` | behavioural models of the two SRAM macros |
| `model/` | the reference model used by the testbench, and the Murphi models |
| `tb/` | the self-checking top-level testbench, and a bench of the return-buffer partition at its own pins |
| `constraints/` | SDC of each level, with the mode taken from `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's floorplan |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/` | test inputs and fault patches |

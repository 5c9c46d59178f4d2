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

Each level has SIGNOFF PASS, on builds of different commits: `tru_rbuf` built at 310c5a7
(rebuilt byte for byte from a clean checkout at 0ef5ef6, where its sign-off passed
again), `tru_drain` finished from its ECO stage at 2606ba0, and the top routed at 2606ba0
and finished after one more round of its ECO stage with the net split of 21527e4. The
design is **not released**: one `make signoff` from a clean checkout has not yet run to
its end, and three project checks stay open on these builds (the top's register skew,
flat timing, and the hold-buffer share of a rebuilt top). Every open item stands in
`signoff/pending`.

## Targets and results

Figures come from the three signed-off builds above unless a row says otherwise. "Rebuilt
top" is the top rebuilt from synthesis with the flow of 0ef5ef6 on the same partitions
(8 threads, scratch build; `runs/closure_top.rst`, "The top rebuilt on the new drain"),
whose whole sign-off run also ended SIGNOFF PASS (setup +6.4 ps, hold +6.7 ps).
`runs/runs.rst` names each run, `runs/signoff.csv` holds the recorded sign-off figures, and `runs/closure_top.rst` records the top and the
drain. Setup is read at SS 0.63 V 100 C and hold at FF, with 5% OCV, from extracted
parasitics. Every figure that involves the SRAM macros rests on their typical-only,
abstract views and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 909 ps | `tru_rbuf` +5.5 ps; `tru_drain` +7.1 ps; top +25.6 ps; flat **-6.4 ps** (1 endpoint in the drain, `new_quads[5]`); rebuilt top, flat **-2.9 ps** (`alloc_slot[1]` output) | sign-off runs, flat timing |
| hold, every corner | 0 ps, 8 ps uncertainty | `tru_rbuf` +1.8 ps; `tru_drain` +5.6 ps; top +4.1 ps; flat **-2.4 ps** (the top's quad input registers); rebuilt top, flat +0.2 ps; across partition boundaries +19.1 ps | sign-off runs, flat timing |
| AXI4-Lite clock | 550 MHz, edge-aligned | timed in the top's sign-off; `aclk` registers within 7.8 ps, clocked at 419 ps mean against 395 ps for `clk` at SS | top sign-off, clock report |
| modes | func and shift | both timed at SS, TT and FF at every level | sign-off runs |
| port budgets | qr 365, alloc 410/455, rf_busy 410, rf_wr 455, AXI 820 ps | written in the SDC; the sdc check passes at every level; per-partition tables with flat slack in the specification, "Partition port budgets" | sign-off runs, flat timing |
| starting utilization | 52% / 55% | 52.1% / 55.0% | design metrics script |
| channels between partitions | at most 12 um | 12.000 um widest of six on the routed top | design metrics script |
| SLVT share | at most 32% | 2.8% / 2.3% / 3.4% | design metrics script |
| static IR drop | 0.5% partition, 2.5% top | `tru_rbuf` 0.45%; `tru_drain` 0.45%; top 1.28% (VDD) and 1.58% (VSS) with the partitions at their planned load | sign-off runs |
| insertion delay | at most 595 ps | 457.6 ps to the top's registers, late-derated at SS; the drain 322.4 ps | clock report script |
| skew | at most 100 ps | `tru_rbuf` 77.1 ps, `tru_drain` 56.0 ps; the top's registers **126.9 ps** at SS (93.5 ps at FF); rebuilt top 90.8 ps at SS, 78.3 ps at FF; through both levels not measured on these builds | clock report script |
| tap spread | at most 20 ps, late against early | 6.0 ps at SS, 5.3 ps at FF | clock report script |
| clock slew at TT | 60 ps | top 52.4 ps | top sign-off |
| hold buffers | under 10% of cell area | 5.08% / 8.91% / 8.95%; rebuilt top **10.50%** | design metrics script |
| outline | 6,830 / 9,520 / 59,800 um2 | 6,763 / 9,400 / 59,605 um2 | sign-off goals |
| throughput | 0.98 quads and 0.98 registers per cycle | 1.00 and 1.00 | bench run test=workload |
| power at TT, full rate | | 94.7 mW (82.8 mW in the partitions at their planned macro power) | top sign-off |
| synthesized cells | plan 20,000 / 22,000 / 10,000 | 8,006 / 29,702 / 9,917 | synthesis statistics |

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
- SIGNOFF PASS at every level: `tru_rbuf` (`runs/closure_partitions.rst`), `tru_drain`
  (from its ECO stage with 20 ps of setup margin) and the top (`runs/signoff_tru_top.rst`).
  The top's last electrical miss, slew up to 330.3 ps on one 79-load scan enable net
  whose routed wire the repair's estimate did not see, is fixed by the ECO stage, which
  now splits such nets (`runs/closure_top.rst`, "Scan enable slew").
- The H-tree: taps within 7.8 ps late against early at SS and 7.4 ps at FF, against
  42.0 ps and 34.4 ps on the first tree. Its branches are routed ahead of every other
  net, and each branch's wire and unshared delay are in the specification's section
  "Clock tree". Each partition's `rst_n` has a branch of its own.
- The post-route ECO stage (`flow/eco.tcl`) finishes every level, and repeats its
  round, up to three, while hold, setup or slew misses.
- Flat timing in `func` and `shift` at SS and FF (`make flat_sta`), with slack through
  every partition bus, and one budget table per partition in the specification
  (`scripts/budget_tables.py`); excerpts in `runs/flat/`.
- `make handoff` builds the hand-off views (`doc/integration.rst`, "Hand-off views").
- Mutant survivors: of the nine that the sign-off runs reported, one is caught by the
  top's bench and five by the return buffer's own bench, and three change nothing at the
  ports under any input that the specification allows (`runs/mutant_survivors.rst`).
- CI (`bash .ci/run`) passed in a fresh clone with an empty build and an empty HOME at
  commit a834d95 (9 passed).

Open (each stands in `signoff/pending` with its figure):
- The signed-off top's register skew is 126.9 ps at SS against 100 ps. A top rebuilt
  with the routing stage's new cluster pads reads 90.8 ps, not yet on a build from a
  clean checkout.
- Flat timing of the signed-off top: setup -6.4 ps on one drain endpoint, hold -2.4 ps
  on the top's quad input registers. The rebuilt top: hold +0.2 ps, setup -2.9 ps on
  the `alloc_slot[1]` output. The top's own sign-off, which reads the partitions
  through their timing views, passes both.
- The rebuilt top has 10.50% of its cell area in hold buffers against under 10%, most
  of them on late register clusters of the gated return groups beside the drain. A
  trial that balanced the clusters inside each group gained 0.2 points and was not kept.
- A clean-checkout `make -j3 SIGNOFF_CORES=3 signoff` at 0ef5ef6 is under way
  (`runs/closure_top.rst`, "Clean checkout"); its drain is rebuilt at 4 threads,
  where the signed-off drain's early stages ran at 8. Release 1.0 has not been made.
- The global router drops the wires of the routed H-tree branches during the routing
  stage's repair, with their pins and cells unchanged. The stage puts a copy back, and
  the cause is not known.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the function checks with `signoff`, synthesis of every level, placement of `tru_rbuf` with its floorplan check, and the early sign-off of every level |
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
| `make -j3 signoff` | every level from a clean build to its sign-off run (each partition's run starts beside the top's flow), then `make checks`; verdicts in `build/verdicts/`, and the target fails if any run or check fails |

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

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

**Release 1.0** is the build of commit fc047bb from a clean checkout
(`runs/release_1.0.rst`). The sign-off command gives SIGNOFF PASS at every level, both
in `make signoff` and with the release bars (`--release`): `tru_rbuf` 29 passed,
`tru_drain` 29 passed, `tru_top` 30 passed. The project's own flat timing check fails
on that build (setup -9.7 ps at SS in the drain behind an `alloc_lanes` input, hold
-5.0 ps at FF on the top's registers behind one return buffer's outputs), so `make
signoff` ended with exit status 1 and **the design is not signed off**. Every other
project check passes. The open item stands in `signoff/pending`.

## Targets and results

Every figure comes from release 1.0 (`runs/release_1.0.rst`): the sign-off runs of
`make signoff`, and `make checks` on the same build. `runs/runs.rst` names each run
that decided something, and `runs/closure_top.rst` records the top and the drain.
Setup is read at SS 0.63 V 100 C and hold at FF, with 5% OCV, from extracted
parasitics. Every figure that involves the SRAM macros rests on their typical-only,
abstract views and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 909 ps | `tru_rbuf` +5.5 ps; `tru_drain` +7.1 ps; top +7.5 ps; flat **-9.7 ps** (`u_drain/new_quads[5]` from `alloc_lanes[20]`) and **-1.1 ps** (`alloc_slot[1]` output) | sign-off runs, flat timing |
| hold, every corner | 0 ps, 8 ps uncertainty | `tru_rbuf` +1.8 ps; `tru_drain` +5.6 ps; top +0.5 ps; flat **-5.0 ps** (`return_first_data` behind `u_rbuf2`, also the worst hold across a partition boundary) | sign-off runs, flat timing |
| AXI4-Lite clock | 550 MHz, edge-aligned | timed in the top's sign-off; `aclk` registers within 7.1 ps at SS and 7.8 ps at FF | top sign-off, clock report |
| modes | func and shift | both timed at SS, TT and FF at every level | sign-off runs |
| port budgets | qr 365, alloc 410/455, rf_busy 410, rf_wr 455, AXI 820 ps | written in the SDC; the sdc check passes at every level; per-partition tables with flat slack in the specification, "Partition port budgets" | sign-off runs, flat timing |
| starting utilization | 52% / 55% | 52.1% / 55.6% | design metrics script |
| channels between partitions | at most 12 um | 12.000 um widest of six | design metrics script |
| SLVT share | at most 32% | 2.8% / 2.4% / 3.2% | design metrics script |
| static IR drop | 0.5% partition, 2.5% top | `tru_rbuf` 0.45%; `tru_drain` 0.45%; top 1.28% (VDD) and 1.58% (VSS) with the partitions at their planned load | sign-off runs |
| insertion delay | at most 595 ps | top 460.3 ps, late-derated at SS; `tru_rbuf` 308.8 ps; `tru_drain` 322.4 ps; through both levels 469.3 ps | clock report script |
| skew | at most 100 ps | `tru_rbuf` 77.1 ps; `tru_drain` 56.0 ps; the top's registers 87.6 ps at SS, 77.1 ps at FF; through both levels 96.6 ps at SS, 80.2 ps at FF | clock report script |
| tap spread | at most 20 ps, late against early | 5.8 ps at SS, 5.1 ps at FF | clock report script |
| clock slew at TT | 60 ps | `tru_rbuf` 43.5 ps, `tru_drain` 46.5 ps, top 31.1 ps | sign-off runs |
| hold buffers | under 10% of cell area | 5.08% / 9.19% / 7.35% | design metrics script |
| outline | 6,830 / 9,520 / 59,800 um2 | 6,763 / 9,400 / 59,605 um2 | sign-off goals |
| throughput | 0.98 quads and 0.98 registers per cycle | 1.00 and 1.00 | bench run test=workload |
| power at TT, full rate | | 94.8 mW (82.8 mW in the partitions at their planned macro power) | top sign-off |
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
- Release 1.0 from a clean checkout at fc047bb: SIGNOFF PASS at every level, in
  `make signoff` and with the release bars, and every project check but flat timing
  passes (`runs/release_1.0.rst`). The top's register skew (87.6 ps) and hold-buffer
  share (7.35%), open before, pass on that build: the top's clock tree stage no longer
  repairs hold against the placement estimates of its leaf trees, which spread its
  registers over 227 ps there against 83 ps after routing (`runs/closure_top.rst`,
  "Hold repair at the clock tree stage").
- The H-tree: taps within 5.8 ps late against early at SS and 5.1 ps at FF on release
  1.0, against 42.0 ps and 34.4 ps on the first tree. Its branches are routed ahead of every other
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
  commits fc047bb and 3ae4ff3 (9 passed each).

Open (each check that fails stands in `signoff/pending` with its figure):
- Flat timing of release 1.0: setup -9.7 ps at SS on `u_drain/new_quads[5]`, from the
  `alloc_lanes[20]` port through two delay cells of the drain's own hold repair into a
  drain register clocked 52 ps before the top's register mean; the top's part from the
  port to the drain pin takes 55 ps there against the 40 ps that the drain's budget for
  a direct input leaves it. Setup misses also by -1.1 ps on the
  `alloc_slot[1]` output; hold -5.0 ps at FF on the top's `return_first_data`
  registers behind `u_rbuf2`, which the top's own run reads at +0.5 ps. A second ECO
  round on a copy of that top gave flat hold +0.4 ps, and the ECO stage now repeats the
  top's round until its hold reaches 6 ps (`runs/closure_top.rst`, "Flat hold and the
  top's ECO rounds"); no clean-checkout build carries that change yet. The partitions'
  and the top's own sign-off runs pass. Not yet attempted at its cause on the setup side
  (the top's port paths or the direct-input allowance).
- The global router drops the wires of the routed H-tree branches during the routing
  stage's repair, with their pins and cells unchanged. The stage puts a copy back, and
  the cause is not known.
- The ECO stage's first session stays resident while the session that routes the
  level whole runs (12.5 GB beside 14.2 GB on the drain), so two levels' ECO stages
  side by side can exhaust the machine's 47 GB; a trial was killed so.
- The drain's clock tree stage wrote two different databases in two runs at 4 threads
  from the same placement; the cause is not known, and the drain now runs at 8.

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

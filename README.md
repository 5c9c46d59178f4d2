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

The design is **not signed off**. `tru_rbuf` and `tru_drain` have SIGNOFF PASS; the top's
whole sign-off run reads SIGNOFF OPEN, missing only on slew (10 pins of the scan enable tree, worst 330.3 ps
against 320 ps), with setup, hold and levels passing. Every miss stands in
`signoff/pending`.

## Targets and results

Figures come from `tru_rbuf` built at commit 310c5a7 (finished from its ECO stage),
`tru_drain` finished from its ECO stage at commit 2606ba0, and the top rebuilt from its
placement at 2606ba0 and finished from its ECO stage: round 1 ran with the committed
stage less its scan-enable slew repair and repeat rounds, rounds 2 and 3 with the
committed stage, started by hand (the top's placement, tree and routing read
the drain views of 0b757b8, whose LEF is the same). `runs/runs.rst` names each run,
`runs/signoff.csv` holds the recorded sign-off figures, and `runs/closure_top.rst`
records the top and the drain. Setup is read at SS 0.63 V 100 C and hold at FF, with 5%
OCV, from extracted parasitics. Every figure that involves the SRAM macros rests on
their typical-only, abstract views and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 909 ps | `tru_rbuf` +5.5 ps; `tru_drain` +7.1 ps; top +25.6 ps; flat **-6.4 ps** (1 endpoint in the drain, `new_quads[5]`) | sign-off runs, flat timing |
| hold, every corner | 0 ps, 8 ps uncertainty | `tru_rbuf` +1.8 ps; `tru_drain` +5.6 ps; top +4.1 ps; flat **-2.4 ps** (the top's quad input registers); across partition boundaries +19.1 ps | sign-off runs, flat timing |
| AXI4-Lite clock | 550 MHz, edge-aligned | timed in the top's sign-off; `aclk` registers within 7.8 ps, clocked at 419 ps mean against 395 ps for `clk` at SS | top sign-off, clock report |
| modes | func and shift | both timed at SS, TT and FF at every level | sign-off runs |
| port budgets | qr 365, alloc 410/455, rf_busy 410, rf_wr 455, AXI 820 ps | written in the SDC; the sdc check passes at every level; per-partition tables with flat slack in the specification, "Partition port budgets" | sign-off runs, flat timing |
| starting utilization | 52% / 55% | 52.1% / 55.0% | design metrics script |
| channels between partitions | at most 12 um | 12.000 um widest of six on the routed top | design metrics script |
| SLVT share | at most 32% | 2.8% / 2.3% / 3.3% | design metrics script |
| static IR drop | 0.5% partition, 2.5% top | `tru_rbuf` 0.45%; `tru_drain` 0.45%; top 1.28% (VDD) and 1.58% (VSS) with the partitions at their planned load | sign-off runs |
| insertion delay | at most 595 ps | 457.6 ps to the top's registers, late-derated at SS; the drain 322.4 ps | clock report script |
| skew | at most 100 ps | `tru_rbuf` 77.1 ps, `tru_drain` 56.0 ps; the top's registers **126.9 ps** at SS (93.5 ps at FF); through both levels not measured on this build | clock report script |
| tap spread | at most 20 ps, late against early | 6.0 ps at SS, 5.3 ps at FF | clock report script |
| clock slew at TT | 60 ps | top 52.4 ps | top sign-off |
| hold buffers | under 10% of cell area | 5.08% / 8.91% / 9.21% | design metrics script |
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
  has three cycles of margin; the drain's constant `ev_error[0]` is gone, the range
  check being built in the top only below 64 slots. Reference model, Murphi models
  (`make model`) and the testbench follow; ten bench runs pass with 100% line and
  branch coverage at every level.
- `tru_rbuf`: SIGNOFF PASS (`runs/closure_partitions.rst`), with its macros mirrored so
  that their clock and address pins face the logic, and its own checks pass.
- The top is routed with no router marker on the new partitions and H-tree, and its
  whole sign-off run passes every check but slack, electrical and levels: setup, clocks,
  IR, DRC, LVS, routing, equivalence, gate simulation, mutants, crossings and the rest
  (`runs/signoff_tru_top.rst`). Three causes stopped or spoiled the builds before it,
  each fixed at its cause (`runs/closure_top.rst`): a leaf-tree net's spacing rule that
  overflowed one global-route tile, a leaf net 153 um long that broke the clock slew
  limit, and a crash after the leaf balance removed a pad buffer.
- The H-tree: taps within 7.8 ps late against early at SS and 7.4 ps at FF, against
  42.0 ps and 34.4 ps on the first tree; each branch's wire and unshared delay are in
  the specification's section "Clock tree".
- Flat timing in `func` and `shift` at SS and FF (`make flat_sta`), with slack through
  every partition bus, and one budget table per partition in the specification
  (`scripts/budget_tables.py`); excerpts in `runs/flat/`.
- The allocation ports: each passes one buffer of the top's own, and sign-off's port
  buffer item passes.
- `make handoff` builds the hand-off views (`doc/integration.rst`, "Hand-off views").
- CI (`bash .ci/run`) passed in a fresh clone with an empty build at commit 6f4166e
  (9 passed).

Closed in the last session (`runs/closure_top.rst`):
- `tru_drain`: SIGNOFF PASS, from its ECO stage with 20 ps of setup margin.
- The top's first look on the new drain (setup -101 ps, hold -53 ps) came from the
  H-tree's west branch detouring over 351 um at the second global route, not from the
  event counters: the routing stage now routes the H-tree's fixed branches first.
- Each partition's `rst_n` has a branch of its own; flat setup went from -57.2 ps to
  -6.4 ps.
- The top has a post-route ECO stage (`flow/eco.tcl`, up to three rounds); the top now
  finishes from it: hold +4.1 ps, levels pass.

Open (each stands in `signoff/pending` with its figure):
- The top: slew over 320 ps on 10 pins of one 80-pin scan enable net (worst 330.3 ps at
  FF), which three ECO rounds left as it was. The top's whole sign-off run reads SIGNOFF OPEN
  (28 passed; open: electrical).
- The top's register skew 126.9 ps at SS against 100 ps (the leaf balance matches the
  groups' means, not the spread inside a group).
- Flat timing: setup -6.4 ps on one drain endpoint, hold -2.4 ps on the top's quad
  input registers.
- The global router drops the wires of the routed H-tree branches during the routing
  stage's repair, with their pins and cells unchanged; the stage puts a copy back, and
  the cause is not known.
- The top was built on the drain views of 0b757b8 up to routing; its rebuild on the
  drain of 2606ba0 from a clean build is outstanding.
- `make signoff` has not been run from a clean checkout with this flow, and release
  1.0 has not been made.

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
`THREADS_tru_rbuf=4`, `THREADS_tru_drain=4` and `THREADS_tru_top=8`. `THREADS` (default 4) sets the count of the checks and other scripts, and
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

Runs
====

Each row is one run that decided something. The second column gives the
commit of the run, or for the clock tree, routing and final stages the time
of the placement that they started from (that session's placements were made
from the commits 617acef to 2140d86). Setup is the slow corner and hold the fast
corner, with 5% derates; after routing they come from extracted parasitics,
before it from placement or global route estimates. Figures that involve the
SRAM macros rest on their typical-only model and are estimates. The records
named in the last column give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - level
     - placement
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - all levels
     - 72ff34d
     - synthesis: 8,006 / 29,487 / 9,891 cells
     - 
     - 
     - 
     - 
     - 
     - 3,185 / 4,353 / 1,556 um2
     - First synthesis and the slot count
   * - ``tru_rbuf``
     - 617acef
     - placement
     - 88.8 ps
     - 0 ps
     - not timed
     - 0 (trial)
     - 
     - 3,357 um2
     - First placement of every level
   * - ``tru_drain``
     - 617acef
     - placement
     - 18.5 ps
     - 0 ps
     - not timed
     - 0 (trial)
     - 
     - 5,105 um2
     - First placement of every level
   * - ``tru_top``
     - 617acef
     - placement
     - 5.0 ps
     - 0 ps
     - not timed
     - 1,060 (trial)
     - 
     - 38,545 um2 with partitions
     - First placement of every level
   * - ``tru_rbuf``
     - 9f8d498
     - whole sign-off (so_rbuf_r2): 26 checks pass, slack and record fail
     - 8.9 ps
     - 0 ps
     - -37.8 ps
     - 0
     - 0
     - 1,198 um2 cells
     - Sign-off of the return-buffer partition
   * - ``tru_drain``
     - 01:25
     - clock tree; routing refused
     - -164.7 ps
     - -4,106 ps
     - 6.9 ps
     - not run
     - not run
     - 5,658 um2
     - Partition clock trees
   * - ``tru_rbuf``
     - 01:12
     - global route, stopped
     - -21.2 ps
     - -38 ps
     - -89.7 ps
     - 1,654
     - not run
     - not recorded
     - Return-buffer routing
   * - ``tru_rbuf``
     - 01:12
     - final, GDS streamed
     - -30.2 ps
     - -516 ps
     - -46.7 ps
     - 0
     - 0
     - 3,455 um2
     - Return-buffer routing
   * - ``tru_rbuf``
     - 01:51
     - final, GDS streamed
     - 5.0 ps
     - 0 ps
     - -37.3 ps
     - 0
     - 0
     - 3,455 um2
     - Partition clock trees
   * - ``tru_drain``
     - 01:58
     - final, GDS streamed
     - -39.7 ps
     - -2,696 ps
     - -3.8 ps
     - 0
     - 0
     - 5,680 um2
     - Partition clock trees
   * - ``tru_top``
     - 03:51
     - placement, final partition views
     - +2.9 ps
     - 0 ps
     - not timed
     - not run
     - not run
     - 38,549 um2 with partitions
     - Top-level routing
   * - ``tru_top``
     - 03:51
     - clock tree
     - -58.9 ps, scan paths only (+11.5 ps without)
     - -488 ps
     - 5.8 ps
     - not run
     - not run
     - 38,880 um2 with partitions
     - Top-level routing
   * - ``tru_top``
     - 03:51
     - global route, stopped before repair
     - -403.5 ps
     - -216,987 ps
     - -334.5 ps
     - 0 after 17 rounds
     - not run
     - 38,880 um2 with partitions
     - Top-level routing
   * - ``tru_top``
     - 03:51
     - global route, lower reductions, stopped in setup repair
     - -256.5 ps
     - -101,487 ps
     - -160.7 ps
     - 0 after 21 rounds
     - not run
     - 38,880 um2 with partitions
     - Top-level routing
   * - ``tru_rbuf``
     - 01:51
     - timing ECO, final, sign-off
     - +1.1 ps (sign-off +7.5 ps)
     - 0 ps
     - +1.2 ps (sign-off -0.6 ps)
     - 0
     - 0
     - 3,461 um2
     - Partition timing ECO
   * - ``tru_drain``
     - 01:58
     - timing ECO, final, sign-off
     - -17.6 ps (sign-off -25.8 ps)
     - -111 ps
     - +1.6 ps (sign-off +1.6 ps)
     - 0
     - 0
     - 5,697 um2
     - Partition timing ECO
   * - ``tru_rbuf``
     - 0bc19d6, final at 505d192
     - rebuilt from synthesis, routed, final from routed database, whole sign-off (so_tru_rbuf): 26 checks pass, slack open
     - +19.8 ps
     - 0 ps
     - -34.7 ps
     - 0
     - 0
     - 1,198 um2 cells
     - Sign-off of the partitions from the frozen RTL
   * - ``tru_drain``
     - 0bc19d6, final at 505d192
     - rebuilt from synthesis, routed, final from routed database, whole sign-off (so_tru_drain): 23 checks pass
     - -64.6 ps
     - -1,452 ps
     - -24.8 ps
     - 0
     - 0
     - 5,446 um2 cells
     - Sign-off of the partitions from the frozen RTL
   * - ``tru_top``
     - 505d192
     - routed, GDS, whole sign-off (build/signoff/tru_top)
     - -42.4 ps
     - -72.1 ps
     - -39.7 ps
     - 0 after one round
     - 0
     - 2,316 um2 cells
     - Top-level routing, second attempt
   * - all levels
     - 505d192
     - flat timing on final netlists with sign-off parasitics
     - -178.6 ps
     - -6,253.6 ps
     - -26.1 ps
     - 
     - 
     - 
     - Top-level routing, second attempt
   * - ``tru_drain``
     - 4309125
     - global route, drain with side pins only, 130.1 um core
     - 
     - 
     - 
     - 172
     - 
     - 
     - Floorplan for the top's port buffers and the clock taps
   * - ``tru_drain``
     - 4309125
     - global route after repair, side pins only, 140.4 um core
     - -58.4 ps before repair
     - -11,905 ps
     - -21.3 ps
     - 1,549 tiles
     - 
     - 
     - Floorplan for the top's port buffers and the clock taps
   * - ``tru_drain``
     - 310c5a7
     - first global route, side pins only, 155.5 um core
     - 
     - 
     - 
     - not cleared after 148 rounds
     - 
     - 
     - Floorplan for the top's port buffers and the clock taps
   * - ``tru_rbuf``
     - 310c5a7
     - routed, ECO stage, final, whole sign-off: SIGNOFF PASS
     - +5.5 ps
     - 0 ps
     - +1.8 ps
     - 0
     - 0
     - 1,204 um2 cells
     - Partition closure
   * - ``tru_drain``
     - 310c5a7
     - routed, final from routing, whole sign-off: slack and electrical fail
     - -57.5 ps
     - -742 ps
     - -1.8 ps
     - 0
     - 0
     - 5,451 um2 cells
     - Partition closure
   * - ``tru_top``
     - 310c5a7
     - clock tree, AXI pins under the notch: stopped before routing
     - -110.4 ps (counters)
     - -6,527 ps
     - -175.2 ps
     - 
     - 
     - 
     - Floorplan for the top's port buffers and the clock taps
   * - ``tru_top``
     - d4ef714
     - clock tree (taps matched within 1.1 ps), global route after legalization
     - -22.1 ps
     - -23.8 ps
     - +2.0 ps
     - 0
     - 
     - 
     - The top's clock tree
   * - ``tru_drain``
     - 310c5a7
     - ECO stage on the routed database: repair, then the router stopped (DRT-1231) and left 3,480 markers after an incremental route, a round over the marked nets and a whole reroute in the same session; the stage failed (FLW-0242)
     - -1.6 ps (flow, after repair)
     - 
     - 
     - 0
     - 3,480
     - 
     - The routed top on the new partitions and H-tree
   * - ``tru_top``
     - 5492775
     - route: the second global route after repair stopped with GRT-0232 on one leaf-tree net
     - -22.1 ps (global route)
     - -23.8 ps
     - +2.0 ps
     - one tile
     - 
     - 
     - The routed top on the new partitions and H-tree
   * - ``tru_top``
     - 6afeb4e
     - routed and finished; sign-off of some checks: setup +17.1 ps, hold -14.5 ps, clock slew 92.3 ps at TT
     - +17.1 ps
     - 
     - -14.5 ps
     - 0
     - 0
     - 2,579 um2 cells
     - The routed top on the new partitions and H-tree
   * - ``tru_top``
     - 1e5e322
     - route: crashed in the leaf balance (signal 11)
     - 
     - 
     - 
     - 
     - 
     - 
     - The routed top on the new partitions and H-tree
   * - ``tru_top``
     - d7d4c02
     - routed and finished, whole sign-off: SIGNOFF OPEN (slack, electrical, levels)
     - +2.6 ps
     - 
     - -4.2 ps
     - 0
     - 0
     - 2,610 um2 cells
     - Sign-off of the top level
   * - ``tru_drain``
     - 0b757b8
     - ECO stage: whole route in a new session, second repair routed incrementally, 0 markers; finished from it; whole sign-off: SIGNOFF FAIL on slack alone
     - -5.2 ps
     - -9.4 ps
     - +7.8 ps
     - 0
     - 0
     - 5,465 um2 cells
     - The routed top on the new partitions and H-tree
   * - ``tru_drain``
     - 2606ba0
     - ECO stage with 20 ps of setup margin (4 threads): stopped on DRT-1231, whole route in a new session, second repair routed incrementally, 0 markers; finished from it; whole sign-off: SIGNOFF PASS
     - +7.1 ps
     - 0 ps
     - +5.6 ps
     - 0
     - 0
     - 
     - The top rebuilt with its H-tree branches routed first
   * - ``tru_top``
     - 62b1202
     - route, repeated to its global routes with the clock pins printed after every step: the second pass's global route took the H-tree's west branch over 351 um, every partition clock pin 104 ps later
     - -101.2 ps
     - 
     - -52.8 ps
     - 0
     - 
     - 
     - The cause of the first look's misses
   * - ``tru_top``
     - 2606ba0
     - route with the branches routed first: stopped twice on its own branch check (FLW-225), the branch wires dropped by the global router after the first pass's setup repair; with the shadow copy: 0 markers
     - -29.5 ps (scan_en paths only)
     - 
     - -5.1 ps
     - 0
     - 0
     - 
     - The top rebuilt with its H-tree branches routed first
   * - ``tru_top``
     - 2606ba0
     - ECO stage, three rounds (round 1 with the stage less its scan-enable slew repair and repeat rounds; rounds 2 and 3 with the stage of the commit of this row, started by hand on round 1's database), finished; whole sign-off: slack fails only on its stale pending row, electrical open (10 slew pins)
     - +25.6 ps
     - 
     - +4.1 ps
     - 0
     - 0
     - 
     - The top rebuilt with its H-tree branches routed first
   * - ``tru_top``
     - 2606ba0
     - one more ECO round with the net split of 21527e4 (8 threads, scratch build): ``net5856`` split into five groups, 0 markers; finished; whole sign-off with the electrical row removed: SIGNOFF PASS
     - +25.6 ps
     - 0 ps
     - +4.1 ps
     - 0
     - 0
     - 
     - Scan enable slew
   * - ``tru_drain``
     - ef5acbf
     - clean checkout, all stages at 4 threads (the signed-off drain had 8 up to routing): the clock tree stage came out different; one ECO round left hold -1.1 ps and one scan link at 333 ps of slew; its sign-off: electrical failed, slack passed
     - +15.5 ps (flow)
     - 
     - -1.1 ps (flow)
     - 0
     - 0
     - 
     - Clean checkout
   * - ``tru_top``
     - 51bae0f
     - rebuilt from synthesis on the drain of 2606ba0 (8 threads, scratch build), with the cluster pads; ECO rounds 1 and 2 by the stage, round 3 by hand with the stage of 0ef5ef6; finished; whole sign-off: SIGNOFF PASS; register skew 90.8 ps; hold buffers 10.50%
     - +6.4 ps
     - 0 ps
     - +6.7 ps
     - 0
     - 0
     - 
     - The top rebuilt on the new drain
   * - ``tru_top``
     - 79dd5a1
     - trial from the rebuilt top's placement without hold repair at the clock tree stage (8 threads, scratch build): routed with 0 markers, hold buffers 6.80% against 10.3%; ECO's whole reroute aborted in the branch routing (fixed in fba2576), then killed for memory beside the clean checkout's drain ECO; not finished
     - +7.9 ps (flow)
     - 0 ps
     - -9.1 ps (flow)
     - 0
     - 0
     - 
     - Hold repair at the clock tree stage
   * - all levels
     - fc047bb
     - release 1.0: clean checkout, ``make -j3 SIGNOFF_CORES=3 signoff`` (last start at e9c7012; stage inputs checked equal to fc047bb's); SIGNOFF PASS at every level, also with ``--release``; project checks pass but flat timing (setup -9.7 ps, hold -5.0 ps); top hold buffers 7.35%, register skew 87.6 ps
     - +5.5 / +7.1 / +7.5 ps
     - 0 ps
     - +1.8 / +5.6 / +0.5 ps
     - 0
     - 0
     - 
     - Release 1.0 (``runs/release_1.0.rst``)
   * - ``tru_top``
     - fc047bb
     - release 1.0's top, a second ECO round by the stage (``ECO_ROUND=2``, 8 threads, scratch copy): 46 delay cells, 0 markers; flat hold +0.4 ps against -5.0 ps; no sign-off run
     - +7.5 ps (flow)
     - 0 ps
     - +5.7 ps (flow)
     - 0
     - 0
     - 
     - Flat hold and the top's ECO rounds
   * - ``tru_top``
     - e6691d1
     - trial of the drain one row up: floorplan to placement by hand (3 threads, scratch build, partitions of release 1.0); 1 of 55 direct drain inputs over 40 ps in the top against 51; the outline came to 59,806 um2 (fixed in 6daa879)
     - +2.0 ps (flow)
     - 0 ps
     - 
     - 
     - 
     - 
     - Flat setup on the allocation ports
   * - all levels
     - 6daa879
     - ``make -j3 SIGNOFF_CORES=3 signoff`` on the release 1.0 build: return buffer's second ECO round (hold +5.6 ps flow), its sign-off FAIL on ``record`` only, then PASS with ``--record``; drain byte for byte release 1.0, PASS; top routed with 0 markers but hold buffers 10.1% and fast hold -39.5 ps, stopped in its ECO stage
     - +0.4 ps (top, flow)
     - 0 ps
     - -39.5 ps (top, flow)
     - 0
     - 0
     - 
     - Flat setup on the allocation ports
   * - all levels
     - 302ec38
     - release 1.1: the top again from its clock tree stage with the gate tap's tree re-centred; SIGNOFF PASS at every level, also with ``--release``; every project check passes, flat timing +8.6 ps setup, +3.0 ps hold; top hold buffers 8.22%, register skew 71.9 ps
     - +36.6 / +7.1 / +14.8 ps
     - 0 ps
     - +6.6 / +5.6 / +6.6 ps
     - 0
     - 0
     - 
     - Release 1.1 (``runs/release_1.1.rst``)
   * - all levels
     - 32abf7b
     - ``make -j3 SIGNOFF_CORES=3 signoff`` from a clean checkout (release 1.1's inputs) with an empty build: both partitions SIGNOFF PASS with release 1.1's figures; the top's routing stage stopped with RSZ-0074 after its legalizer undid the placement's mirroring of about 9,100 cells
     - +36.6 / +7.1 ps
     - 0 ps
     - +6.6 / +5.6 ps
     - 
     - 0
     - 
     - Release 1.1, "A build from an empty checkout"
   * - ``tru_top``
     - 03f3c9c
     - the same from a clean checkout with pin access read again after each legalization: partitions SIGNOFF PASS; the top's last global route read hold buffers 10.5% and setup -60.9 ps, stopped
     - -60.9 ps (top, global route)
     - -4,397.9 ps
     - 
     - 
     - 
     - 
     - Release 1.1, "A build from an empty checkout"
   * - ``tru_top``
     - 7e2d0e5
     - the routing stage with the placed mirroring restored, on the failed build's clock tree database: 0 markers, hold buffers 6.1%
     - +12.1 ps (flow)
     - 0 ps
     - -10.4 ps (flow)
     - 0
     - 0
     - 
     - Release 1.1, "A build from an empty checkout"
   * - ``tru_drain``
     - 7e2d0e5
     - ECO stage in the build from a clean checkout: round 2 stopped with DRT-1231, the whole level routed from a new global route, one marker left, FLW-0242
     - 
     - 
     - -10.1 ps (flow, before the last repair)
     - 
     - 1
     - 
     - Release 1.1, "The drain's ECO stage in the build of 7e2d0e5"
   * - ``tru_drain``
     - 0b3a282
     - trial of the ECO stage's fallback on that round's legalized database: the level routed in detail from the kept global routes, 10 cells repaired, 0 markers
     - +21.8 ps (flow, scan_en at 0)
     - 0 ps
     - +8.1 ps (flow)
     - 0
     - 0
     - 
     - Release 1.1, "The drain's ECO stage in the build of 7e2d0e5"
   * - ``tru_drain``
     - 0b3a282
     - the build from a clean checkout of 7e2d0e5, pulled forward: ECO stage as in the trial, then sign-off FAIL on ``clocks`` only: port register skew 54.2 ps against 45.5 ps, two trunk nets of the fourth return group's tree detoured in global routing
     - +12.0 ps
     - 0 ps
     - +8.1 ps
     - 
     - 0
     - 
     - Release 1.1, "The drain's sign-off run in the build of 0b3a282"
   * - ``tru_drain``
     - 3492d87
     - trial of the routing stage with the clock trunks routed ahead, on that build's clock tree database: first global route before repair setup -24.8 ps, hold -4.5 ps (against -46.0 and -30.6 ps); after repair hold buffers 8.2% (against 8.8%); stage ended with 0 markers, clock arrivals 234.8 to 289.7 ps at SS (against 267.1 to 353.8 ps)
     - -15.7 ps (flow, global route)
     - -2,090.9 ps
     - +3.1 ps (flow, extracted)
     - 0
     - 0
     - 
     - Release 1.1, "The drain's sign-off run in the build of 0b3a282"
   * - ``tru_top``
     - def8fd6
     - the build from a clean checkout of 3492d87, pulled forward: ECO stage 2 rounds (fast hold +8.0 ps, slow hold -0.4 ps, hold buffers 9.7%), then sign-off FAIL on ``slack`` (hold at SS on ``return_first_data[335]/SI``) and ``clocks`` (62.6 ps of slew at TT on four pins of a leaf spread over 141 um); flat timing at SS: hold -14.1 ps, skew 112.9 ps, the ``u_return1_first`` gate 52 um from its tree's root
     - +11.3 ps
     - 0 ps
     - -0.4 ps (SS)
     - 
     - 0
     - 2,623.3 um2
     - Release 1.1, "The top in the build of 998e6b4"
   * - ``tru_top``
     - 4ca9871
     - trial of the clock tree stage with wide leaves split and each clock gate beside its tree's root, on that build's placement: widest leaf 58.0 um, latest top group 428.3 ps nominal before pads (was 472.8 ps)
     - +11.4 ps (flow, placement)
     - 0 ps
     - -110.7 ps (flow, before hold repair)
     - 
     - 
     - 
     - Release 1.1, "The top in the build of 998e6b4"
   * - ``tru_top``
     - b1842e9
     - release 1.2, the build from an empty checkout of 3492d87 continued to b1842e9: clock tree stage split two leaves and moved the ``u_return1_first`` gate beside its root; routing 0 markers, hold buffers 7.2%; ECO 2 rounds, 0 markers; sign-off failed only ``record`` (wire length -2.1%), then SIGNOFF PASS with ``--record``; flat timing passes (setup +4.9 ps, hold +1.5 ps)
     - +24.3 ps
     - 0 ps
     - +3.9 ps
     - 
     - 0
     - 2,557.1 um2
     - Release 1.2
   * - ``tru_rbuf``, ``tru_drain``
     - b1842e9
     - release 1.2: the ECO stages with slow-corner hold endpoints wrote the same databases byte for byte; SIGNOFF PASS in ``make signoff`` and with ``--release`` (29 passed each)
     - +17.3 / +0.3 ps
     - 0 ps
     - +6.4 / +4.5 ps
     - 
     - 0
     - 1,202.3 / 5,427.3 um2
     - Release 1.2
   * - ``tru_rbuf``, ``tru_drain``
     - cd4835d
     - ``make signoff`` from an empty checkout: every stage database byte for byte as in release 1.2; SIGNOFF PASS in ``make signoff`` and with ``--release`` (29 passed each); at 54f1a27 both ECO stages, run through the session driver, wrote the same databases byte for byte
     - +17.3 / +0.3 ps
     - 0 ps
     - +6.4 / +4.5 ps
     - 
     - 0
     - 1,202.3 / 5,427.3 um2
     - Release 1.2, "One make signoff from an empty checkout of cd4835d"
   * - ``tru_top``
     - cd4835d
     - the same run: eight registers mirrored otherwise at placement; routing 0 markers; ECO round 1 left one M3 spacing marker at ``u_rbuf3``'s top edge, two reroutes of its net did not clear it, the whole reroute did (0 markers), hold at FF +1.5 ps after round 2; the rerouting session was killed by the out-of-memory killer in round 3 with four sessions resident
     - +26.2 ps (routing)
     - 0 ps
     - -8.0 ps (routing)
     - 
     - 0 (whole reroute)
     - 
     - Release 1.2, "One make signoff from an empty checkout of cd4835d"
   * - ``tru_rbuf``
     - f15bd6c
     - ``make signoff`` from an empty checkout: every stage database byte for byte as in release 1.2; SIGNOFF PASS in ``make signoff`` and with ``--release`` (29 passed each)
     - +17.3 ps
     - 0 ps
     - +6.4 ps
     - 
     - 0
     - 1,202.3 um2
     - Release 1.2, "One make signoff from an empty checkout of f15bd6c"
   * - ``tru_drain``
     - f15bd6c
     - the same run: one register mirrored otherwise at the clock tree stage; routing 0 markers; ECO round 1 stopped with DRT-1231, whole reroute 0 markers, three rounds, four slew misses left; SIGNOFF FAIL, failed ``electrical`` only (scan enable input net 325.0 ps at FF against 320 ps), in ``make signoff`` and with ``--release``
     - +15.0 ps
     - 0 ps
     - +8.0 ps
     - 
     - 0 (whole reroute)
     - 5,426 um2
     - Release 1.2, "One make signoff from an empty checkout of f15bd6c"
   * - ``tru_top``
     - f15bd6c
     - the same run: 8,927 cells mirrored at placement; routing 0 markers; ECO two rounds, 0 markers; SIGNOFF FAIL, failed ``levels`` only (the drain's run failed); ``make checks`` passed, flat setup +15.0 ps, flat hold +5.8 ps
     - +28.1 ps
     - 0 ps
     - +7.4 ps
     - 
     - 0
     - 2,535.1 um2
     - Release 1.2, "One make signoff from an empty checkout of f15bd6c"
   * - ``tru_drain``, ``tru_rbuf``
     - 352a82f
     - the ECO stage with slew splits at every level, run outside make on the routed databases of the f15bd6c build, then the final stage and 11 sign-off checks (``--only``): the drain split its scan enable input net into two groups after its whole reroute, one round, 0 markers, 0 slew misses; the return buffer split one net of 61 loads, one round, 0 markers; both passed every check run
     - +13.1 / +16.3 ps
     - 0 ps
     - +7.3 / +6.9 ps
     - 
     - 0
     - 
     - Release 1.2, "One make signoff from an empty checkout of f15bd6c"
   * - ``tru_drain``
     - 6ef4674
     - release 1.2's routed drain through the ECO stage that takes back the hold repair's delay cells under the setup margin, outside make (4 threads): ``hold9100`` taken back, an HB1xp67 in front of ``format_error``; two rounds, 0 markers, 0 slew misses; the final stage and 11 sign-off checks (``--only``) passed; ``alloc_fmt[0]`` into ``metadata_word[16]`` +117.7 ps
     - +12.2 ps
     - 0 ps
     - +8.0 ps
     - 
     - 0
     - 5,428.3 um2
     - Release 1.2, "Why the ECO's hold repair cost that path its setup"
   * - ``tru_drain``
     - b1423d9
     - ``make signoff`` from an empty checkout: the clock tree stage's database byte for byte as release 1.2's; the ECO stage gave the trial's figures that sign-off had failed (setup +8.0 ps with scan_en at 0, hold +4.3 ps); run stopped there
     - 
     - 
     - +4.3 ps
     - 
     - 0
     - 
     - Release 1.2, "One make signoff from an empty checkout of b1423d9, continued at 6ef4674"
   * - ``tru_rbuf``
     - 6ef4674
     - the same run continued in the same checkout at 6ef4674 (ECO stages on): no cell taken back, one round; SIGNOFF PASS, 29 passed
     - +16.3 ps
     - 0 ps
     - +6.9 ps
     - 
     - 0
     - 1,202.8 um2
     - Release 1.2, "One make signoff from an empty checkout of b1423d9, continued at 6ef4674"
   * - ``tru_drain``
     - 6ef4674
     - the same run: ``hold9100`` taken back, two rounds, 0 markers, 0 slew misses; SIGNOFF PASS, 29 passed
     - +12.2 ps
     - 0 ps
     - +8.0 ps
     - 
     - 0
     - 5,428.3 um2
     - Release 1.2, "One make signoff from an empty checkout of b1423d9, continued at 6ef4674"
   * - ``tru_top``
     - 6ef4674
     - the same run: 8,922 cells mirrored at placement; routing 0 markers; ECO two rounds, 0 markers; SIGNOFF PASS, 30 passed; ``make checks`` passed, flat setup +5.8 ps, flat hold +6.9 ps
     - +20.7 ps
     - 0 ps
     - +6.8 ps
     - 
     - 0
     - 2,555.7 um2
     - Release 1.2, "One make signoff from an empty checkout of b1423d9, continued at 6ef4674"
   * - ``tru_drain``
     - 6ef4674
     - the f15bd6c build's routed drain (the other mirroring variant) through the same ECO stage, outside make (3 threads): two cells taken back, DRT-1231, whole reroute; the repair after it put ``hold9252`` at ``alloc_fmt[0]`` again and took nothing back; one round, 0 markers, 0 slew misses; sign-off ``--only`` (11 checks): slack failed, setup -0.6 ps on ``alloc_fmt[0]`` into ``metadata_word[16]``; the other ten passed
     - -0.6 ps
     - -0.6 ps
     - +7.1 ps
     - 
     - 0 (whole reroute)
     - 
     - Release 1.2, "Why the ECO's hold repair cost that path its setup"
   * - ``tru_drain``
     - 55a3a10
     - synthesis of the new head buffers: 31,042 cells, 7,573 flops (29,702 and 7,627 before)
     - 
     - 
     - 
     - 
     - 
     - 4,502 um2 (4,350 before)
     - The pick's own refill, "Area and outline"
   * - ``tru_drain``
     - 55a3a10 to f8e6dc1
     - route stage, six floorplan and routing-setting variants: 31, 1, 31 and 0 gcells of first global-route overflow at M2 0.45 and M4 0.20; at M2 0.35 and M4 0.10 no overflow in 13 rounds, setup -61.7 ps before repair and +5.3 ps after, then 46 gcells over in the global route after hold repair
     - -61.7 ps (global route)
     - -10.1 ns
     - +18.2 ps
     - 46 (after repair)
     - 
     - 
     - The pick's own refill, "The drain's global route"
   * - ``tru_drain``
     - fa1a591
     - route stage with no cell within 1.512 um of the east edge: first global route without overflow, setup -37.5 ps before repair and +0.6 ps after, hold +10.0 ps after repair, global route after repair without overflow; detailed route 22,065 violations after the first pass and 3,301 after the second (scratch run at 6 threads)
     - +0.6 ps (global route)
     - 
     - +10.0 ps
     - 0
     - 
     - 
     - The pick's own refill, "The drain's global route"
   * - ``tru_rbuf``
     - fa1a591
     - the session's build of the new constraints (macro checks derated by 10%): SIGNOFF PASS, 29 passed; the same figures as the build of 13d67eb
     - +14.9 ps
     - 0 ps
     - +6.0 ps
     - 
     - 0
     - 1,211.4 um2
     - The pick's own refill, "The macros' setup and hold checks"
   * - ``tru_drain``
     - fa1a591 (ECO stage of 4e82a56)
     - the session's build at 8 threads: route stage 0 violations in 4,050 s, the same figures as the scratch run; ECO stage crashed (signal 11 in dbWire::append) on an empty trunk copy, then stopped with FLW 273, then with 4e82a56 routed seven trunks again and left 3,734 violations after its second detailed-route pass when the runs ended
     - -34.1 ps (``scan_en`` free)
     - -1.8 ns
     - -8.8 ps
     - 0
     - 0 (route stage)
     - 
     - The pick's own refill, "The drain's detailed route and ECO stage"
   * - ``tru_rbuf``
     - 4e82a56, 09fb051, 7374cd3 (ECO stage)
     - the build continued: ECO stage run again after each change of ``flow/eco.tcl`` (407 nets touched, routed incrementally to 0 markers in 15 passes), SIGNOFF PASS three times, 29 passed, the same figures each time
     - +14.9 ps
     - 0 ps
     - +6.0 ps
     - 
     - 0
     - 
     - The pick's own refill, "The drain's ECO stage in the next session's build"
   * - ``tru_drain``
     - fa1a591 (ECO stage of 4e82a56 and 09fb051)
     - ECO round 1 at a hold margin of 8 ps: 281 cells changed, 2,605 nets touched; incremental detailed route 1,058 markers after 9 passes, stopped; whole reroute (09fb051) 330 markers after 14 passes and 100 minutes, stopped
     - -19.8 ps before the ECO (``scan_en`` at 0)
     - -834 ps
     - -3.6 ps before the ECO
     - 0
     - 330 (stopped)
     - 
     - The pick's own refill, "The drain's ECO stage in the next session's build"
   * - ``tru_drain``
     - fa1a591, routing stage with a hold margin of 18 ps (scratch, 4 threads)
     - 2,685 delay cells put in at global route; the global route after repair failed with overflow (GRT-0116)
     - 
     - 
     - 
     - overflow
     - 
     - 
     - The pick's own refill, "The drain's ECO stage in the next session's build"
   * - ``tru_top``
     - 4e82a56 (scratch, drain views from its routing stage, 4 threads)
     - floorplan 372.708 x 160.380 um, placement, clock tree, global route and its repair; stopped before detailed route
     - +12.4 ps (global route)
     - 0 ps
     - -8.8 ps (global route)
     - 0
     - 
     - 59,775 um2 outline
     - The pick's own refill, "The top's floorplan with the wider drain"
   * - ``tru_drain``
     - fa1a591 (ECO stage of 7374cd3)
     - ECO round 1 at a hold margin of 4 ps: 211 cells changed, 126 with a new footprint or place, 1,205 nets touched; incremental detailed route stopped with DRT-1231 after 2 passes; whole reroute at 12 markers after 32 passes (about 2 hours) and 9 after 43 (about 3 hours) when this row was last written
     - -19.8 ps before the ECO (``scan_en`` at 0)
     - -834 ps
     - -3.6 ps before the ECO
     - 0
     - 9 (running)
     - 
     - The pick's own refill, "The drain's ECO stage in the next session's build"
   * - ``tru_drain``
     - ce8931a with the minimum input delay of ``rs_*`` at -5 ps (scratch, 4 threads)
     - floorplan to clock tree stage: 36,564 cells, hold buffers 6.3% (7.3% in the build), 1,819 delay cells at x >= 50 um (2,395 in the build); not routed
     - +14.8 ps (clock tree)
     - 0 ps
     - +2.1 ps (clock tree)
     - 
     - 
     - 
     - The pick's own refill, "The drain's ECO stage in the next session's build"
   * - ``tru_drain``
     - ce8931a with the minimum input delay of ``rs_*`` at +15 ps (scratch, 4 threads)
     - floorplan to clock tree stage: 1,679 delay cells at x >= 50 um, one on each of the 1,016 return-data ports; the ``captured`` registers clocked 36 ps after the mean arrival at FF, behind three delay buffers of the tree's level balancing; not routed
     - +14.8 ps (clock tree)
     - 0 ps
     - +2.1 ps (clock tree)
     - 
     - 
     - 
     - The pick's own refill, "The drain's ECO stage in the next session's build"
   * - ``tru_drain``
     - 8924147, the return clock gates fed ahead of their level-balancing delay buffers (scratch, 8 threads, from the build's placement)
     - clock tree stage: ``captured`` registers 15 to 32 ps before the mean at FF; still one delay cell on each of the 1,016 return-data ports and 580 behind the ``captured`` registers (367 in the build), 2,103 at x >= 50 um; not routed
     - +10.3 ps (clock tree)
     - 0 ps
     - +4.6 ps (clock tree)
     - 
     - 
     - 
     - The pick's own refill, "The drain's ECO stage in the next session's build"
   * - ``tru_drain``
     - 784a400, trials A to F at the clock tree stage (scratch, 4 threads)
     - port delay cells, station credit and gate feeds tried apart and together; the build takes trial E: hold buffers 6.1% against 7.3%, no 5 um bin of the east column over 92%; not routed
     - +12.6 ps (clock tree, E)
     - 0 ps
     - +8.1 ps (clock tree, E)
     - 
     - 
     - 
     - The pick's own refill, "The return-data column: port delay cells, station credit and gate feeds"
   * - ``tru_rbuf``
     - cadcec4 (the build, from global placement on)
     - sign-off: SIGNOFF PASS, 29 passed
     - +19.4 ps
     - 0 ps
     - +7.5 ps
     - 0
     - 0
     - 6,762.8 um2
     - The pick's own refill, "The return-data column: port delay cells, station credit and gate feeds"
   * - ``tru_drain``
     - cadcec4 (the build, from the floorplan on)
     - routing stage 0 markers after 3,443 s; ECO three rounds, each a whole reroute after DRT-1231, 0 markers; sign-off 28 passed, ``record`` failed (synthesized cells and core area against release 1.2's record)
     - +3.4 ps
     - 0 ps
     - +4.1 ps
     - 0
     - 0
     - 9,468.4 um2
     - The pick's own refill, "The return-data column: port delay cells, station credit and gate feeds"
   * - ``tru_top``
     - cadcec4 (the build, from the floorplan on)
     - routing stage 0 markers after 2,067 s; ECO two sessions, 0 markers; sign-off 29 passed, ``levels`` failed on the drain's first run; the drain's clock report failed at SS (skew 113.6 ps)
     - +16.4 ps
     - 0 ps
     - +8.1 ps
     - 0
     - 0
     - 59,774.9 um2
     - The pick's own refill, "The return-data column: port delay cells, station credit and gate feeds"

   * - ``tru_rbuf``
     - 2924f6e (the build, from the clock tree stage on)
     - sign-off: SIGNOFF PASS, 29 passed
     - +19.4 ps
     - 0 ps
     - +7.5 ps
     - 0
     - 0
     - 6,762.8 um2
     - The pick's own refill, "The drain's register skew: clock feeds tried by timing, and no delay cells as repeaters"
   * - ``tru_drain``
     - 2924f6e (the build, from the clock tree stage on)
     - clock tree stage: read branch 285.8 ps for a target of 287.8 ps; routing stage 0 markers after 2,736 s; ECO failed in round 2 (two M4 shorts against the metadata macro after a whole reroute)
     - -14.8 ps (routing stage)
     - -147.2 ps
     - +3.4 ps
     - 0
     - 2
     - 9,468.4 um2
     - The pick's own refill, "The drain's register skew: clock feeds tried by timing, and no delay cells as repeaters"
   * - ``tru_rbuf``
     - e1f4558 (the build, from the ECO stage on)
     - ECO one round; sign-off: SIGNOFF PASS, 29 passed
     - +19.2 ps
     - 0 ps
     - +7.5 ps
     - 0
     - 0
     - 6,762.8 um2
     - The pick's own refill, "The drain's register skew: clock feeds tried by timing, and no delay cells as repeaters"

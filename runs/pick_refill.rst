The pick's own refill, the macros' check derate and flat timing's parasitics
============================================================================

This record covers the change that lets the drain's pick issue the refill read
(55a3a10), the derate of the SRAM macros' setup and hold checks (7577818), the rule
that ties each level's SPEF to its netlist in flat timing and the clock report
(e5f5f26), and the layout of the drain that the new RTL needed.

One register every second cycle, and picks past the round-robin bound
---------------------------------------------------------------------

The bench's new runs ``test=pick_rate`` and ``test=pick_bound`` (92ec6c5) and its
pick monitor, which works out from the ports which warps are eligible in each cycle,
failed on the previous drain RTL::

   pick_rate: warp 5, 8 FP32 slots with alloc_chmask 0001, rf_busy 0 from z = 65, writes in z+12 z+13 z+16 z+18 z+20 z+22 z+24 z+26
   BENCH FAIL cycle 353: pick_rate: stream of 48 slots of warp 9 from A = 242, 48 writes in A+16 to A+110 with 46 gaps
   pick_bound: 200 trials, picked up to 22 cycles after becoming eligible (15 allowed), 17 too late
   BENCH FAIL 22 bench, 65 pick monitor and 0 model failures

With the monitor on, the old RTL also failed ``workload`` (46 monitor reports),
``order`` (485), ``banks`` (3) and ``backpressure``. A warp could ask for a refill only
after the fetch cycle of its last one, so one warp alone got a register every second
cycle, and a slot that was not bypassed into its warp's head buffer waited for a refill
arbiter that rotated like the pick.

The pick now addresses the metadata read of the popped warp's list head in its own
cycle, and each warp takes its push from the fill stage or from the allocation
register (the specification, "Order lists and head buffers"). On the new RTL all
twelve bench runs pass with the monitor on::

   pick_rate: warp 5, 8 FP32 slots with alloc_chmask 0001, rf_busy 0 from z = 65, writes in z+12 z+13 z+14 z+15 z+16 z+17 z+18 z+19
   pick_rate: stream of 48 slots of warp 9 from A = 232, 48 writes from A+16 to A+63, 1.00 writes per cycle
   pick_bound: 200 trials, picked up to 14 cycles after becoming eligible (15 allowed), 0 too late

The directed cases of the protocol models' table (2c5ce09) fail on the old RTL where
they should (a register one or two cycles late in fill behind a fresh link, allocation
behind a late bypass, allocation to a full head buffer and completion in the refill
read cycle). The head-buffer and pipeline models pass with the new invariants (a warp
with a queued slot holds two entries counting one in flight; an oldest slot that the
pick sees complete is in front), 2,997,832 and 9,340,012 states, and the fault patch
that restores the shared push source fails the first of them.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - drain
     - synthesized cells
     - synthesized area
     - flops
     - core at 55%
     - outline
   * - before (d16d0a7)
     - 29,702
     - 4,350 um2
     - 7,627
     - 57.456 x 155.52 um
     - 59.616 x 157.68 um (9,400 um2)
   * - after (55a3a10)
     - 31,042
     - 4,502 um2
     - 7,573
     - 59.184 x 155.52 um
     - 60.048 x 157.68 um (9,468 um2)

Most of the 152 um2 is the second push source of the 16 head buffers (a select
between the fill bus and the allocation register on each of 56 bits). Equivalent
formulations of the same RTL moved the flat synthesis by up to 110 um2 (ABC maps the
flattened design as a whole); synthesized with the hierarchy kept, the old drain came
to 4,378 um2 and the new one to 4,513 um2. Two savings with the same cycles went in
with the change: the allocated bits of the quad check are worked out from the free
list and the two allocation registers behind the take (64 flops), and the picked entry
of the cycle after a pick comes from the head pointer and the registered pop (16
flops).

At 55% the core is 1.73 um wider. With the margins of 1.08 um on every side the
outline would be 61.344 um wide, and the top's outline, a bounding box 94 um2 under
its goal, would grow past 59,800 um2. The east and west margins are 0.432 um now.

The drain's global route
------------------------

The first route stage of the new drain, with the straps still counted from the west
edge, failed::

   M2              145250         97708           67.27%             1 /  0 /  9
   M4              239556        132283           55.22%             2 /  0 / 20
   Total          1013850        480198           47.36%             3 /  1 / 31
   [ERROR GRT-0116] Global routing finished with congestion.

Nineteen of the 27 congested gcells stood in one column, x = 54.15 to 54.72 um, on
the strap pair 5.2 um inside the core's east edge, where the 1,024 return-data input
registers fill the rows beside the east pins (the placement density map shows that
band at 100%); the rest were below and beside the macro's corners. The old RTL,
placed and routed the same way at 4 threads from its own floorplan, cleared its
first global route in 18 rip-up rounds with a demand of 419,364 against 480,198 here.

.. list-table::
   :header-rows: 1

   * - drain route stage (placement of the same RTL)
     - rip-up rounds
     - overflow
     - setup WNS / TNS before repair
     - after repair
   * - straps from the west edge, M2 0.45, M4 0.20
     - 50
     - 31
     -
     - stage stopped
   * - straps and macro from the east edge, south pins centred 28.7 um from it, as before
     - 50
     - 1 (below the macro's east corner)
     -
     - stage stopped
   * - the same, south pins centred 29.7 um from the edge
     - 50
     - 31 (over and below the macro's east part)
     -
     - stage stopped
   * - the same, south pins centred 30.6 um from the edge
     - 36
     - 0
     - -65.0 ps / -24.5 ns
     - -26.9 ps; the route after hold repair stopped with GRT-0232
   * - south pins at 29.7 um, M2 0.40, M4 0.15, read clock 20 ps late
     - 19
     - 0
     - -150.3 ps / -87.7 ns
     - +5.4 ps; the route after hold repair stopped with GRT-0232
   * - south pins at 30.6 um, M2 0.35, M4 0.10, read clock 20 ps late
     - 13
     - 0
     - -61.7 ps / -10.1 ns
     - +5.3 ps setup, +10.0 ps hold, routed on (run stopped by hand)

The second and third rows differ only in where the south pins stand and overflowed 1
and 31 gcells, so at M2 0.45 and M4 0.20 the outcome turned on small moves. The last
row is the flow of f8e6dc1. Its scratch run was stopped by mistake (its process group
was killed with the row before it). The build of f8e6dc1 repeated its figures to the
digit and then failed the global route after hold repair and legalization::

   [ERROR GRT-0116] Global routing finished with congestion.
   Error: route.tcl, 230 GRT-0116

Of its 46 congested gcells, 45 lay within 10 um of the east edge and 15 um of the
south edge, where partition 3's return data enters, each one or two over a capacity
of 12 to 19 on M2 and M4, among nets of ``rs_data`` pins, their input buffers and the
``captured`` registers. The release's east margin of 1.08 um had kept that strip free
of cells; at 0.432 um the first row stood against the pins. Removing the rows of the
core's last part on the east side keeps such a strip while the outline stays as it is:

.. list-table::
   :header-rows: 1

   * - rows removed at the east edge
     - first global route
     - setup before repair
     - after setup repair
     - global route after hold repair
   * - none (f8e6dc1)
     - 13 rounds, no overflow
     - -61.7 ps / -10.1 ns
     - +5.3 ps
     - 46 gcells over
   * - 0.648 um, cells 1.08 um from the edge (4059c43)
     - 15 rounds, no overflow
     - -116.4 ps / -66.7 ns
     - -17.3 ps
     - not reached (stopped)
   * - 1.08 um, cells 1.512 um from the edge (fa1a591, scratch run at 6 threads)
     - no overflow
     - -37.5 ps / -10.5 ns
     - +0.6 ps
     - no overflow, detailed routing started

The old RTL, routed the same way, read -38.8 ps / -9.4 ns before repair. fa1a591 is
the flow of the build below.

The macros' setup and hold checks
---------------------------------

A ``-cell_delay`` derate leaves a cell's timing checks as they are. With one flop
driving a ``fakeregfile_64x64`` ``ren_in``, OpenSTA at FF read::

   before:  50.00   50.00   library hold time          -3.44   slack (VIOLATED)
   after:   55.00   55.00   library hold time          -8.44   slack (VIOLATED)
            -55.00  854.00   library setup time

``set_timing_derate -early -late 1.10 -cell_check`` in one command is refused
(STA-568), so each SDC gives it twice. The return buffer, whose macro read inputs are
its hold-critical endpoints, was built with the new SDC from synthesis on in the
session's build and gave SIGNOFF PASS (29 checks):

.. list-table::
   :header-rows: 1

   * - ``tru_rbuf``
     - setup at SS
     - hold at FF
     - static IR drop
   * - release 1.2 (delay derate only)
     - +17.3 ps
     - +6.4 ps
     - 0.47%
   * - the builds of 13d67eb and fa1a591 (checks derated too)
     - +14.9 ps
     - +6.0 ps
     - 0.42%

Flat timing's parasitics
------------------------

``make flat_sta_cases`` runs the flat timing and clock report scripts on hand-made
netlists, SPEFs and a small database of ASAP7 cells (``tests/cases/flat_parasitics``).
With the previous ``flat_load.tcl``, the cases with a missing net, a renamed net,
another design's SPEF and the damaged copy all gave ``flat_sta: PASS``; the renamed
net printed ``Warning 1650 ... net net7 not found`` and still passed. Now::

   missing_net: FAIL parasitics: 4 loaded nets have no parasitics, among them u_rbuf0/data_reg/QN, ...
   other_design: FAIL parasitics: .../SS.spef names design tru_drain, not tru_rbuf, so it was not read for u_rbuf0 (tru_rbuf)
   renamed_net: FAIL parasitics: read_spef gave 1 warning on .../SS.spef for u_rbuf0 (tru_rbuf), so the SPEF does not match the netlist
   clock_missing_net: FAIL parasitics: 1 loaded nets have no parasitics, among them data_reg/QN
   flat_parasitics: PASS, 13 cases

The rule has not yet been run on a whole build's netlists and SPEFs.

The placement of fa1a591 (``runs/pictures/tru_drain_place_fa1a591.png``, written by
``flow/picture.tcl``) shows the macro on the south edge with its cell-free channel to
the west, and the cell-free strip along the east edge.

The drain's detailed route and ECO stage
----------------------------------------

With fa1a591 the route stage ended with no marker: the detailed route left 22,065
violations after its first pass, 3,301 after the second, 85 after the seventh and none
at the end, in 4,050 s at 8 threads (4,817 s at 6 threads in the scratch run, which
gave the same figures to that point). After extraction the stage read::

   route: 37478 cells, hold buffers 7.5% of the cell area, SLVT 2.3% of the cells
   route: slow setup wns -34.1 ps tns -1796.1 ps, hold wns 13.8 ps tns 0.0 ps
   route: fast setup wns 61.2 ps tns 0.0 ps, hold wns -8.8 ps tns -8.8 ps

with ``scan_en`` free: the worst endpoints are the scan enable pins of the
``lane_data`` registers, which sign-off holds by case analysis in both modes.

The ECO stage then died in its first round::

   eco: 281 cells changed, 2659 nets touched, 2484 wires removed
   Signal 11 received
    2# odb::dbWire::append(odb::dbWire*, bool) in /usr/local/bin/openroad.bin

The stage copies each routed clock trunk onto a shadow net before its incremental
global route and gives a trunk that loses its wires the copy back. The shadows were
made after the pin counts that mark touched nets, so the stage took them for new nets
and removed their wires (54 of the 2,484), and the first trunk that lost its wires,
``clknet_2_1__leaf_u_return.emit_clk``, got an empty copy. ce39004 keeps the shadows
out of the touched nets; the copy of that trunk still came out of the incremental
global route without wires (FLW 273), for a reason not established. 4e82a56 routes
such a trunk from its global route with the other nets.

With 4e82a56 the ECO stage's first round went on: seven trunks lost their wires and
their copies and were routed again, and its detailed route, over the 2,605 touched nets
and those trunks, left 17,018 violations after its first pass and 3,734 after its
second. The session's runs ended there, so the drain's ECO, final stage and sign-off
were not seen, and neither was any stage of the top.

The drain's ECO stage in the next session's build
-------------------------------------------------

The next session continued the same build (every stage up to the drain's routing
stage up to date with 4e82a56). ``tru_rbuf`` gave SIGNOFF PASS again after each
change of the ECO stage below (29 passed; its ECO stage touched 407 nets and routed
them incrementally to 0 markers in 15 passes).

The drain's first ECO round read, with the routing stage's extraction::

   eco before: slow setup wns -19.8 ps tns -834.3 ps, hold wns 22.1 ps tns 0.0 ps
   eco before: fast setup wns 73.9 ps tns 0.0 ps, hold wns -3.6 ps tns -26.2 ps

Its repair (setup to a 20 ps margin, hold to 8 ps) changed 281 cells: 175 new
(120 delay cells, of them 76 ``HB4xp67`` in the south-east corner; 46 slew buffers),
106 resized, of which 85 only took another threshold voltage. Its incremental
detailed route of the 2,605 touched nets left, after passes 0 to 8::

   17018  3734  2724  1940  1612  1350  1244  1141  1058

and was stopped after 40 minutes. 09fb051 sends a change of more than 2,000 touched
nets to the session that routes the level whole; that whole route of the legalized
database left, after passes 0 to 13::

   25082  4346  3091  1493  1183  980  849  798  710  681  490  439  408  330

where the routing stage's whole route of the same placement without those cells had
left 22,065, 3,301, 2,226, 508, 192, 126 and 85 after passes 0 to 6 and none at the
end. The last passes took about 10 minutes each, and it was stopped after 100
minutes. The cell area in 5 um bins of the legalized database, summed from the
instances' boxes, shows where: the column
x = 50 to 55 um, the return-data registers beside the east pins, stands at 91 to
101% from y = 0 to 70 um, and the new cells raised the column west of it from about
63% to 69 to 74% over y = 5 to 25 um.

The column is not dense after global placement (64 to 78% there at x = 50 to
55 um); it fills at the clock tree stage, whose hold repair puts 2,395 of its
``HB4xp67`` delay cells at x >= 50 um. Traced from their inputs in ``cts.odb``, 993
of them are driven by an ``rs_data`` port and 740 by an input buffer, so most of them
hold the return-data inputs, whose minimum input delay is -20.5 ps against the mean
register arrival (the 5% early derate on about 250 ps of unshared clock branch and
the 8 ps hold uncertainty, so that a station register of the top clocked early still
meets hold); 367 follow ``captured`` registers and 191 ``lane_data`` registers.
Where those inputs' hold is met (in the drain beside its pins, or in the top, whose
stations stand in the 12 um channel beside the drain) is the drain's routing
problem, not the ECO's few cells.

A scratch trial at 4 threads from the build's synthesis, with the minimum input
delay of ``rs_*`` at -5 ps instead of -20.5 ps (a credit of 15.5 ps for the station's
clock-to-output) and everything else as HEAD, ran the floorplan to the clock tree
stage::

   cts: 36564 cells, hold buffers 6.3% of the cell area, SLVT 2.2% of the cells
   cts: slow setup wns 14.8 ps tns 0.0 ps, hold wns 17.1 ps tns 0.0 ps

against 37,173 cells and 7.3% in the build. 1,819 delay cells stood at x >= 50 um
(2,395 in the build): the second cell behind the input buffer mostly went (140
against 740), but 1,016 ports still drive one each. So a credit of that size takes
about a quarter of the column's delay cells away. A second trial with +15 ps there
still left 1,679 delay cells at x >= 50 um and one on each of the 1,016 ports. Its
hold path from ``rs_data[5]`` at FF, with the clock tree stage's database and
placement parasitics, shows why::

   147.5 ^ ev_quad_accept$_SDFF_PN0_/CLK     (the mean-arrival reference)
   162.5 v input external delay              (+15 ps)
   207.6 v hold5379/Y (HB4xp67_ASAP7_75t_R)  44.3 ps
   220.8 v input719/Y (BUFx2_ASAP7_75t_L)
   183.5 ^ u_return.g_return[0].captured[5]$_DFF_P_/CLK
   197.5   data required time (8.0 uncertainty, 6.0 hold)
    23.4   slack (MET)

The ``captured`` registers sit behind the return clock gates, and the tree builder's
level balancing (``-balance_levels``) puts three ``BUFx12`` delay buffers ahead of
the gate (``delaybuf_0_clk`` to ``delaybuf_2_clk``, about 51 ps), so at FF these
registers are clocked 36 ps after the early arrival of the reference register that
the input delay counts from. (Read later with the fast corner alone, the build's four
capture groups came 11 ps before to 5 ps after the late-derated register mean; the
rest of the 36 ps is the early and late derate on the whole clock path, which a
reference pin gets no pessimism removal for.)

A third trial (from the build's ``place.odb``, 8 threads, HEAD's constraints) fed
each return clock gate from the net ahead of its delay buffers right after the tree
builder and removed four of the six buffers that were left without loads (two stayed,
driving nothing). At FF the ``captured`` registers then came 15 to 32 ps before the
mean (139.0 ps against 153.9 ps with both corners loaded, 171.2 ps with FF alone) and
the path from ``rs_data[5]`` needed about 7 ps of delay instead of 50, but the clock
tree stage's hold repair still put one ``HB4xp67`` (43 ps) on each of the 1,016
ports, and the paths out of the ``captured`` registers, now launched early, took 580
delay cells against 367: 2,103 delay cells at x >= 50 um, 37,153 cells in all, hold
buffers 7.3%, setup +10.3 ps. So moving those registers' clock alone does not empty
the column; with it, about 7 ps more of input credit or an earlier capture would
take the port cells away, and the paths out of the registers need their own margin.
None of the trials was routed.

Two trials of the routing stage in a scratch build at 4 threads did not help: one
site of placement padding on the 1,024 ``captured`` registers before global
placement gave a database identical to the build's through the clock tree stage, and
a routing-stage hold margin of 18 ps instead of 10 on the drain put in 2,685 delay
cells and its global route then failed with overflow (GRT-0116).

The ECO stage now repairs the drain's hold to 4 ps, its rounds' floor, and leaves a
cell swapped to another threshold voltage with its wires (the kit's LVT, RVT and SLVT
views of a cell differ only in the implant layer). The first round then changed 211
cells, 126 of them with a new footprint or place, and touched 1,205 nets; its
incremental route left 11,159 and 2,013 markers after its first two passes and then
stopped on a pin without access point (DRT-1231,
``u_return.lane_data[452]$_DFF_P_/SI``), so the level went to the whole reroute,
which left, after passes 0 to 31::

   23986  3850  2559  946  753  583  540  461  430  360  270  177  132  89  78  70
   70  65  47  45  43  43  14  14  14  14  14  12  12  12  12  12

that is 12 markers after about two hours, the last passes about 90 s each; it
stood at 9 markers from pass 32 to pass 43, about three minutes a pass, when this
record was last written. The session's record ends there: the drain's ECO, final stage and sign-off were not
seen, nor any stage of the top in the build.

The top's floorplan with the wider drain
----------------------------------------

In a scratch build of the top from the build's synthesis, with the return buffer's
views of the build and the drain's written from its routing stage's database
(``ABSTRACT_SOURCE=route``), the top's stages ran up to the routing stage's repair
at 4 threads and were then stopped, before detailed routing::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 372.708 160.380 ) um
   place: worst slack -6.6 ps, tns -101.5 ps
   cts: slow setup wns 11.3 ps tns 0.0 ps, hold wns -155.0 ps tns -26145.0 ps
   global route: slow setup wns 12.4 ps tns 0.0 ps, hold wns 7.1 ps tns 0.0 ps
   global route: fast setup wns 227.8 ps tns 0.0 ps, hold wns -8.8 ps tns -11.4 ps

The outline's bounding box is 59,775 um2 against the goal of 59,800. The placement's
worst paths end on scan enable pins, which the flow leaves free; the tree stage does
not repair hold at the top; both global routes had no overflow. These are estimates
on views that the drain's ECO and final stages will change; the top has not been
built in the build itself.

What was not run: sign-off of ``tru_drain`` and ``tru_top`` on HEAD, flat timing,
``make checks`` and ``make handoff`` on HEAD's layout.

The return-data column: port delay cells, station credit and gate feeds
----------------------------------------------------------------------

Three changes, tried at the clock tree stage first, empty the column (784a400):

- the 1,024 ``rs_data`` port buffers are ``HB4xp67`` delay cells, named
  ``hold_port<n>`` and counted as hold buffers, so that global placement makes room
  for them;
- ``rs_*`` and ``qa_*`` come straight from a station register, and no flop of the
  kit switches its output sooner than 21 ps after its clock at FF with the early
  derate (the fastest table entry, ``DFFHQNx1`` in SLVT, is 22.3 ps; the top's
  stations are ``SDFHx1`` in LVT, 26.8 ps), so their minimum input delay takes 20 ps
  back: -0.5 ps instead of -20.5 ps;
- the return, assembly and emit gates are fed from the free tree net that clocks
  their registers 30, 40 and 15 ps ahead of the register mean at the slow corner,
  and the level-balancing buffers left without a load are removed.

The trials ran at 4 threads from the build's placement (A to C, clock tree stage
only) or from its power grid (D to F, global placement on), each with the new
constraints. "East" counts the repair's delay cells at x >= 50 um, the port delay
cells not included; "column" gives the 5 x 5 um bins at x = 50 to 55 um over 90%
cell area and the fullest::

   trial                                 cells   hold buffers  east   column        setup
   build (none of the three)             37,173  7.3%          2,395  12, 98%
   A  credit                             36,421  6.0%          1,678                +14.8
   B  credit, gates 30/40                36,600  6.3%          1,723                +14.5
   C  credit, gates 30/40/15             36,213  5.7%          1,694                +14.5
   D  port delay cells, credit, 30/40    35,720  6.6%            607   0, 89%       +10.1
   E  as D, and emit 15                  35,430  6.1%            603   1, 92%       +12.6
   F  port delay cells, credit           35,817  6.8%            919   3, 94%       +9.3

(The hold-buffer share of D to F counts the port delay cells.) E is the build's
setting. Its gate feeds did not all reach their targets: the search for return
group 0 went back, in its third pass, to a net that clocks the group 17 ps after the
target, and the drain's macro read branch swapped between two nets 27 ps early and
24 ps late of its target and kept the late one. In the build, where the read branch
keeps the closest of its feeds (E kept its last, the early one), the clock tree stage
gave E's cells, hold buffers and column (35,430 cells, 6.1%, one bin at 92%), setup
+8.5 ps and fast hold +8.1 ps, and global route had no overflow (setup -12.9 ps on the free scan
enable, fast hold +6.8 ps after repair).

The build then ran on from the drain's floorplan (cadcec4; the return buffer from
its global placement, whose script had changed). The drain's routing stage ended with
0 markers after 3,443 s (setup -29.8 ps on ``front_banks`` paths, fast hold +6.7 ps),
and its ECO stage ran its three rounds::

   round 1: before: slow setup -43.4 ps, fast hold -0.6 ps; 50 cells changed, 515 nets
            incremental route stopped (DRT-1231, g_warp[0].u_warp.entry_1[53]/SE)
            whole reroute: 0 markers after 2,324 s; setup -86.5 ps, hold +0.1 ps
   round 2: 37 cells changed, 383 nets; incremental route ... whole reroute (DRT-1231)
            before round 3: setup +4.9 ps, hold +4.1 ps
   round 3: 1 cell changed; 0 markers; setup +4.0 ps (+22.1 ps with scan_en at 0),
            fast hold +4.1 ps, no slew miss

The -86.5 ps after the first whole reroute ran through ``wire8149``, an ``HB1xp67``
that the first round's repair had put in as a wire repeater (29.4 fF, 561 ps of slew
behind it); the HB delay cells are free for the whole flow, not only for hold repair.
The drain's sign-off run then passed every check but ``record`` (28 passed; setup
+3.4 ps, hold +4.1 ps, IR drop 0.45%, port register skew 36.9 ps against 45.5 ps,
register clock skew 82.4 ps, clock slew 30.1 ps at TT): its synthesized cells
(31,042) and core area (9,204.3 um2) differ from release 1.2's record (29,702;
8,935.6 um2) by the new RTL and the wider outline. The return buffer gave SIGNOFF PASS
(29 passed; setup +19.4 ps, hold +7.5 ps). CI at 96dfd03 had failed the drain's
early ``sdc`` check (the SDC's -0.5 ps against the sign-off configuration's general
entry of -20.5 ps); cadcec4 names ``rs_*`` and ``qa_*`` in entries ahead of it.
Run again with ``--record`` on the same layout (4 cores), the drain gave SIGNOFF PASS
(28 passed, ``record`` writing its figures to ``runs/signoff.csv`` instead of comparing
them), with the same figures.

The routed layouts of this build, drawn by ``make tru_drain.picture_final`` and
``make tru_top.picture_final`` (``flow/picture_final.tcl``):
``runs/pictures/tru_drain_final_cadcec4.png`` and
``runs/pictures/tru_top_final_cadcec4.png``. The top's floorplan drew the outline of
372.708 x 160.380 um; its routing stage ended with 0 markers after 2,067 s (setup
+32.5 ps, fast hold -10.0 ps), and its ECO stage (two sessions, 89 and then 10 delay
cells) ended with 0 markers, setup +16.4 ps and fast hold +8.1 ps.

The top's sign-off run in that ``make signoff`` (10 cores) passed 29 checks and failed
``levels`` alone, since it read the drain's first run, which had failed ``record``
(setup +16.4 ps, hold +8.1 ps, IR drop 1.71%, register skew 77.8 ps, port register
skew 26.4 ps, clock slew 35.4 ps at TT, 94.3 mW). ``make checks`` then passed the
design metrics of both partitions, their reset and scan checks, the top's scan check
and the return buffer's clock report, and failed the drain's clock report at SS::

   FAIL skew/clk: 113.6 ps, from 230.5 ps at u_return.lane_data[295]$_DFF_P_/CLK
        to 344.1 ps at u_metadata.u_macro/rclk, limit 100 ps

after which make started nothing more: flat timing, the top's clock report and reset
check were not run. ``make tru_top.design_metrics`` run by itself afterwards passed
(hold buffers 6.82%, widest channel 12.000 um, SLVT 3.3%).

Run by themselves after the drain's sign-off run was repeated with ``--record`` into
its default folder (SIGNOFF PASS, 28 passed): ``make flat_sta CHECK_STAGE=final``
(8 threads) passed in both modes at SS and FF (func setup +10.4 ps, hold +13.0 ps at
SS and +4.1 ps at FF; worst hold through the drain's 1,097 input pins +36.0 ps, the
return buffers' outputs +7.7 ps), and ``make tru_top.clock_report tru_top.reset_x``
passed. ``make flat_clock`` and ``make handoff`` were not run.
The top's ``levels`` check alone (``signoff run --only levels``, its own folder) then
passed against both partitions' runs (SIGNOFF PARTIAL, 1 passed); the top's whole
sign-off run was not repeated.

The drain's register skew: clock feeds tried by timing, and no delay cells as repeaters
------------------------------------------------------------------------------------------

On the build of cadcec4 the drain's clock report at SS, read again with a script of
its own loading (the same database and sign-off SPEF), put the registers' mean at
286.9 ps and the metadata macro's read clock pin at 344.1 ps, 57 ps after it, where
the clock tree stage aims at 20 ps after it. The lane registers (mean 245.1 ps, from
230.5 ps) and the write registers (274.6 ps) sat where their gates' advances put them;
the registers alone spread from 230.5 to 319.2 ps (88.7 ps). The read address into the
macro kept 57.3 ps of setup slack there. At the clock tree stage the read branch's
search had swapped between two feeds, one level of the tree apart::

   pass 1  clknet_3_2_0_clk_regs at 207.9 ps   pins at 269.5 ps   target 296.7 ps
   pass 2  clknet_4_4__leaf_clk_regs at 250.3  pins at 320.5 ps
   pass 3  clknet_3_2_0_clk_regs               pins at 269.5 ps
   kept    clknet_4_4__leaf_clk_regs           pins at 320.5 ps (24 ps late)

and routing added 14 ps more to the branch than to the registers. The tree's levels
stand about 40 ps apart, so no feed alone lands within 20 ps of every target.

2924f6e replaces the gate feed and macro branch searches by one
(``feed_clock_input`` in ``flow/cts.tcl``): it ranks the free tree nets by predicted
arrival, tries the two best below the target, the best above it and the present feed
by timing, keeps the closest (an early miss counting half) and pads an early feed with
``pad_clock_path``. On the drain's placement of cadcec4 (clock tree stage 430 s,
against 196 s)::

   return gates 0-3        240.8 / 249.9 / 243.8 / 252.0 ps   targets 248.4 / 247.8 / 246.7 / 246.2 ps
   assembly gate           236.0 ps                            target 232.0 ps
   emit gate               246.3 ps                            target 252.1 ps
   macro write branch      236.4 ps                            target 237.7 ps
   macro read branch       285.8 ps (clknet_3_2_0_clk_regs and one BUFx12 pad)   target 287.8 ps

The return buffer's branches came to 200.4 ps (target 200.5 ps, write) and 220.6 ps
(220.9 ps, read). In the ``make signoff`` of 2924f6e (continued build) the return
buffer's clock tree, routing and ECO stages ran again, and its sign-off run gave
SIGNOFF PASS (29 passed; setup +19.4 ps, hold +7.5 ps at FF, IR drop 0.42%, port
register skew 10.1 ps, clock slew 38.8 ps at TT). The drain's routing stage ended with
0 markers after 2,736 s (setup -14.8 ps, fast hold +3.4 ps). Its ECO stage then
failed::

   round 1: 74 cells changed, 746 nets; incremental route stopped on DRT-1231
            (rf_wr_data[216]/SI, u_return.lane_data[629]/SI)
            whole reroute: 0 markers after 2,306 s; repair: 80 cells changed
            end of round: setup -13.0 ps (-7.3 ps with scan_en at 0), fast hold -2.1 ps,
            30 slew misses (worst 445.5 ps against 320 ps, at and behind BUFx2
            repeaters of the same repair)
   round 2: 23 cells changed; DRT-1231 (g_warp[0].u_warp.entry_1[53]/SE, the pin that
            stopped round 1 of the cadcec4 build too)
            whole reroute: 1 marker after 2,485 s; two reroutes of the marked net left
            2 M4 shorts of net7836 against u_metadata.u_macro (x 37.86-37.96 um,
            y 11.0 and 19.4 um); stage failed after 4,251 s

net7836 joins two ``HB1xp67`` repeaters that the first round's slew repair put on a net
across the macro (x 23.3 um and 44.4 um; the macro spans x 29.7 to 38.1 um); the
database that round 2 handed to its whole reroute held 24 ``HB1xp67`` among its 199
repeaters named ``wire*``. The first reroute of the cadcec4 build had met an
``HB1xp67`` repeater at -86.5 ps of setup. e1f4558 keeps the HB delay cells out of the
ECO's slew and setup repair at every level, as the top already did; they stay free for
hold repair. The ECO stages of both partitions were then run again from their routing
stages.

On e1f4558 the return buffer's ECO stage ran one round (fast hold +6.8 ps, setup
+21.0 ps, no slew miss), and its sign-off run gave SIGNOFF PASS (29 passed; setup
+19.2 ps, hold +7.5 ps at FF, IR drop 0.42%, port register skew 10.4 ps, clock slew
38.8 ps at TT).

The drain's ECO stage on e1f4558 (from its routing stage of 2924f6e): round 1 changed
74 cells (744 nets), its incremental route stopped on DRT-1231 at
``rf_wr_data[216]/SI`` as on 2924f6e, and the whole reroute in the new session fell
from 18,592 markers to 9 by its 13th pass, and stayed between 5 and 9 up to its 43rd
(of 64), one to two minutes a pass, where the whole reroutes of 2924f6e reached 0 and
1 marker. The session was still running when this was written.

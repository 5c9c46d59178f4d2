The routed top on the new partitions and H-tree
================================================

The top of commit d4ef714 had reached its clock tree stage. Its routing stage and the
two builds after it stopped or missed for three causes, each fixed at its cause before
the next build. Every build here used the same partitions: ``tru_rbuf`` finished from its
ECO stage and ``tru_drain`` finished from its routed database, both of commit 310c5a7.

Global routing stopped on one leaf-tree net (commit 5492775)
-------------------------------------------------------------

The routing stage's second global route, after the repair that follows legalization,
stopped with GRT-0232. Its congestion report names one tile and one net::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_steer3.data_clk
        comment: capacity:15 usage:200 overflow:185
        bbox = (274.1700, 90.0600) - (274.7400, 90.6300) on Layer -

The net is the root of one gated leaf tree: a BUFx12 driving 16 BUFx16f clustered
within 17 by 4 um in the channel between the arms, and it carried the tree builder's
double-spacing rule. ``flow/tru_top/clock_layers.tcl`` already routes such inner
leaf-tree nets as signals; it now takes their rule off too (commit 6afeb4e). The next
build routed with no overflow and 0 router markers.

A leaf net 153 um long (commit 6afeb4e)
---------------------------------------

The routed top of 6afeb4e passed setup (+17.1 ps at SS) and IR (1.28% VDD, 1.58% VSS)
in a sign-off run of some checks (``--only``), and failed the clock slew limit::

    fail slew/func/TT 92.26 ps (at most 60), quad_data[395]$_DFF_P_/CLK; 27 of 3937 pins over
    fail hold/func/FF -0.014472 ns (at least 0), qr_data[18] to quad_data[18]$_DFF_P_/D; 12 of 9598 endpoints miss

The quad input's 521 registers lie in a line about 150 um long in the channel between
the arms. The tree builder clustered them by 30, and one leaf net
(``clknet_leaf_16_u_quad_input.data_clk``, 31 pins) spanned 153 um, although the
clusters were asked to stay within 20 um. Its registers were also clocked late, which is
where the hold misses were. The leaf trees are now built with clusters of at most 12
(``flow/htree.tcl``, commit 1e5e322); the longest quad input leaf then spans 77 um.

The routing stage crashed in the leaf balance (commit 1e5e322)
---------------------------------------------------------------

With the new clusters the balance at global route took a pad buffer off a late group,
and the next estimate with the global routes crashed (signal 11 in
``dbNet::getNonDefaultRule``): the buffer's net was destroyed while the global router
still held its route. The balance now routes globally again whenever it removes or adds
a pad (``flow/tru_top/leaf_balance.tcl``, commit d7d4c02).

The routed top of d7d4c02
-------------------------

Routing stage (flow's extraction, scan enable free)::

    global route: slow setup wns -42.3 ps tns -167.0 ps, hold wns 16.9 ps tns 0.0 ps
    global route: fast setup wns 194.4 ps tns 0.0 ps, hold wns 2.4 ps tns 0.0 ps
    route: slow setup wns -10.9 ps tns -10.9 ps, hold wns 10.9 ps tns 0.0 ps
    route: fast setup wns 191.4 ps tns 0.0 ps, hold wns -2.6 ps tns -3.0 ps
    route: done in 2103 s, 0 violations

The setup misses of the flow's own report are scan enable paths, which the flow times at
the functional period with ``scan_en`` free; sign-off holds it in each mode.

Sign-off, timing and clock checks only (``--only``, build/so_top_b)::

    PASS  clocks       16 of 16 items passed
    fail hold/func/FF -0.00416 ns (at least 0), qr_data[38] to quad_data[38]$_DFF_P_/D; 2 of 9598 endpoints miss
    fail slew/func/SS 5 pins over; worst steer_data[403]$_DFF_P_/D 0.3549 ns (at most 0.32)
    setup at SS +2.6 ps; clock slew 54.7 ps; port skew 15.0 ps

The whole sign-off run of this top is in ``runs/signoff_tru_top.rst``.

What is left at the top
-----------------------

The top has no post-route ECO stage: its routing stage repairs hold with 10 ps of
margin at global route and repairs no slew after its last global route. The two hold
misses and five slew misses above are what detailed routing and sign-off's extraction
took from that margin. ``flow/eco.tcl`` serves the partitions only; a top ECO would need
the top's layer ranges, the partitions read as cells by the global router and the
leaf-tree nets demoted, as the routing stage does.

The drain's ECO stage
---------------------

The drain's ECO stage ran on its routed database of commit 310c5a7 with the stage of
that commit. Its repair ended clean in the flow's timing (setup +0.8 ps beyond its 5 ps
margin, 66 hold buffers), and then::

    eco: 106 cells changed, 1147 nets touched, 1070 wires removed
    eco: no access point on g_warp\[12\].u_warp.entry_1\[23\]$_DFFE_PP_/SE, net net4491 is routed again
    eco: no access point on write_info\[37\]$_DFF_P_/SI, net net8641 is routed again
    eco: detailed route done after 3249 s with 3480 violations
    eco: round 1 routed 29535 nets again, 3480 violations after 6301 s
    eco: whole partition routed again, 37809 nets, 3480 violations after 9060 s
    [ERROR FLW-0242] 3480 routing violations remain after the ECO.

The markers (shorts, end-of-line keep-outs and spacing on M2 to M4, between nets)
lie on the router's tile edges, every 3.99 um (seven global-route tiles) in x and in y,
and every route of the session, the whole reroute included, left the same 3,480. A
probe that read the routed database, took the wires off the 21 nets with a
non-default rule only and routed them again stopped with DRT-1231, a pin without an
access point, with no cell changed. The router computes each pin's access points once
a session, and in a session that read a routed database it computes them among the
wires still there; the drain's routing stage had routed from a database with no wires
and ended with 0 markers. ``flow/eco.tcl`` now writes the legalized database without
signal wires and routes it whole in a new session when the incremental route stops
or leaves a marker; the in-session marker round is gone. When this was written
that path was running on a copy of the drain outside the build. The return buffer's
ECO, run again with the new stage, took the incremental path as before and ended with
0 markers and the same flow setup slack (+4.7 ps). On the copy of the drain the new
stage stopped on DRT-1231 after the repair, wrote the database without wires and
routed it whole in a new session::

    eco: the detailed route stopped: DRT-1231
    eco: 36662 wires removed, the partition is routed whole in a new session
    eco: whole partition routed again in a new session, 0 violations after 3288 s
    eco: slow setup wns -89.4 ps tns -220.0 ps with scan_en at 0
    eco: fast setup wns 106.3 ps tns 0.0 ps, hold wns -0.2 ps tns -0.2 ps

The routing is clean, but the repair had been made on the old routes, and the new ones
took 90 ps from three ``rs_data`` inputs into ``u_return.g_return[3].captured`` (the
paths through two delay cells) and up to 18 ps from a few others. The new session
computes the pins' access points before any wire exists, so a repair and an
incremental route in that session should route as the return buffer's did. That round
is now part of the stage (commit 35a3e70). The return buffer's ECO stage, run with that
commit, wrote an ``eco.odb`` byte for byte equal to the one its final database was built
from (the final stage's input hash did not change), so ``tru_rbuf``'s figures stand for
the stage as committed. The drain has not yet been built with it.

The drain built with the committed stage
----------------------------------------

``make tru_drain.eco`` at commit 0b757b8 (8 threads), from the routed database of
310c5a7::

    eco: the detailed route stopped: DRT-1231
    eco: 36662 wires removed, the partition is routed whole in a new session
    eco: whole partition routed again in a new session, 0 violations after 2275 s
    eco: 98 cells changed, 1165 nets touched, 1085 wires removed
    eco: detailed route done after 3657 s with 0 violations
    eco: slow setup wns 6.3 ps tns 0.0 ps with scan_en at 0
    eco: fast setup wns 104.1 ps tns 0.0 ps, hold wns 7.8 ps tns 0.0 ps

The incremental route of the second repair, in the session that routed the partition
from no wires, ended with 0 markers, as the access-point cause predicts. The drain was
then finished from this database and its views written again. Its whole sign-off run
(``--record``) reads SIGNOFF FAIL on slack alone, which now has its own row::

    FAIL  slack        35 of 36 items passed
      setup/func/SS -0.005154 ns (at least 0), alloc_valid to alloc_slot[0]$_SDFF_PN0_/D; 4 of 15330 endpoints miss
    hold at FF +7.8 ps, electrical, clocks (port skew 28.3 ps), IR 0.45%, DRC, LVS pass

against setup -57.5 ps, hold -1.8 ps and slew on 20 pins before. The flow read the
allocation path 11 ps better than sign-off; the ECO's setup margin of 5 ps did not cover
it. The top of d7d4c02 was built on the drain before this ECO; the top is being rebuilt
on the new drain and has no figure from it yet.

The top on the new drain: first look
------------------------------------

The drain's regenerated abstract changed the top's floorplan inputs, so the top was
rebuilt from its floorplan at commit 6eb4bfe. Its clock tree stage met timing (setup
+6.1 ps, hold +7.4 ps at FF); its global route after repair did not::

    global route: slow setup wns -101.2 ps tns -4888.1 ps, hold wns -7.0 ps tns -9.1 ps
    global route: fast setup wns 109.0 ps tns 0.0 ps, hold wns -52.8 ps tns -6054.2 ps

The setup misses are the event counters. The new drain's view gives ``clk`` to
``ev_alloc`` 654 ps at SS for a small load, against 416 ps for ``ev_bank_stall``: in
the drain, ``ev_alloc``'s register drives an inverter and a BUFx2 that carries 32 fF
(212 ps of slew), 447 ps after its clock, which still meets the drain's own output
budget by 27.7 ps. The top then spends 379 ps from the drain's pin to ``counters[186]``
through two wire buffers and six gates of the counter logic, with no station register
in front of the counters, so the two shares no longer fit the period once the drain
uses its own. The budget table calls the far end of every ``ev_*`` bus "top logic";
a station register for the events at the top, or a drain output budget that leaves
room for that logic, is the fix at the cause. The hold misses at the drain's
``rf_busy`` and ``alloc_*`` inputs were not looked into. No figure of the README comes
from this build.

The cause of the first look's misses: the H-tree's west branch detoured
-----------------------------------------------------------------------

The reading above was wrong. The routing stage was run again to the end of its global
routes on the same clock tree checkpoint (4 threads; its figures equal those of the
first look), with the arrival at ``u_drain/clk`` printed after every step at SS,
nominal:

.. list-table::
   :header-rows: 1

   * - step of the routing stage
     - ``u_drain/clk``
     - ``u_rbuf0/clk``
   * - placement estimate after the tree
     - 168.9 ps
     - 168.5 ps
   * - first global route
     - 159.2 ps
     - 158.7 ps
   * - repair, legalization, first pass's global route
     - 161.1 ps
     - 160.6 ps
   * - repair, legalization, second pass's global route
     - 265.4 ps
     - 264.9 ps

Every partition's clock pin came 104 ps later after the second pass's global route,
while the top's own registers, which hang on the trunk ahead of the branch point, did
not move. The chain to the pins was the same four H-tree buffers at the same places;
the branch net ``clknet_htree_centre`` from the branch point (129, 90 um) to the hubs
had 61.9 fF against 26 fF with the placement estimate, and the west hub's stage took
146 ps against 36 ps. Its global-route guides run from the branch point east to
x = 191 um, down M7 to y = 35 um over ``u_rbuf2``, west on M6 to x = 75 um and up M7 to
the west hub at (72, 88 um): 351 um of wire for 128 um between the pins. M6 in the
channel between the arms and over the return buffers' upper halves is full of the
``rs_data`` bus, and the router's rip-up rounds moved the double-spaced branch out of
it. With the pins 104 ps late, the drain's event outputs launched late into the top's
counters (setup -101.2 ps) and the top's launches into the drain's inputs met a late
capture (hold -52.8 ps at FF). After the first pass's repair, with the branch still
direct, the same counter paths had met (worst setup +7.5 ps, hold +10.0 ps).

Fix: the routing stage now routes the H-tree's fixed branches first, in a session of
its own (``flow/tru_top/htree_preroute.tcl``): the nets of the H-tree's rule whose every
pin sits on a cell that legalization does not move (the branch net and the two hub
nets). Every other net is hidden from the routers meanwhile. The global router skips a
net that has wires and the detailed router keeps them, so every later global route
routes around the branches. A routed net has no global route, so the global-route
estimate gives it no wire at all (the clk pins read 91.5 ps at SS); the pre-route
session therefore writes each branch's extracted wire capacitance as a ``set_load``,
which the routing stage applies until its own extraction. In a trial on the same
checkpoint the branch net was routed on 131.7 um of M6 and 5.7 um of M7 (13.06 fF),
the west hub's net on 18.2 um of M6 and 21.7 um of M7 (3.89 fF), with 0 router
markers, and ``u_drain/clk`` read 113.3 ps at SS and 56.9 ps at FF with the loads
against 111.7 ps and 56.1 ps with the branches' extraction. The top's ECO stage keeps
the branches' wires unless their own pins change, and when it routes the top whole
again it routes the branches first in the same way.

The first build with the routed branches stopped before detailed routing on the
stage's own check that each branch kept its pins and wires (FLW-225). Printing the
branch net after every step of the stage showed its wires gone after the setup repair
that follows the first legalization, with its pins unchanged: a change at one of its
cells marks a net for the global router, which then destroys a net's detailed wires.
The branches and their cells are now ``dont_touch`` in the routing stage.

The same trial showed that the global-route estimate of these wires is pessimistic:
the branches alone, globally routed and estimated, gave ``u_drain/clk`` 154.7 ps at SS,
against 113.3 ps from their extraction.

The reset tree to the drain
---------------------------

Flat timing of the top of d7d4c02 missed setup by 57.2 ps from ``core_rst_n`` to the
drain's refill arbiter. The reset register stands at (191.5, 1.9 um) beside the
``rst_n`` pin; the drain's ``rst_n`` pin is on the drain's south edge at (36.8, 1.1 um),
155 um west. The reset net was one net for the top's logic and every partition, and
repair built one tree for it through the middle of the top: the drain's pin hung on a
BUFx24 at (70.7, 85.1 um), 577 um of wire and 7 repeaters from the register, 524 ps
after the register's clock pin against the 409 ps (45% of the period) that the drain's
constraints give the top for that input, and the last 84 um of wire into the drain
reached its first buffer with a slow edge (175 ps on that stage). The top's own timing
passed it, since the drain's view folds the drain's inside into one setup figure.

Fix: the placement stage now gives each partition's ``rst_n`` pin a branch of its own
(``flow/tru_top/reset_branches.tcl``), a line of BUFx4 repeaters from the net next to
the register with the pin's polarity, one every 40 um where the line crosses rows.
On the current top it put the drain's branch at 160 um with 4 repeaters and each
return buffer's at 130 to 167 um with 1 or 2.

The drain with 20 ps of ECO setup margin
----------------------------------------

The drain's ECO stage read its allocation path (``alloc_valid`` to the ``alloc_slot``
registers) at +6.3 ps where sign-off read -5.2 ps. With the stage's setup margin at
20 ps for the drain (commit 2606ba0, 4 threads, from the drain's routed database of
310c5a7), the first session's incremental route stopped on DRT-1231 as before, the
drain was routed whole in a new session (0 markers), repaired again there and routed
incrementally (0 markers)::

    eco: slow setup wns 20.2 ps tns 0.0 ps with scan_en at 0
    eco: fast setup wns 105.2 ps tns 0.0 ps, hold wns 5.6 ps tns 0.0 ps

Finished from it, its whole sign-off run (``--record``) ends::

    SIGNOFF PASS tru_drain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +7.1 ps at SS (func), hold +5.6 ps at FF, IR drop 0.45%, clock skew 49.8 ps
and port skew 27.8 ps. The pending row ``tru_drain:slack`` is gone. Its LEF abstract is
byte for byte the one of the drain before, so the top's floorplan did not change.

The return buffer's ECO stage, run again with the committed stage on its routed
database (4 threads), wrote an ``eco.odb`` byte for byte equal to the one its signed-off
database was finished from, so ``tru_rbuf``'s SIGNOFF PASS stands for the committed flow.
A version of the stage that kept the hold delay cells out of slew and setup repair at
every level gave the return buffer a different database (setup +5.3 ps in the flow
against +4.7 ps), so that rule is the top's alone.

The top rebuilt with its H-tree branches routed first
-----------------------------------------------------

The top was rebuilt from its placement at commit 2606ba0 (8 threads) on the partitions'
views of the drain of 0b757b8; its ECO stage, final stage and sign-off read the drain of
2606ba0, whose LEF is the same and whose timing views differ by the ECO's changes.

Placement: each partition's reset branch as above, worst slack +2.8 ps. The routing
stage's pre-route session routed the branch net on 131.7 um of M6 and 5.7 um of M7, the
hubs' nets on 40 um and 16 um, with 0 markers. The leaf balance, now reading the
partitions' clock pins at 140.8 ps (160.2 ps with the branches' global routes before),
took pads off the top's groups and brought all fifteen within 417.6 ps +8.1/-6.6 ps at
SS, nominal. The stage stopped twice on its own check that the branches kept their pins
and wires before detailed routing (FLW-225): the global router had dropped the wires of
the branch net and of the west hub's net during the setup repair after the first
legalization. The branch cells kept their masters and places, and ``dont_touch`` on the
nets and cells did not stop it; the cause was not found. With the shadow copy the stage
gives the two branches their routed wires back and ends with 0 markers::

    route: the H-tree branch clknet_htree_centre lost its wires in repair and gets its routed copy back
    route: the H-tree branch clknet_htree_hub_west lost its wires in repair and gets its routed copy back
    route: slow setup wns -29.5 ps tns -1052.0 ps, hold wns -5.8 ps tns -9.6 ps
    route: fast setup wns 179.3 ps tns 0.0 ps, hold wns -5.1 ps tns -20.6 ps
    route: done in 1978 s, 0 violations

The slow setup misses of the flow are all scan_en paths, which the flow leaves free and
sign-off holds by case analysis. The clock pins of the partitions read 419.6 ps mean at
the top's registers against 395 ps on the top of d7d4c02.

The top's ECO stage
~~~~~~~~~~~~~~~~~~~

A trial of the ECO stage on the routed top of d7d4c02 (4 threads, in a scratch build)
routed incrementally with 0 markers in 38 minutes, but its slew repair had put two
HB1xp67 delay cells on the 88 um net of ``qr_data[279]`` as repeaters: a net that
repair creates has no parasitics in the ECO until it is routed, and routed they drove
19 and 14 fF at 360 ps of slew (setup -153.2 ps). At the top the hold delay cells now
stay out of slew and setup repair.

The first run on the rebuilt top (round 1 alone) ended with 0 markers, setup -45.8 ps
and hold -9.0 ps: the tool's hold repair had put an HB4xp67 beside the ``qr_data[45]``
input port, where it took over 20 fF of wire (352 ps of slew). At the top hold is now
left to the stage's own delay cells, which stand beside the pins that they drive, where
30 ps of setup slack remain. The second run (round 1): setup +22.2 ps with scan_en at 0,
hold -11.1 ps at FF on two scan links (``quad_data[24]/SI``, ``steer_slot[12]/SI``)
that the reroute of their neighbours' nets changed after the stage had read them at
+4 ps or more, and 22 pins of the scan enable tree over 320 ps (up to 345 ps), which
the stage's slew repair could not see with scan_en held at 0. Finished from it, the
top's whole sign-off run ended::

    SIGNOFF FAIL tru_top (not signed off): 26 passed; failed: levels, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

with setup +22.9 ps, hold -11.1 ps, clock slew 52.4 ps at TT, port skew 20.3 ps and IR
drop 1.58%; levels failed only on its pending row (nothing failed under it: the drain
now passes), and record on the changed setup figure. The stage now repairs the top's
slew once with scan_en free, and checks its own result after extraction: while hold or
slew still misses, it runs another round on its own database in a new session, up to
three rounds. Round 2 was started by hand on round 1's database with the committed
script (``ECO_ROUND=2``); it ended with 0 markers, hold +4.1 ps at FF, setup +22.3 ps
with scan_en at 0, and 10 pins of the scan enable tree at 320.7 to 330.3 ps, and
started round 3 itself.

Round 3 ended as round 2 (hold +4.1 ps at FF, the same 10 slew pins: one 80-pin net,
``net5856``, driven by a BUFx24 beside the quad input registers, which the slew repair
did not split). The top was finished from it and its whole sign-off run (``--record``)
ended::

    SIGNOFF FAIL tru_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack failed only because nothing failed under its pending row for hold any more (setup
+25.6 ps, hold +4.1 ps). With the row gone, the whole run (``--record``) again ends::

    SIGNOFF OPEN tru_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Electrical is open on the 10 slew pins at FF (worst 330.3 ps). Levels passed. Clock report of this
build: tap spread 6.0 ps at SS and 5.3 ps at FF, insertion 457.6 ps, register skew
126.9 ps at SS (93.5 ps at FF) against 100 ps.

Flat timing of this build (``make flat_sta``): setup -6.4 ps at SS on one drain endpoint
(``new_quads[5]``), hold -2.4 ps at FF on the top's quad input registers, every
partition boundary's hold met (worst +19.1 ps at FF). The reset branch took the
-57.2 ps miss away. A first flat run read last day's netlists of both partitions from
``build/checks``, because their final databases had been touched after their sign-off
runs wrote the netlists that flat timing prefers, and reported -186.6 ps; the loader now
fails on a written netlist older than its database.

Scan enable slew
~~~~~~~~~~~~~~~~

The 10 slew pins all hung on ``net5856``: a BUFx24 beside the quad input registers drove
79 SE pins and buffer inputs over 28 x 7 um with 91 um of routed wire, 48 um of it on M3
and 28 um on M2. Its output slew was 21 ps, and the wire took the far pins to 330.3 ps
at FF::

    wire5857/Y    ^ 19.12:21.29 v 17.37:19.61
    clone3029/A   ^ 280.79:330.28 v 273.86:329.76

``repair_design`` buffers a net by its own wire estimate, under which the net stood
below the limit, so three rounds left it alone. The ECO stage now splits, before its
repair, each net with more than 16 loads whose extracted slew exceeds the limit less
15%: its loads go in order along the longer side of their box into equal groups, each
behind a BUFx4f at its centre (``flow/tru_top/slew_split.tcl``). One more round on the
top of 2606ba0 (``ECO_ROUND=2``, 8 threads, in a scratch build) split ``net5856`` into
five groups and routed with 0 markers:

.. list-table::
   :header-rows: 1

   * - top of 2606ba0
     - slew pins over 320 ps (FF)
     - worst slew
     - setup (SS)
     - hold (FF)
   * - ECO rounds 1 to 3
     - 10
     - 330.3 ps
     - +25.6 ps
     - +4.1 ps
   * - with the split round
     - 0
     - 294.1 ps (SS)
     - +25.6 ps
     - +4.1 ps

Finished from it, the top's whole sign-off run ended ``SIGNOFF FAIL ... failed:
electrical`` only because nothing failed under the pending row any more; with the row
removed it ended ``SIGNOFF PASS tru_top: 29 passed`` (``runs/signoff_tru_top.rst``).
The three levels now each have SIGNOFF PASS, on three different commits' builds.

Flat hold
~~~~~~~~~

Flat timing read the top's quad input registers 6.5 ps worse than the top's own run
(-2.4 ps against +4.1 ps at FF), and the ECO stage mended hold endpoints only to half
its 8 ps margin. At the top it now mends them to the whole margin. Flat timing of the
signed-off top above, which still had the old target, reads as before: setup -6.4 ps
(``u_drain/new_quads[5]``), hold -2.4 ps.

The top rebuilt on the new drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was rebuilt from synthesis at 8 threads in a scratch build, on the drain of
2606ba0 and the return buffer of 310c5a7, with the flow of 51bae0f (split, whole-margin
hold target, and one more balance step). Its register skew had come from two
``return_first_data`` registers that the tree builder hung on the first-level buffer
below the gate of ``u_return3_first``, clocked at 330.8 ps while the next earliest
cluster was at 373.6 ps and the latest at 457.6 ps. The routing stage's group balance
moves only each group's mean, so it now also pads every register cluster whose mean
comes more than 50 ps ahead of all the top's registers (``leaf_balance.tcl``)::

    balance: 2 registers on clknet_1_0__leaf_u_return3_first.data_clk at 338.5 ps against 425.9 ps for all, 3 pads, now 427.5 ps

The ECO stage ran two rounds by itself (setup -3.9 ps and hold -7.0 ps after round 1,
setup -0.9 ps and hold +6.9 ps after round 2, scan_en at 0, flow extraction). It then
stopped, since it repeated a round only on hold or slew. It now repeats on a setup
miss too, and a third round, started by hand with that stage (``ECO_ROUND=3``), ended
with setup +6.4 ps and hold +8.4 ps. Finished from it:

.. list-table::
   :header-rows: 1

   * - figure
     - top of 2606ba0, signed off
     - rebuilt top
     - limit
   * - register skew, SS / FF
     - 126.9 / 93.5 ps
     - 90.8 / 78.3 ps
     - 100 ps
   * - tap spread, SS / FF
     - 6.0 / 5.3 ps
     - 5.8 / 5.1 ps
     - 20 ps
   * - flat setup, SS
     - -6.4 ps (``u_drain/new_quads[5]``)
     - -2.9 ps (``alloc_slot[1]`` output), -0.5 ps (``counters[183]``)
     - 0 ps
   * - flat hold, FF
     - -2.4 ps
     - +0.2 ps
     - 0 ps
   * - hold buffers
     - 8.95%
     - **10.50%**
     - under 10%

The rebuilt top's whole sign-off run (``-j 4``, with the partitions' signed-off runs)
ended ``SIGNOFF PASS tru_top: 29 passed``, with setup +6.4 ps at SS, hold +6.7 ps at FF,
clock slew 30.3 ps at TT and port skew 30.5 ps. Its figures were not recorded in
``runs/signoff.csv``, which keeps those of the top above.

The rebuilt top has 2,771 hold buffers against 2,338. The routing stage's second hold
repair, after legalization, put in 448 (33 on the earlier build), most of them on the
``return_first_data`` registers that capture the return buffers' outputs (634 buffers
against 420): legalization over 60 um had left 116 ps of negative hold at FF where the
earlier build had 2.6 ps. The hold-buffer share is therefore open on this build.

Clean checkout
~~~~~~~~~~~~~~

A fresh clone of ef5acbf with an empty build started ``make -j3 THREADS=4
tru_rbuf.finish tru_drain.finish abstract tru_top.synth``. Its return buffer came out
byte for byte as the signed-off one (``route.odb``, ``eco.odb``, ``final.odb`` and the
views; the GDS differs only in its time stamp). Its drain did not: the drain's placement
was the same, but its clock tree stage, run here at 4 threads where the signed-off
drain had 8 up to routing, wrote a different database. One ECO round then left hold
-1.1 ps at FF and a scan link (``captured[252]`` of return port 0 to an INVx1 40 um
away) at 333.1 ps of slew, and that drain's sign-off failed electrical while slack
passed. Each level's thread count is now pinned in the makefile, and the ECO stage
repeats its round at every level while hold, setup or slew misses.

The clone was brought forward with ``git pull`` whenever no stage that reads a changed
file was running, and ``make -j3 SIGNOFF_CORES=3 signoff`` was started at 0ef5ef6. A
stage reruns when the content of its inputs changes, so that run rebuilds the ECO
stages and everything after them, and takes the earlier stages, whose inputs are the
same at ef5acbf and 0ef5ef6, as they were. The return buffer's sign-off run in it ended
``SIGNOFF PASS tru_rbuf: 29 passed``. The drain's first ECO round ended as before
(hold -1.1 ps, one slew pin), its second round stopped on DRT-1231 after 17 changed
cells, and the whole reroute that then followed in a new session was killed by the
kernel's out-of-memory handler (12.9 GB resident, beside a routing trial of the top),
which failed the make. It was started again at bc299fd, whose stage inputs are the same,
so the drain's ECO stage runs again from its first round.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` ran on a copy of the signed-off state (the top of "Scan enable slew",
the partitions of 310c5a7 and 2606ba0, their sign-off runs) and wrote all 36 views:
GDS, LEF, netlists and Liberty at SS, TT and FF of the three levels, SPEF of each level
at each corner, SDC of each level in ``func`` and ``shift``, and the top's integration
SDC at each corner (520 MB). Its last step, the manifest, stopped there on ``git
rev-parse HEAD``, because the copy was not a git checkout, so it has no manifest; in a
checkout the manifest names the commit.

Skew inside a gated group
~~~~~~~~~~~~~~~~~~~~~~~~~

On the rebuilt top the earliest and latest registers both sit in return groups:
clusters of ``u_return3_first`` at 377.6 ps, and of ``u_return0_first`` and
``u_return2_first`` at 462 to 468 ps, all at x = 70 um beside the drain, against a
mean of 429.2 ps (SS, sign-off parasitics). With placement estimates on the clock tree
stage's database the same groups spread over only 24 ps and 52 ps, so a balance of
the clusters inside a group by placement estimates would not see the spread that
routing gives them. The late clusters also need the most hold buffers, since they
capture the return buffers' outputs; this is the likely cause of the hold-buffer share
of 10.50%, and it is not fixed.

A trial balanced the clusters inside each group with the global routes: every cluster
more than 40 ps ahead of its group's latest got pads up to 20 ps from it, and the group
balance then took pads off the groups' roots (rebuilt top's clock tree database, routing
stage only, 8 threads, scratch build, not committed). It padded 48 clusters:

.. list-table::
   :header-rows: 1

   * - routing stage
     - rebuilt top
     - trial
   * - register arrivals, late, at SS (flow extraction)
     - 377.4 to 460.6 ps
     - 390.4 to 463.2 ps
   * - hold buffers inserted, first and second repair
     - 299 and 448
     - 475 and 238
   * - hold buffers at the last global route
     - 10.3%
     - 10.1%
   * - setup after routing (SS, scan_en free)
     - -21.1 ps
     - -28.7 ps

The spread fell by 10 ps and the hold-buffer share by 0.2 points only, since the groups'
pads move in steps of about 23 ps and legalization again took hold by up to 25 ps from
the first repair. It was not kept.

Hold repair at the clock tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the rebuilt top's hold buffers came from the clock tree stage, not from
routing: that stage's hold repair took the share from 0 to 7.7% of the cell area
(routing stage log, ``global route before repair``). It repaired against the
arrivals that placement estimates give the top's leaf trees there, which span 322.9
to 549.9 ps late at SS (``cts_clock.txt``), against 377.4 to 460.6 ps after the
routing stage's balance with global routes. Its worst path before repair::

    Startpoint: return_first_data[51]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_return0_first.out_valid$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
                            380.89  380.89   clock network delay (propagated)
                            550.94  550.94   clock network delay (propagated)
                                   -121.59   slack (VIOLATED)

With the routed database and its extraction, the same two clock pins read 448.8 ps
and 457.1 ps. The top's clock tree stage now repairs setup only, and hold is
repaired from the routing stage on, after the balance (commit 79dd5a1). The
partitions' stage is unchanged. A trial from the rebuilt top's placement (flow of
79dd5a1, 8 threads, scratch build):

.. list-table::
   :header-rows: 1

   * - routing stage
     - rebuilt top
     - without hold repair at the clock tree stage
   * - hold buffers at the clock tree stage
     - 7.7%
     - 0.0%
   * - hold buffers inserted, first and second repair
     - 299 and 448
     - 1,569 and 134
   * - hold buffers at the last global route
     - 10.3%
     - 6.8%
   * - setup at the last global route (SS, flow figures)
     - -9.0 ps
     - +1.6 ps
   * - setup and hold after detailed routing (flow extraction)
     - -21.1 ps, -10.6 ps
     - +7.9 ps, -9.1 ps
   * - router markers
     - 0
     - 0

The design metrics script on that routed database: ``PASS hold_buffer_area: 1703
hold buffers, 172.1 of 2532.5 um2 of cell area (6.80%), limit under 10%``. The
trial's ECO stage went on to its whole reroute (below), and that session was killed
by the kernel's out-of-memory handler beside the clean checkout's drain ECO, whose
first session stays resident (12.5 GB) while its reroute session runs (14.2 GB); the
trial was not finished. The top of the clean checkout carries the change.

The ECO's whole reroute at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On that trial the ECO's incremental route stopped on DRT-1231 (125 changed cells, 743
nets touched), and the session that routes the level whole aborted at once in the
H-tree branch routing::

     8# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     9# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
    Error: eco.tcl, 208 child killed: SIGABRT

Its database held the 24,523 access points that the first session had stored. The
same database with them dropped routed the branches in 61 s, so
``flow/tru_top/htree_preroute.tcl`` now drops stored access points first (commit
fba2576); on the routing stage's clock tree checkpoint, which stores none, it writes
the same database byte for byte. The trial's reroute then ran past the branches.

Flat hold and the top's ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 misses flat hold by 5.0 ps at FF on the top's ``return_first_data``
registers behind ``u_rbuf2``'s outputs, where the top's own timing, which reads the
return buffers through their timing views, gives +0.5 ps: the top's ECO stage aims at
8 ps of hold margin, but repeats its round only on a miss, and its first round left
+0.5 ps. A second round, started with the stage (``ECO_ROUND=2``) on a copy of the
release's top (8 threads, scratch build), put 46 delay cells in front of the endpoints
under 8 ps, routed them incrementally with 0 markers and ended::

    eco: fast setup wns 200.8 ps tns 0.0 ps, hold wns 5.7 ps tns 0.0 ps
    eco: slow setup wns 7.5 ps tns 0.0 ps with scan_en at 0
    eco: round 2 done in 886 s, 0 violations, fast hold wns 5.7 ps, 0 slew misses

Flat timing (``scripts/flat_sta.tcl``, func mode) on the finished copy, with the
partitions' sign-off netlists and extraction and the top's own extraction: the top's
extraction of release 1.0 gives the same figures as its sign-off extraction there
(hold -5.0 ps, TNS -26.3 ps), and the copy reads::

    PASS hold/func/fast: WNS 0.4 ps, TNS 0.0 ps
    PASS boundary_hold/u_rbuf2/output: worst hold slack 0.4 ps through 258 output pins, endpoint return_first_data[635]$_DFF_P_/D
    FAIL setup/func/slow: WNS -9.7 ps, TNS -10.9 ps

So flat timing reads these registers 5.3 to 5.5 ps worse than the top does. The ECO
stage now repeats the top's round until its fast hold reaches 6 ps (commit
feb3563); the partitions keep 0 ps. This copy is not a release build and had no
sign-off run; the next build from a clean checkout carries the change. The setup
miss inside the drain is not touched by it.

Flat setup on the allocation ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 misses flat setup by 9.7 ps at SS on ``u_drain/new_quads[5]`` from the
``alloc_lanes[20]`` port, and by 1.1 ps on the ``alloc_slot[1]`` output. The drain's
constraints give each direct input the top's budget of 410 ps plus 40 ps for the top's
buffer and wire between port and pin. The allocation pins stand on the drain's south
edge and the top's ports right below them, but the drain stood on the core's south
edge with no row of the top under it, so placement put the top's port buffers beside
the drain, 30 um or more from both (``alloc_lanes[20]``: port at x = 33.6 um, buffer
``input31`` at (66.7, 1.5) um, drain pin at (33.6, 1.1) um). The top's part of the path
took 55 ps there.

The fix (commits e6691d1 and 6daa879) stands the drain 0.79 um higher: one row of the
top (0.27 um) and the power grid's 0.5 um halo round the partitions, so that the row
keeps both rails. The top's floorplan cuts its own rows 1 um round each partition, as
the well-tap step did, but keeps the row under the drain whole, and the well-tap step
takes its halo from the level (0 at the top, 1 um at the partitions, whose floorplans
came out byte for byte as before). The north margin is one row narrower, so the outline
grows by one row to 372.276 x 160.380 um, 59,706 um2 as a bounding box, under the
59,800 um2 goal; with the margin kept it came to 59,806 um2 (the first try, e6691d1).

The top's part of each direct input, port to drain pin at SS with placement estimates
(``flow/`` stages run by hand at 3 threads from the partitions of release 1.0, scratch
build; the input delay of 410 ps taken off):

.. list-table::
   :header-rows: 1

   * - placement
     - direct inputs over 40 ps
     - worst
     - ``alloc_lanes[20]``
     - ``alloc_lanes[5]``
   * - release 1.0
     - 51 of 55
     - 98.4 ps (``alloc_valid``)
     - 69.0 ps
     - 64.7 ps
   * - drain one row up
     - 1 of 55
     - 68.6 ps (``alloc_valid``)
     - 30.1 ps
     - 31.6 ps

``alloc_valid`` stays over 40 ps: its drain pin takes 15.5 fF, and the top's BUFx2
takes 60 ps to drive it; in release 1.0 its flat setup slack was +6.1 ps with 30 ps
more in front of it.

The first build of the top with the drain one row up (commit 6daa879, from the
partitions of that build, 8 threads) came out of its routing stage with hold buffers
at 10.1% of the cell area, against 7.0% in release 1.0, and its first global route
read fast hold -81.2 ps (TNS -41,373 ps) against -41.9 ps (TNS -16,148 ps). The route
stage's balance read the top's gated register groups 40 to 90 ps after the partitions'
registers with global routes, and removing every pad did not bring them back. The
cause was one buffer of the gate tap's tree. The tree builder splits the tap's 14 clock
gates geometrically, and it put ``clkbuf_1_0_0_clknet_htree_leaf_gates``, which drives
eight gates at x = 69 to 165 um in the channel between the arms, at (189.1, 116.0) um
in the channel between ``u_rbuf0`` and ``u_rbuf1``. Its routed net::

    release 1.0   240.6 um: M2 0.6, M3 1.8, M4 43.3, M5 138.5, M6 56.4; driver at (142.5, 87.9)
    6daa879       285.6 um: M2 47.7, M3 78.4, M4 55.3, M5 84.8, M6 19.4; driver at (189.7, 116.0)

and its wire delay to one gate's pad rose from about 40 ps to 111 ps at SS (route
extraction). That build was stopped in its ECO stage; its routed database is kept
outside the repository.

Since commit 302ec38 the clock tree stage moves each buffer below the gate tap to the
centre of the pins that it drives, from the gates up (``flow/htree.tcl``)::

    htree: clkbuf_1_0_0_clknet_htree_leaf_gates moved from (189.7, 116.0) to the centre of its 8 loads at (88.7, 88.2)
    htree: clkbuf_1_1_0_clknet_htree_leaf_gates moved from (223.8, 87.9) to the centre of its 6 loads at (236.5, 90.7)
    htree: clkbuf_0_clknet_htree_leaf_gates moved from (189.5, 81.1) to the centre of its 2 loads at (162.0, 89.6)

The routing stage's global routes, same placement:

.. list-table::
   :header-rows: 1

   * - build
     - fast hold before repair
     - hold buffers after repair
     - slow setup
     - fast hold
   * - release 1.0 (fc047bb)
     - -41.9 ps, TNS -16,148 ps
     - 7.0%
     - -17.1 ps
     - -10.8 ps
   * - 6daa879
     - -81.2 ps, TNS -41,373 ps
     - 10.1%
     - -37.6 ps
     - -76.2 ps
   * - 302ec38
     - -44.9 ps, TNS -22,783 ps
     - 8.1%
     - -3.4 ps
     - -7.7 ps

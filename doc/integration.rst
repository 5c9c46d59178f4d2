=================================
Cobaltite-TRU integration notes
=================================

Cobaltite-TRU is placed once in every shader core, 128 times on the chip, as the
hardened block ``tru_top``. Its outline is an L with the notch at the north-east,
where the texture L1 data array of the same core sits. These notes give what you need
to place it, connect it and close timing around it. The behaviour at the ports is in
the *Cobaltite-TRU interface*, and the design and its budgets are in the
*Cobaltite-TRU specification*.

Hand-off views
==============

``make handoff`` collects the views of all three levels in ``build/handoff``, with a
manifest (``MANIFEST.rst``) that names the commit, the final database of each level and
the source of its parasitics. It reads the final files that the flow and sign-off have
written and rebuilds no flow stage, so you run ``make finish abstract`` and
``make signoff`` first. A missing file, or a partition view older than its database,
stops it with the file's name. Each OpenROAD session takes ``THREADS`` threads, so run
it without ``-j`` unless you lower ``THREADS``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - files
     - contents
   * - ``gds/LEVEL.gds``
     - layout of each level. ``tru_top`` contains the four ``tru_rbuf`` and the
       ``tru_drain`` layouts as cells. The SRAM cells are empty, because the PDK has no
       layout for them, and must be replaced by your SRAM layouts.
   * - ``lef/LEVEL.lef``
     - abstract with the signal pins and an obstruction over every layer that the level
       uses. Supply pins are on M5 for the partitions and on M9 for ``tru_top``.
   * - ``lib/LEVEL_CORNER.lib``
     - timing model at SS, TT and FF (``slow``, ``typical``, ``fast``)
   * - ``netlist/LEVEL.v``
     - final netlist with scan stitched, without fill, tap and decap cells.
       ``tru_top`` instantiates the partitions as ``u_rbuf0`` to ``u_rbuf3`` and
       ``u_drain``.
   * - ``spef/LEVEL_CORNER.spef``
     - parasitics of each level, the partitions' nets excluded from the top's
   * - ``sdc/LEVEL_MODE.sdc``
     - constraints of each level in ``func`` and ``shift``
   * - ``sdc/tru_top_integration_CORNER.sdc``
     - functional constraints of ``tru_top`` for timing the neighbouring units

Timing models
-------------

Each Liberty view is written in an OpenROAD session with that corner alone, because
with several corners loaded every view gets the slow clock-to-output. The constraints
are read without ``set_driving_cell``, which ``write_timing_model`` would otherwise add
into every arc. The view of ``tru_top`` is written with the partitions' views of the
same corner, so its arcs include the partitions' port timing but not their internal
paths. Every view rests on the SRAMs' typical-only Liberty, derated by 10%, so its
figures are estimates.

Constraints
-----------

The SDC files are the project's constraints read with the mode fixed and written back
by ``write_sdc``, with times in ps and capacitances in fF. Clocks are propagated, and
every port budget names a register clock pin with ``-reference_pin``, so the file must
be read with the final netlist of its level. The reference register is the one nearest
the mean clock arrival at all three corners, while sign-off picks one for each corner.
The distance from the mean is printed in the log of each SDC step
(``build/handoff/logs``).

``scan_en`` is held at 1 by case analysis in the ``shift`` files. OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1, so in that tool the
registers behind the clock gates are left untimed in shift mode.

Integration constraints
-----------------------

The port budgets of ``tru_top`` count from the mean clock arrival at its registers, not
from the clock pin. The integration SDC of each corner gives ``clk`` and ``aclk`` as
ideal clocks whose latency is that mean arrival, 30 ps early as the minimum and 30 ps
late as the maximum. The window is the one in which the registers that face the ports
must be clocked. The manifest lists the mean arrivals, measured in the functional mode
with the final parasitics. Use the files to budget the neighbouring units and to check
that their port registers are clocked inside the window.

Parasitics
----------

The PDK has one set of extraction rules, so the three SPEF files of a level contain the
same extraction under the name of each corner. They are sign-off's extraction when the
sign-off run recorded the same final database, and otherwise the flow's, which gives
vias no resistance. The manifest states which. For flat timing, read the PDK's Liberty
of one corner and the netlists of all three levels, link ``tru_top``, read its SDC, then
the top's SPEF and each partition's SPEF under its instance:

.. code-block:: tcl

   read_verilog tru_rbuf.v
   read_verilog tru_drain.v
   read_verilog tru_top.v
   link_design tru_top
   read_sdc tru_top_func.sdc
   read_spef tru_top_slow.spef
   foreach instance {u_rbuf0 u_rbuf1 u_rbuf2 u_rbuf3} {
     read_spef -path $instance tru_rbuf_slow.spef
   }
   read_spef -path u_drain tru_drain_slow.spef

What is not checked
-------------------

No step compares the Liberty views with flat timing of the layout, or the LEF
abstracts with the GDS. The integration window has not been checked against a
neighbouring unit. The SPEF files of the TT and FF corners carry the single extraction
and not a corner-specific one. Release 1.2 (commit b1842e9) has passed the sign-off
command at every level and every project check, flat timing included; views built
from another commit are released only when the README says so.

Pins
====

The outline is 372.276 um wide and 160.380 um high, 59,706 um2, with the notch at the
north-east corner: the block is absent east of x = 313.146 um and north of
y = 98.544 um, measured from its south-west corner. The notch's box carries a routing
obstruction on every layer of the block, so the texture L1 data array may abut both of
its inner edges. Coordinates below are pin centres in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - ports
     - layer
     - edge
     - position
   * - ``rf_wr_data``, ``rf_wr_mask``, ``rf_wr_reg``, ``rf_wr_warp``, ``rf_wr_valid``,
       ``rf_busy``
     - M4
     - west
     - ``rf_wr_data`` spread over y = 3.5 to 157.8; the control bits and ``rf_busy``
       at y = 77.2 to 84.1
   * - ``qr_*``
     - M5
     - notch, inner horizontal edge (y = 98.544)
     - x = 314.2 to 368.2, control bits first next to the inner corner
   * - ``alloc_*``
     - M5
     - south
     - x = 27.2 to 36.6
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``, ``arst_n``, ``clk``, ``aclk``
     - M5
     - south
     - x = 191.0 to 194.3; ``clk`` at x = 194.1
   * - ``s_axi_*``
     - M5
     - south
     - x = 198.7 to 215.0
   * - ``VDD``, ``VSS``
     - M9
     - straps
     - 1.6 um straps every 5.4 um in x, alternating

The top's signal pins and routing use M1 to M7, and M6 and M7 also carry its power
grid. Keep chip-level signal routing over the block on M8 and M9 only, which carry its
power mesh; any wire there must leave the straps' spacing. The partitions inside use
M1 to M5.

Clocks
======

``clk`` is the core clock at 1.1 GHz (909 ps). ``aclk`` is the AXI4-Lite clock at
550 MHz, taken from the same clock generator with its rising edges aligned to every
second rising edge of ``clk``. No synchronizer sits between the two, so both must
reach the block's pins from a common source with their edges aligned. Paths between
the clocks are timed as single-cycle paths of 909 ps. Deliver ``aclk`` itself on its
pin, not a copy of ``clk`` with an enable.

The block contains its own ``clk`` tree, an H-tree from the ``clk`` pin on the south
edge, with an insertion delay of at most 595 ps to any flop or macro clock pin. The
specification's section "Clock tree" describes the tree as built.

Port timing
-----------

The port budgets below count from the mean clock arrival at the block's own port
registers, not from the clock pin. You must clock the registers that face these ports
in the neighbouring units at that mean arrival, within +-30 ps at every corner. In the
hand-off views of release 1.2 (the top of commit b1842e9, mode ``func``) the mean
arrival of ``clk`` at the port registers was 390.5 ps after the ``clk`` pin at SS,
294.2 ps at TT and 241.4 ps at FF, and that of ``aclk`` 418.8, 311.7 and 251.7 ps
(release 1.1: 379, 286 and 235 ps; 448, 334 and 270 ps). The integration SDC carries the figures of
the final database it was written from.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``qr_*``
     - ``clk``
     - 365 ps
     -
   * - ``alloc_*``
     - ``clk``
     - 410 ps
     - 455 ps
   * - ``rf_busy``
     - ``clk``
     - 410 ps
     -
   * - ``rf_wr_*``
     - ``clk``
     -
     - 455 ps
   * - ``s_axi_*``
     - ``aclk``
     - 820 ps
     - 820 ps
   * - ``scan_*`` (shift)
     - ``clk``, ``aclk``
     - 3.0 ns
     - 3.0 ns

Minimum delays are 0 ps. Every ``s_axi_*`` output is driven from registers, and no path
runs through the block from an AXI input to an AXI output.

Resets
======

``rst_n`` (core) and ``arst_n`` (AXI) are active low and may be asserted
asynchronously. Each is synchronized inside the block, so its release needs no timing
relation to the clock. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``arst_n`` for at least 4 ``aclk`` cycles, with the clocks running. The two may be
asserted and released in any order. The texture filter pipeline and the issue stage
must be in the core reset domain, because the block assumes that no quad or
allocation from before a core reset arrives after it. The AXI master belongs to the
AXI reset domain. The block shows the end of each reset by raising ``alloc_ready`` or
``s_axi_arready``.

Power
=====

The block has one supply, VDD and VSS, with its pins on the M9 straps. The static IR
drop limit of 3% per rail is shared as 0.5% inside a partition and 2.5% in the top,
measured from modelled bumps on the M9 straps: pads of 16 um, each rail's pads in
columns 43.2 um apart and rows 40 um apart (``scripts/bump_sources.tcl``, written into
the top's sign-off configuration by ``make tru_top.bumps``). The chip grid must deliver
the nominal supply at those points, and any drop in the chip grid above M9 comes on top
of the block's 3%.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - power at TT, full rate
     - static IR drop, worst rail
     - share of the limit
   * - ``tru_rbuf``, each of four
     - 16.7 mW (4.7 mW of cells, 12 mW of macros at the planned 1.5 mW each)
     - 0.45% inside the partition
     - 0.5%
   * - ``tru_drain``
     - 16.1 mW (15.1 mW of cells, 1 mW of macro)
     - 0.45% inside the partition
     - 0.5%
   * - ``tru_top``, the partitions as loads
     - 94.1 mW in all, 11.3 mW in the top's own cells
     - 1.28% (VDD) and 1.58% (VSS)
     - 2.5%

The partitions' drops come from their own sign-off runs at their Liberty load, the
top's from its sign-off run with each partition drawing the power in the table. The
cell power is that of the bench's full-rate workload with the final parasitics; the
macro power is the plan's figure, since the SRAMs' views carry none that can be
trusted. Both are estimates.

Scan
====

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with
``scan_en`` on every scan flop and on the test enable of every clock gate. Bits 0 to 6
shift on ``clk`` and bit 7 on ``aclk``, both at 100 MHz in the shift mode. Hold
``scan_en`` low in functional mode.

Estimates
=========

The SRAM macros have abstract views only, with typical-corner Liberty whose delays and
setup and hold checks the constraints derate by 10%. Every figure that rests on them is an estimate: timing through the
macros, macro power (1.5 mW per 128x64, 1.0 mW per 64x64 at full rate), the IR drop
that includes that power, and the block's power. The README gives the measured figures
and the sign-off status.

Release 1.0
===========

Release 1.0 is the build of commit fc047bb from a clean checkout. The sign-off command
gives SIGNOFF PASS at every level, in the runs of ``make signoff`` and with the release
bars. The project's own flat timing check fails on that build (setup -9.7 ps, hold
-5.0 ps), so ``make signoff`` ended with exit status 1. **The design is not signed off**
while that check fails; it stands in ``signoff/pending`` as ``flat_timing``.

How the build was made
----------------------

The repository was cloned into a folder of its own with an empty ``build/`` at
ef5acbf (2026-12-25, 08:52 UTC). The clone was brought forward with ``git pull``
whenever no stage that reads a changed file was running, and ``make -j3
SIGNOFF_CORES=3 signoff`` was started in it four times:

.. list-table::
   :header-rows: 1

   * - started at
     - what stopped it
   * - 0ef5ef6
     - the drain's ECO reroute, killed by the kernel's out-of-memory handler beside a
       routing trial of the top
   * - bc299fd
     - the machine's stop at the end of a working session
   * - 79dd5a1
     - a kill command aimed at a trial's ECO session, which also matched the drain's
       ECO session of this run
   * - e9c7012 (14:57 UTC)
     - ran to its end at 18:32 UTC

Before the last start the drain's clock tree database was deleted, so that the drain
ran its clock tree stage and everything after it at its new thread count. Commit
fba2576 (``flow/tru_top/htree_preroute.tcl`` only) was pulled at 15:22, while the
drain was routing and before any top stage behind it had started. Each stage reruns
when the content of its inputs changes, so the runs took the earlier stages as they
were.

After the run the clone was brought to fc047bb, whose flow inputs are those of
fba2576, and every one of the 35 stage hash files (``build/LEVEL/STAGE.hash``, the
md5 sums of each stage's inputs) was checked against the files with ``md5sum -c``:
none differed. The build is therefore what commit fc047bb's makefile makes from
these inputs. Thread counts: ``tru_rbuf`` 4 at every stage; ``tru_drain`` 4 from
synthesis to placement (run at ef5acbf) and 8 from the clock tree stage on; the top
8. The drain's placement database is byte for byte the one that the signed-off drain
of 2606ba0 had from 8 threads, so the count does not change it.

The drain: the clock tree stage wrote the database that the drain of 2606ba0 had;
routing ended with 0 markers; one ECO round (a whole reroute after DRT-1231 in its
first session) left setup +20.2 ps with ``scan_en`` at 0 and hold +5.6 ps in the
flow's extraction, with no slew miss. The top: the routing stage (without hold repair
at the clock tree stage) ended with 0 markers, setup -4.2 ps and hold -19.1 ps at FF;
one ECO round routed its changes incrementally with 0 markers and left setup +7.5 ps
and hold +0.5 ps.

Sign-off
--------

``make signoff`` ran each partition's sign-off beside the top's flow and the top's
after both. Each level was then run with the release bars,
``signoff run signoff/LEVEL.toml --release --out build/release_runs/LEVEL``, on the
same files (the partitions beside the top's ECO, the top beside the top's own run of
``make signoff``).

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
     - +5.5 ps
     - +1.8 ps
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
     - +7.5 ps
     - +0.5 ps
     - 84.5 / 21.1 ps
     - 31.1 ps
     - 1.28% VDD, 1.58% VSS
     - 94.8 mW

Not applicable at every level: frozen, antenna, rebuilt and faults; at the partitions,
levels too. The top's power and IR drop load each partition with its own
run's cell power and its macros at the specification's figures, and rest on the
SRAMs' typical-only abstract views: they are estimates. The return buffer's 65.2 mW
is its own run's figure with the macros' Liberty power.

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
     - 7.35%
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
     - 87.6 / 77.1 ps
   * - insertion, SS (at most 595 ps)
     - 308.8 ps
     - 322.4 ps
     - 460.3 ps
   * - tap spread, SS / FF (at most 20 ps)
     - 
     - 
     - 5.8 / 5.1 ps
   * - through both levels, SS / FF
     - 
     - 
     - skew 96.6 / 80.2 ps, insertion 469.3 / 303.3 ps
   * - flat timing
     - 
     - 
     - **FAIL**: setup -9.7 ps (func, SS), hold -5.0 ps (func and shift, FF)

Flat timing, every corner and mode (``runs/flat/``)::

    FAIL setup/func/slow: WNS -9.7 ps, TNS -10.9 ps
    PASS hold/func/slow: WNS 6.1 ps, TNS 0.0 ps
    PASS setup/shift/slow: WNS 6356.3 ps, TNS 0.0 ps
    PASS setup/func/fast: WNS 170.2 ps, TNS 0.0 ps
    FAIL hold/func/fast: WNS -5.0 ps, TNS -26.3 ps
    FAIL boundary_hold/u_rbuf2/output: worst hold slack -5.0 ps through 258 output pins, endpoint return_first_data[580]$_DFF_P_/D

The setup miss is the one that the signed-off top showed (-6.4 ps there): the path from
the ``alloc_lanes[20]`` port through the top's input buffer (38 ps) and two HB4 delay
cells that the drain's hold repair put on its ``alloc_lanes`` input (255 ps) into
``u_drain/new_quads[5]``, a register that the drain clocks at 375.9 ps, 52 ps before
the top's register mean (427.6 ps) from which the input delay counts. The drain's budget
for an input that comes straight from a top-level port is the top-level budget plus
40 ps for the top's part (450 ps for ``alloc_lanes``); on this path the top's part
takes 55.4 ps (17.3 ps on the port net and 38.1 ps in ``input31``, a BUFx2 driving the
wire to the drain pin; the ``alloc_lanes`` nets span 63 to 70 um, ``make
tru_top.port_paths``), 15 ps over. The second
endpoint is the ``alloc_slot[1]`` output at -1.1 ps. The hold miss is on the top's
``return_first_data`` registers that capture ``u_rbuf2``'s ``rs_data`` outputs: the
top's own run reads them through the return buffer's timing view at +0.5 ps, and flat
timing, with the return buffer's own netlist and extraction, 5.5 ps worse. The top's
ECO stage aims at 8 ps of hold margin but repeats its round only on a miss, and its
first round left +0.5 ps.

Views and tables
----------------

``make tru_top.port_paths`` and ``make budget_tables`` wrote the per-partition budget
tables of the specification from this build's flat timing and port paths.
``make handoff`` ran in the clone after ``make signoff`` and wrote all 36 views
(519 MB) with their manifest: ``handoff_manifest: 36 views listed in
build/handoff/MANIFEST.rst``, which names commit fc047bb and a clean checkout. The
routed layout pictures in ``runs/pictures/`` (``*_final.png``) come from this build.

CI (``bash .ci/run`` in a fresh clone with an empty build and an empty HOME) passed at
fc047bb: ``ci: 9 passed, 0 failed``.

Amadora-TRC releases
====================

Each release is a commit whose release run (``make signoff`` from a fresh
clone with an empty ``build/``, in one go) ended both levels' full
``signoff run`` in SIGNOFF PASS with every one of the project's own checks
passing, followed by ``signoff run --record`` and then ``--release`` at each
level. Its figures are those of its own release run; the run records are in
``runs/``. The README's table gives the current release against the targets.

Rebuilding a release
--------------------

================ ========== ====================================== ================================
release          commit     rebuild                                repeats bit for bit
================ ========== ====================================== ================================
1.0 (run 14)     ``0a539bb`` ``make -k signoff NUM_CORES=12``      yes: run 13's second clone gave
                                                                   a bit-identical routed top
1.1 (run 16)     ``9791ada`` ``make signoff``                      no: the top parts at
                                                                   ``scan_order.odb``
1.2 (run 20)     ``12d3ae8`` ``make signoff``                      no: the top parts at
                                                                   ``scan_order.odb``
================ ========== ====================================== ================================

Check out the commit with an empty ``build/`` and run the command. At
``0a539bb`` the top's thread count was not pinned, and run 14 built the top
at 12 threads; from release 1.1 on, the partition is pinned at 6 threads and
the top at 12 (``CHANNEL_CORES``, ``TOP_CORES``), since the flow repeats only
at a fixed count. ``scripts/compare_builds.py`` compares two builds stage by
stage.

Releases 1.1 and 1.2 do not repeat bit for bit: in runs 16 and 20, at the
same tree and thread counts, the partition's databases, DEF and GDS are equal
(the GDS without its dates), and so are the top's up to ``cts.odb``; from
the top's scan restitching (``scan_order.odb``) on they differ, and so does
the detailed route (setup +19.5 and +17.6 ps, skew 90.5 and 90.7 ps at SS).
The restitching removed its dead wire buffers in the order of their Tcl
handles' text, which holds a memory address
(``runs/r21_reproducibility.rst``). Starting from one detailed route, the
later stages repeat: run 19 rebuilt run 16's final database exactly from
run 16's detailed route.

Release 1.2 (run 20)
--------------------

Commit ``12d3ae8``. The release run built commit ``535be24``, whose tree is
the same, and ended with exit 0 after 4 h 26 min: partition SIGNOFF PASS (29
checks), top SIGNOFF PASS (30 checks), ``lock`` and ``record`` passing at
both, every own check passing, and ``--record`` then ``--release`` in
SIGNOFF PASS at both levels (``runs/r20_release.rst``).

Release 1.2 settles what ``main`` builds after release 1.1. It has release
1.1's clock tree and ECO steps: attempt 2 at the top's power and area (gated
branches delayed after their gate, leaf delays shared up the tree) failed
sign-off on its final database (run 17a), and again, with the fixes that its
causes justified, missed release 1.1's skew, setup and hold (run 18: flat
skew 104.6 ps at SS against 100, setup +12.3 ps, hold +4.7 ps, one clock pin
at 72.6 ps of slew against 60; ``runs/r17_clock_recovery.rst``). Release 1.2
keeps the routing ECO's mend of drivers over their slew or capacitance
limit: with it, the ECOs on run 16's own detailed route rebuilt run 16's
final database exactly (run 19).

Release 1.1 (run 16)
--------------------

Commit ``9791ada``: the recovery of area and power that closure left behind.
The release run ended with exit 0 after 3 h 48 min: partition SIGNOFF PASS
(28 checks), top SIGNOFF PASS (29 checks, its ``record`` check comparing the
rebuild with run 15b's recorded figures), every own check passing, and
``--record`` then ``--release`` in SIGNOFF PASS (partition 29 checks, top 30
checks at ``--release``). The run started at commit ``f7ff8e5`` and was
moved, while the top was in global placement, to ``9791ada``, which changes
only ``runs/signoff.csv``, a file that no stage reads
(``runs/r16_release.rst``).

Release 1.1 changes the top: synthesis for area, the top's scan chains
stitched again in the order of the clock tree after it is built (in run 15b
3,605 of chain 0's 4,000 hops share a clock leaf, against 825 in the placed
order), RVT flops, Vt power recovery on the routed top, and these fixes:

- Routing ECO without DRT-1231: the cause was wire ends on gcell lines inside
  the nets' own pins, which the ECO now reroutes; the setup, hold and limits
  ECOs of runs 15b and 16 each ended at 0 markers (runs 11, 13 and 14:
  DRT-1231, then 1,571 leftover markers). The ECO stages read the extraction
  before the constraints, as sign-off does.
- The clock trim takes the partitions' register band from a flat session of
  the filled top with the partition's netlist and extraction
  (``scripts/top_partition_band.tcl``).
- Pins over the slew limit after the setup ECO's ``repair_design``
  (``place8088/A``, 389 ps against 320 ps at SS, failed run 15b's first final
  sign-off): the setup ECO and a later step at SS (``eco_limits``) put a
  buffer halfway along the wire to such a pin or upsize its driver
  (``runs/r15_recovery.rst``).

The top's hold buffers fell from 8,509 (6,362 of them at scan inputs, run
14) to 1,042 (18). The partition's flow is release 1.0's, and its rebuild in
run 16 equals the committed views.

Release 1.0 (run 14)
--------------------

Commit ``0a539bb``. The release run (``make -k signoff`` from a fresh clone
of ``0a539bb`` with an empty ``build/``, in one go) ended both levels' full
``signoff run`` in SIGNOFF PASS (partition 28 checks, top 30 checks), every
one of the project's own checks passed, and ``--record`` and then
``--release`` of each level ended in SIGNOFF PASS
(``runs/r14_release.rst``). A power and area breakdown of run 14 by unit,
stage and kind is reconciled with sign-off's figures
(``runs/r14_breakdown.txt``).

Figures by release
------------------

Each figure is from the named release run.

.. list-table::
   :header-rows: 1

   * - target (requirements)
     - limit
     - release 1.0 (run 14)
     - release 1.1 (run 16)
     - release 1.2 (run 20)
   * - clk_core period at SS, 0.63 V, 100 C, 5% OCV
     - 941 ps
     - partition: setup +136.8 ps at SS, hold +12.5 ps at FF; top: setup
       +8.9 ps, hold +4.2 ps; flat: setup +5.5 ps, hold +4.2 ps; across the
       partition pins +46.8 / +9.1 ps
     - partition as 1.0; top: setup +19.5 ps, hold +5.0 ps; flat: setup
       +19.5 ps, hold +5.0 ps; across the partition pins +40.5 / +14.2 ps
     - partition as 1.0; top: setup +17.6 ps, hold +6.0 ps; flat: setup
       +11.9 ps (output port ``eval_rsp_rdata[18]``), hold +6.0 ps; across
       the partition pins +41.5 / +13.4 ps
   * - top cells (estimate 14,000, limit 28,000)
     -
     - 24,021 at synthesis, 34,429 placed
     - 20,274 at synthesis, 24,593 placed
     - 20,274 at synthesis, 24,596 placed
   * - top cell area
     -
     - 4,417.1 um2
     - 3,736.7 um2
     - 3,737.1 um2
   * - top hold buffers
     -
     - 8,509, of which 6,362 at scan inputs
     - 1,042, of which 18 at scan inputs
     - 1,043, of which 18 at scan inputs
   * - SLVT share
     - 35% at most
     - partition 8.2%, top 0.0%
     - partition 8.2%, top 0.0% (one cell)
     - partition 8.2%, top 0.0% (one cell)
   * - static IR drop, partition / top share
     - 0.5% / 2.5%
     - 0.264% / 1.32%
     - 0.264% / 1.32%
     - 0.264% / 1.32%
   * - insertion delay from the block pin, SS (clk_core / clk_h / clk_q)
     - 595 / 714 / 714 ps
     - 470.7 / 461.8 / 465.3 ps
     - 451.7 / 449.6 / 449.7 ps
     - 452.4 / 450.3 / 449.3 ps
   * - clock skew within each clock, across partitions and top
     - 100 ps
     - 96.2 / 86.0 / 79.6 ps at SS, 69.7 / 61.8 / 55.6 ps at FF
     - 90.5 / 82.2 / 81.9 ps at SS, 65.6 / 47.9 / 51.1 ps at FF
     - 90.7 / 81.5 / 81.0 ps at SS, 66.2 / 47.9 / 50.3 ps at FF
   * - cross-ratio arrival difference
     - 100 ps
     - 92.2 ps at SS, 59.3 ps at FF
     - 87.2 ps at SS, 57.0 ps at FF
     - 86.1 ps at SS, 57.7 ps at FF
   * - top's own power in the workload (TT)
     -
     - 6.753 mW (clock 2.557, sequential 2.561, combinational 1.635)
     - 6.625 mW (clock 2.457, sequential 2.466, combinational 1.703)
     - 6.623 mW (clock 2.456, sequential 2.466, combinational 1.700)
   * - scan flush through every chain
     - pass
     - partition 3 of 3, top 15 of 15
     - partition 3 of 3, top 15 of 15
     - partition 3 of 3, top 15 of 15

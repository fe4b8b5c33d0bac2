Run 16: the release run of release 1.1
=======================================

Release 1.1 takes back area and power that closure left in release 1.0 (run
14): the top is mapped for area and flattened, its flops are RVT, its scan
chains are stitched again in the order of the clock tree, the routed top
gets a Vt power recovery, and the routing ECO, the clock trim and the top's
thread count were fixed on the way (``runs/r15_recovery.rst``). The
partition is not rebuilt. This record gives the release run from a fresh
clone and its figures against release 1.0.

The run
-------

A fresh clone of ``main`` at commit ``f7ff8e5`` in a folder of its own, with
no ``build/``, ran ``make signoff`` with the defaults (partition at 6
threads, top at 12), from 13:33 to 17:21 UTC, and ended with exit 0 after
13,688 s. At 14:53, while the top was in global placement, the checkout was
moved to commit ``9791ada``, which changes only ``runs/signoff.csv``: it
holds run 15b's top figures, written by ``signoff run --record`` of the
checks that give them, so that the release run's ``record`` check compares
the clean rebuild with the flow's own development run and not with release
1.0. No stage reads that file.

After ``make signoff``, in the same checkout:

- ``signoff run signoff/trc_channel.toml --record``: SIGNOFF PASS, 27 checks;
  it wrote the same partition figures as release 1.0's record.
- ``signoff run signoff/trc_channel.toml --release``: SIGNOFF PASS, 28
  checks, with ``lock`` not applicable, because the specification's locked
  files were not in place beside the checkout; repeated with them in place:
  SIGNOFF PASS, 29 checks, ``lock`` passing.
- ``signoff run signoff/trc_top.toml --record``: SIGNOFF PASS, 28 checks; it
  wrote the top figures below to ``runs/signoff.csv`` (committed with this
  record).
- ``signoff run signoff/trc_top.toml --release``, with the locked files in
  place: SIGNOFF PASS, 30 checks, ``lock`` and ``record`` passing.

In the runs of ``make signoff`` and in the ``--record`` runs ``lock`` was not
applicable for the same reason. Excerpts: ``runs/r16_signoff.txt`` (every
check line and verdict) and ``runs/r16_flat_excerpt.txt`` (flat reports).

Sign-off and own checks in ``make signoff``
-------------------------------------------

- Partition: SIGNOFF PASS, 28 checks; ``rebuilt`` passes (the rebuild at 6
  threads equals the committed views) and ``record`` passes.
- Top: SIGNOFF PASS, 29 checks, ``record`` passing against run 15b's figures.
- Flat timing (both netlists and extractions): functional mode setup +19.5 ps
  at SS and hold +5.0 ps at FF, shift mode hold +29.3 ps at SS and +5.0 ps at
  FF; across the partition pins setup +40.5 ps at SS and hold +14.2 ps at FF.
- Clock reports across both levels: skew 90.5 / 82.2 / 81.9 ps at SS and
  65.6 / 47.9 / 51.1 ps at FF (``clk_core`` / ``clk_h`` / ``clk_q``),
  insertion 451.7 / 449.6 / 449.7 ps at SS; cross-ratio 87.2 ps at SS and
  57.0 ps at FF in the functional mode.
- Scan flush: 3 of 3 partition chains and 15 of 15 top chains (chain 0:
  4,001 flops, inverting; chain 1: 506, not inverting; chain 2: 351,
  inverting).
- Vt share: partition SLVT 8.2% of cell area, top 0.0% (one SLVT cell, the
  clock spine buffer that the clock trim swapped).
- Bank stacks: drop within 2.5% at every stack, current density reported,
  not judged.
- Hold buffers (``scripts/top_hold_buffers.tcl``): 1,042, of which 18 at scan
  inputs and 713 from input ports.
- Power breakdown reconciled with both sign-off reports (0.000% off).
- ``make handoff``: both levels' views, and the hand-off SDCs against
  sign-off's slack, 36 figures at each level within the 1.0 ps tolerance
  (largest difference 0.000 ps).

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 14)
     - release 1.1 (run 16)
   * - top cells at synthesis / placed
     - 24,021 / 34,429
     - 20,274 / 24,593
   * - top cell area (um2)
     - 4,417.1
     - 3,736.7
   * - top hold buffers (at scan inputs)
     - 8,509 (6,362)
     - 1,042 (18)
   * - top power_mw (TT, workload)
     - 127.218
     - 127.086
   * - top's own cells: power / clock / leakage (mW)
     - 6.753 / 2.557 / 0.0236
     - 6.625 / 2.457 / 0.0056
   * - partition power_mw / clock / leakage (mW)
     - 8.145 / 2.697 / 0.0509
     - the same (not rebuilt)
   * - top setup at SS / hold at FF (ps)
     - +8.9 / +4.2
     - +19.5 / +5.0
   * - flat setup at SS / hold at FF (ps)
     - +5.5 / +4.2
     - +19.5 / +5.0
   * - flat across the partition pins: setup at SS / hold at FF (ps)
     - +46.8 / +9.1
     - +40.5 / +14.2
   * - flat skew at SS (ps)
     - 96.2 / 86.0 / 79.6
     - 90.5 / 82.2 / 81.9
   * - flat skew at FF (ps)
     - 69.7 / 61.8 / 55.6
     - 65.6 / 47.9 / 51.1
   * - insertion at SS (ps)
     - 470.7 / 461.8 / 465.3
     - 451.7 / 449.6 / 449.7
   * - cross-ratio at SS / FF (ps)
     - 92.2 / 59.3
     - 87.2 / 57.0
   * - top wire length (um)
     - 435,555
     - 445,898
   * - IR drop, top
     - 1.32%
     - 1.32%
   * - SLVT share (partition / top)
     - 8.2% / 0.0%
     - 8.2% / 0.0%

The top's own power fell by 1.9% (target 10%), its cell area by 15.4%
(target 20%) and its cells at synthesis by 15.6% (target: 18,000 cells);
each is listed with its three attempts in ``runs/r15_recovery.rst`` and
``runs/r17_clock_recovery.rst``. Every margin of release 1.0 held or grew
except the flat setup slack across the partition pins, which fell from
+46.8 ps to +40.5 ps at SS (run 15b: +41.5 ps). Its worst path runs from an
evaluation result input port (``res0_data[9]``) into partition 0, whose input
budget the constraints take from the mean register arrival over both levels;
the partition itself is unchanged.

Against run 15b, whose figures were the record, the release run differs in
its routing ECOs: the setup ECO's own mend (a buffer halfway to
``place8088/A``) ran in the setup ECO, where run 15b had it in the
``eco_limits`` step; the release run's ``eco_limits`` mended no pin. Cell
area 3,736.7 against 3,736.9 um2, setup +19.5 against +18.8 ps, hold +5.0
against +5.7 ps at FF, wire length 445,898 against 445,937 um.

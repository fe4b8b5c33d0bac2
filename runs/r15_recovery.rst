Run 15: area and power recovery of the top
==========================================

Release 1.0 (run 14) closed with the top mapped for delay throughout, its
scan chains stitched by place, and every margin thin. This record gives the
breakdown of run 14's power and area that decided where to recover, the
changes made for release 1.1, and the runs that tried them.

Where the power and area lie
----------------------------

``scripts/power_breakdown.py`` splits each level's sign-off power table (TT,
the workload's activity) and cell area by unit or stage and by kind, and
fails unless its sums equal every power and area figure of the level's
sign-off report within 0.5% (all are equal to 0.001%). Its output for run 14
is ``runs/r14_breakdown.txt``. The top's own cells, 6.753 mW and
4,417.1 um2:

.. list-table::
   :header-rows: 1

   * - kind (run 14, trc_top)
     - cells
     - area (um2)
     - power (mW)
   * - clock tree
     - 925
     - 198.8
     - 2.557
   * - flops (98.7% LVT)
     - 4,858
     - 1,771.6
     - 2.561
   * - data path logic
     - 19,889
     - 1,756.2
     - 1.426
   * - hold buffers, other
     - 2,147
     - 157.0
     - 0.183
   * - hold buffers, scan-shift hops
     - 6,362
     - 463.8
     - 0.026
   * - scan nets and ports
     - 248
     - 69.7
     - 0.001

The breakdown also showed that ``scripts/top_hold_buffers.tcl`` missed
1,583 hold buffers whose names carry a unit's path (``u_register_port/hold12``),
so run 14 had 8,509 hold buffers, not 6,926. The script now tells a hold
buffer by the last part of its name.

What this decides:

- Area lies in the flops (fixed by the function), the data path and the
  hold buffers. The scan-shift hops hold 464 um2 and the other hold buffers
  157 um2, so stitching the chains in the clock tree's order is the largest
  single area step. Mapping for area acts on 1,756 um2 of logic.
- Power lies in the clock (2.56 mW) and the flops' own clock pins (2.56 mW).
  The scan-shift hold buffers draw only 0.026 mW, because in the workload a
  scan input's net switches only with its flop. The data path's 1.43 mW is
  mostly in buffers and inverters, 0.80 mW of it the evaluation port's repair
  buffers on busy nets. The steps that act on power are therefore the Vt of
  flops and logic with slack (about 0.12 to 0.16 mW by a swap trial in
  OpenSTA on run 14's sign-off inputs), the hold buffers that are not on scan
  hops, the evaluation port's buffering, and the clock tree's 324 BUFx4
  balance buffers (0.58 mW).
- The partition is not rebuilt. Its flops and clock tree draw 96.6% of its
  8.14 mW, and the best footprint-keeping swap tried (flops to RVT, SLVT
  logic to LVT) saves 0.255 mW a copy, 0.8% of the chip, at +71.3 ps of
  setup and with new timing views for both levels to sign off again.

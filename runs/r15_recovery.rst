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

Synthesis for area
------------------

The top was mapped by ABC's delay script with every unit kept as a module
(24,021 cells). Three attempts were read, the last one through placement:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - of which INVx1 / BUFx2
   * - delay script, units kept (run 14, at synthesis)
     - 24,021
     - 4,257 / 1,613
   * - 1: area script, units kept (at synthesis)
     - 21,250
     - 3,099 / 1,362
   * - 2: area script, flattened (at synthesis, 15b)
     - 20,274
     - 3,497 / 1,652
   * - 3: attempt 2 less ABC's fanout buffers (entering placement, 15b)
     - 18,605
     - 3,497 / 7

With the units kept, 1,700 inverters sat between a flop's QN and its unit's
output port, where ABC could not take them into the logic. Flattened, the
inverters stay: the kit's scan flops have only QN, and ABC keeps an
inverter in front of a gate that has no twin with an inverted input. The
BUFx2 cells are ABC's fanout buffers, which the place stage removes (1,669),
so 18,605 cells enter placement. The flattened netlist keeps the kept
modules' instance names with ``/`` as separator, so the constraints and
scripts name the same registers and clock gates as before.

The placed paths of the first run (15a, LVT first) met with +31.3 ps after
the placement repair, with ideal clocks. The worst ran from the evaluation
port's request registers to bank 6's read pointer and to the SRAMs' address
and write-data pins, which the repair had sped; no unit needed the delay
script. The target of 18,000 cells at synthesis is missed after these
three attempts, at 20,274 cells at synthesis and 18,605 entering placement:
the 3,497 inverters that the QN-only flops need are what remains above it.

Scan chains in the order of the clock tree
------------------------------------------

Run 14 stitched the top's chains after global placement in serpentine bands
across the die, so 2,477 of chain 0's 4,000 hops joined registers on
clock leaves that were not even siblings. Every scan input's hold check is also timed in the
functional mode, because the scan flops' Liberty puts no condition on it, so
the functional hold repair at FF (clock tree and global route stages, 10 and
18 ps margin) bought each such hop out of its leaves' derated difference
with buffers: 6,361 of the 8,789 hold buffers at global route sat at scan
inputs.

The new stage ``flow/trc_top_scan_order.tcl`` runs after the clock tree. It
traces each chain from its scan-in buffer to its scan-out buffer, sorts the
registers by their clock path from the root (each cell on the path by its
place on a Hilbert curve over the die, the register last), stitches them
again in that order, removes the wire buffers left without loads, traces
the chains again and repairs the new nets. The chains keep their registers,
clocks and ports. The flops also come out of synthesis in RVT now, whose
longer clock-to-output covers most of a hop's hold requirement.

.. list-table::
   :header-rows: 1

   * - chain 0 (``clk_core``, 4,001 registers)
     - hops on one leaf
     - on sibling leaves
     - others
     - length between registers
   * - placed order (15b)
     - 855
     - 506
     - 2,639
     - 10.0 mm
   * - clock tree order (15b)
     - 3,605
     - 78
     - 317
     - 18.8 mm

The shift hold margin at global route was 18 ps. It is now 14.7 ps, the
largest amount by which global route read a scan input's hold slack above
sign-off's in run 14, among the 2,001 inputs that global route had left within
25 ps of slack (``scripts/top_hold_slacks.tcl`` on run 14's
``global_route_shift.odb`` and on its final database with the final
extraction, FF, shift mode). In the functional mode the same comparison gives
2.6 ps at register data inputs, 14.7 ps at scan inputs and 18.0 ps at the
SRAMs' inputs, so the functional margin of 18 ps stays, for the SRAMs.

.. list-table::
   :header-rows: 1

   * - hold buffers at global route (``scripts/top_hold_buffers.tcl``)
     - run 14
     - 15a (LVT flops)
     - 15b (RVT flops)
   * - total
     - 8,789
     - 3,355
     - 1,039
   * - at scan inputs
     - 6,361
     - 2,325
     - 18
   * - from input ports
     - 426
     - 413
     - 713

Routing ECO: pin access and parasitics order
--------------------------------------------

The setup ECO's partial reroute had stopped on a pin without an access point
(DRT-1231) in runs 11, 13 and 14. On run 14's databases the cause was not
the repair. ``detail_route.odb`` read in a fresh session with nothing
changed and routed again stops on the same pin
(``gen_bank[4].u_bank/gen_hold[3].word[27]`` SE). The router cuts its wires
at the edges of its work boxes, which lie on the gcell grid, and the
database keeps each cut as the end of a wire. The SE net's M2 wire ended at
x 239.400 um, a gcell line, inside the SE pin's M2 strip (239.377 to
240.395 um). Read back from the database, such an end passes for the pin's
connection in the box on that side of the line, and the router stops when
none of the pin's access points lies in that box. 79 nets of run 14's routed
top had a wire end on a gcell line inside one of their own pins. The ECO now
routes those nets again with the touched ones (``pin_edge_nets`` in
``flow/trc_top_eco.tcl``). Run 14's setup stage repeated with this change
(4 threads, outside the flow) ended its detailed route at 3,154, 72, 31 and
0 markers, with no DRT-1231.

The retry after DRT-1231 had stayed at 1,571 markers for 60 iterations
because a failed ``detailed_route`` leaves its markers in the router's
in-memory design, where the next call in the session counts them and writes
them to the report while no worker checks them again. A check of run 14's
``eco_setup.odb`` found no shorts. The retry now calls ``pin_access`` first,
which starts the router over from the database.

The ECO stages now read the extraction before the constraints, as sign-off
and the clock trim do (``parasitics_file`` in
``flow/trc_top_constrain.tcl``). In that order the resizer stopped on
EST-0104 (inconsistent parasitics state) after the setup ECO's leaf trim, so
the stage reads the extraction once more just before the repair.

Run 15b to the final database
-----------------------------

Run 15b built the top from synthesis to GDS at 12 threads on the committed
partition views. The setup ECO read the detailed route's extraction at
-6.9 ps (in sign-off's order), repaired to +20.0 ps in its own session, and
its extraction then read +18.5 ps. Its reroute ended at 0 markers, and so
did the hold ECO's, which added 4 hold buffers.

The first final database of 15b went through the flat reports and most of
sign-off. Sign-off failed one group: ``electrical``, a pin over the slew
limit (``place8088/A``, 388.7 ps against 320 ps at SS), which every
extraction since the detailed route had reported and which the setup ECO's
``repair_design`` had not mended. The session was stopped with DRC and the
antenna check still running. The pin lies 94 um from its driver
(``place8089``, BUFx3, at x 144 um; the pin at x 238 um, two other loads
beside the driver), a wire that the resizer's own estimate had read within
the limit. Three fixes followed, each run from the stage it changes:

- The trim stage sped the driver by Vt swaps, RVT to LVT to SLVT, after the
  power recovery: the pin stayed over the limit, and the stage now stops
  when a pin is over its limit after the recovery, as it did here.
- A new ECO step at SS after the hold repair (``eco_limits``) upsized the
  driver two sizes, to BUFx4f: the extraction then read 354.8 ps, still over
  the limit, since the wire's resistance sets most of the transition.
- ``eco_limits`` now puts a buffer halfway along the wire to an input pin
  over its slew limit and upsizes only a driver over its capacitance limit
  (``mend_limit_pins`` in ``flow/trc_top_power.tcl``); the setup ECO does
  the same after its repair. The final database is being built again from
  the hold ECO's result with it.

The trim stage also keeps a cell whose output already switches slower than
200 ps out of the power recovery.

With the buffer (``limit_buffer0``), the rerouted ``eco_limits`` step ended
at 0 markers, the trim found no pin over a limit, and the second final
database of 15b gave the same flat figures as the first: skew 91.1 / 81.8 /
81.1 ps at SS and 65.6 / 47.7 / 50.3 ps at FF, insertion 453.2 / 450.4 /
450.6 ps, cross-ratio 85.1 ps at SS and 56.5 ps at FF, flat setup +18.8 ps
at SS and hold +5.7 ps at FF in both modes. The scan flush passed 15 of 15
chains (chain 0: 4,001 flops, inverting; chain 1: 506, not inverting;
chain 2: 351, inverting), and the top has 1,043 hold buffers, 18 at scan
inputs, in 3,736.9 um2 of cells (0.0% SLVT).

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - 15b, first final
   * - cells at synthesis / placed
     - 24,021 / 34,429
     - 20,274 / 24,593
   * - cell area (um2)
     - 4,417.1
     - 3,736.8
   * - hold buffers (at scan inputs)
     - 8,509 (6,362)
     - 1,043 (18)
   * - flat skew at SS (clk_core / clk_h / clk_q, ps)
     - 96.2 / 86.0 / 79.6
     - 91.1 / 81.8 / 81.1
   * - flat skew at FF (ps)
     - 69.7 / 61.8 / 55.6
     - 65.6 / 47.7 / 50.3
   * - insertion at SS (ps)
     - 470.7 / 461.8 / 465.3
     - 453.2 / 450.4 / 450.6
   * - cross-ratio SS / FF (ps)
     - 92.2 / 59.3
     - 85.1 / 56.5
   * - flat setup at SS / hold at FF (ps)
     - +5.5 / +4.2
     - +18.8 / +5.7
   * - top's own power, TT workload (mW)
     - 6.753
     - 6.629 (sign-off's power table, summed)
   * - LVT / RVT / SLVT share of cell area
     - flops 98.7% LVT, SLVT 0.0%
     - 2.5% / 97.5% / 0.0%

The top's own power fell by 1.8%, not by the 10% of the target. By the
power table, grouped by instance name, the flops drew 0.10 mW less, the
hold buffers 0.04 mW less, the clock tree 0.10 mW less, and the logic
0.27 mW less, while the placement repair's buffers drew 0.38 mW more (1.07
mW, 0.91 mW of it switching on the evaluation port's busy nets). Removing
synthesis's fanout buffers let the repair buffer those nets again by place,
with more and larger buffers. The clock tree carries 492 balance buffers
(run 14: 323). A clock tree with BUFx4 as the tree buffer, tried on 15b's
placed database, gave 576 balance buffers and a register insertion of
500 ps, so it was not taken.

The top's full ``signoff run`` of the second final database passed every
check but ``record`` (29 passed, ``runs/r15b_signoff.txt``): setup +18.8 ps
at SS, hold +5.7 ps at FF, IR drop 1.32%, DRC and LVS clean, electrical 13 of
13. ``record`` compares the figures with release 1.0's record, and cell area
(3,736.9 against 4,417.1 um2), cells at synthesis (20,274 against 24,021)
and wire length (445,937 against 435,560 um) moved beyond its tolerance.
The top's own power was 6.628 mW (power_mw 127.089 less 120.461 of macros;
clock 2.455, sequential 2.466, combinational 1.706 mW), against 6.753 mW in
run 14: 1.9% less, short of the 10% target.

What was not run: the partition's sign-off (not rebuilt), the release run
from a fresh clone, ``--record`` and ``--release``, ``make handoff`` and the
bank current report on run 15b.

Run 21: where the flow stops repeating, and why
===============================================

Runs 16 and 20 built one tree at the same thread counts (partition 6, top
12) from two fresh clones. ``scripts/compare_builds.py`` on their build
folders (netlists without their source attributes, which name the checkout's
path; GDS with its dates set to zero):

- partition: every database, the final DEF, netlist and GDS the same;
- top: the same up to ``cts.odb``; ``scan_order.odb`` and every later stage
  differ, and so do the final DEF, netlist and GDS.

The first stage that differs is the top's scan restitching
(``flow/trc_top_scan_order.tcl``), the first of the top's stages that runs
on equal inputs and writes unequal outputs.

The cause
---------

The restitching collects the wire buffers that it passes on the chains and,
once the chains are connected in clock order, removes those left without a
load. The list went to the removal through ``lsort -unique`` of Tcl object
handles. A handle's text holds the object's memory address
(``_5a3c9e0_p_odb__dbInst``), so the sort put the buffers in an order that
changed with the process's memory layout. Cells and nets were destroyed in
that order, and the database's free lists then gave the ids of later
objects, the repair buffers of the same stage among them, in an order that
changed too. The placement and the netlist after the stage are the same
(runs 16 and 20 had equal DEF there), but the binary database is not, and
the tools downstream visit objects in id order, so detailed routing began
from a different order and ended differently.

The old stage, run twice on release 1.2's ``cts.odb`` (run 20's) at 12
threads in two folders (``md5``):

============ ====================================
run          ``scan_order.odb``
============ ====================================
first        ``ad51d4fbbd1ecc3fb4ed6d682bf2c9ea``
second       ``f02179e2b01d72a08531596a8b005072``
run 20       ``0584ee1caf2a7f0b5268cdc4241e37bd``
run 16       ``28d4a2ecfb39b9b821f24c50369bb4ba``
============ ====================================

The fix (commit ``972d7e5``): the buffers are sorted by name, and found
again by name, before they are removed. No other ordering in the flow is
taken from handles: the other ``lsort`` calls sort names, numbers or
locations, the clock trim's use of ``array names`` only fills a set, and no
stage reads the clock or a random number.

Each stage twice from one input
-------------------------------

With the fix, every top stage from the restitching to the hold repair in
shift mode ran twice at 12 threads, from release 1.2's ``cts.odb``: the
first chain (A) ran each stage on its own previous output, the second (B)
repeated the chain in a folder of its own. Every database is the same
(``md5``, first 16 digits):

====================== ================== ================== ====
stage                  A                  B
====================== ================== ================== ====
scan_order             e086dd3911d15e56   e086dd3911d15e56   same
cts_repair             0d67c0ae768bd53e   0d67c0ae768bd53e   same
cts_hold               528601235bba7d28   528601235bba7d28   same
clock_route            b2752a81ecc97350   b2752a81ecc97350   same
global_route           df480b89346a6f43   df480b89346a6f43   same
global_route_hold      a7d9a28bd091a346   a7d9a28bd091a346   same
global_route_shift     5d7929ff4f402e65   5d7929ff4f402e65   same
====================== ================== ================== ====

Both removed 49 of 84 wire buffers.

Detailed routing was then run twice from A's ``global_route_shift.odb`` at
12 threads, in two folders, one after the other (the first was held stopped
for a while by a signal and resumed, which changed its duration only): both
wrote ``detail_route.odb`` with ``md5`` ``730ba7c6699616f8b6b22d00e6ec3cb1``,
after the same markers in each iteration (12,542, 2,259, 1,744, 118, 5, 0).

The stages after detailed routing were not run twice here. Run 19 started
from run 16's own detailed route with the same ECO steps and rebuilt run
16's extractions, final DEF and netlist exactly, and the partition repeats
every stage (runs 16 and 20). The release run of release 1.3 and its repeat
from a second clone compare every stage of both levels.

Runs 24 to 26: spares over long nets, shift-mode hold ECO and the leaf balance at global route
==============================================================================================

Three development runs of the top after run 22 (``runs/r22_clock_layers.rst``),
all against run 22's partition views, at 12 threads, each in a build folder
of its own that started as a copy of the run before it:

- run 24: the flow of commit ``d492b7b`` (shift-mode hold ECO, spare
  clusters over points along long nets), from the spares stage of run 22's
  database;
- run 25: the flow of commit ``0498561`` (clock layers given back before the
  global route's hold repair, leaf balance at FF), from run 24's global route;
- run 26: the flow of commit ``6872d34`` (shift-mode hold ECO at FF with
  8 ps), from run 25's hold ECO.

The partition is run 22's (SIGNOFF PASS, 29 checks).

Run 24
------

Spares: 54 clusters cover the logic and the long-net points, the farthest
point 21.1 um from a centre. Global route: setup -6.2 ps (run 22: +10.1),
371 and 60 hold buffers at the two later global route stages (run 22: 112
and 66). Detailed route: 0 violations, setup -7.5 ps on the extraction; the
setup ECO buffered 4 partition input pins (``u_ch2/scan_in[0..2]``, slews
476 to 612 ps, and ``u_ch3/scan_in[1]``); the shift-mode ECO at FF started
from -1.9 ps and inserted 11 buffers, the one at SS started from +13.8 ps
and inserted none. The clock trim began at an estimated ``clk_core`` skew of
107.9 ps at SS (``clk_q`` 110.0 ps) and ended at 100.1 ps (97.8 ps), stopped
by the early top register ``gen_channel[2].u_probe_map/map_data[58]``. The
final database holds 1,189 hold buffers (``scripts/top_hold_buffers.tcl``),
223 of them across the partition boundary (run 22: 67). Its sign-off ended
with the session after ``routing``, every check to then passing; the flat
reports were not run. Not a candidate.

Causes, read on runs 22 and 24:

- The global route stage's repair and incremental reroute left 37.6 um of
  ``clknet_1_0_0_clk_root``, a 120 um net from ``clkbuf_1_0_0_clk_root`` to
  the leaf buffers west of the die's middle, on M2/M3
  (``scripts/top_clock_layers.tcl`` fails on ``global_route.odb``,
  ``global_route_hold.odb`` and ``global_route_shift.odb``, passes on
  ``clock_route.odb``). The ``clock_guides`` stage gave the layers back only
  before detailed routing, so the hold repair at global route timed a leaf
  buffer with 100.6 ps of delay at FF (``clkbuf_leaf_10_clk_root``, its input
  slew) and the banks' gated registers behind it up to 38 ps late against
  the median leaf: 95 endpoints below 0 ps and 674 below the stage's 18 ps
  margin, from partition outputs such as ``u_ch0/cap_data1[22]`` into
  ``gen_bank[1].u_bank/gen_hold[1].word[22]``. On the extraction those
  registers came at the median.
- Five ``clk_core`` leaves near the die's middle (``clkbuf_leaf_60``, ``_27``,
  ``_31``, ``_9``, ``_32`` of ``clk_root_regs``) stood 14 to 23 ps ahead of
  the median leaf at FF on run 22's extraction, and 16 to 26 ps ahead on its
  global route. The setup ECO's leaf trim, at SS, had swapped them to RVT,
  which slows them more at SS than at FF. Their registers set run 22's
  ``clk_core`` flat skew at FF (79.6 ps).
- The ``clk_q`` leaf ``clock_leaf_split1`` (``u_readback_control/taken``)
  came 19 ps behind its median at SS on the extraction and 24 to 34 ps on the
  global route: the placement balance had put a delay buffer ahead of it at
  the end of a 52 um wire. It set run 22's ``clk_q`` skew at SS (92.1 ps)
  and its cross-ratio in shift mode (90.7 ps).

Changes
-------

- Commit ``0498561``: the ``clock_guides`` stage also runs on
  ``global_route.odb`` (``route_guides.odb``), and a new stage
  ``leaf_balance`` (``flow/trc_top_leaf_balance.tcl``, FF, on the global
  route) delays each leaf more than 9 ps ahead of its clock's median with a
  BUFx4f or BUFx4 (LVT, the one whose delay brings it nearest the median) and
  takes the balance buffer out ahead of each leaf more than 22 ps behind it;
  the late limit is wider because the global route reads long clock wires
  late (the banks' gated leaves 20 ps behind the median at FF there in run 22,
  4 ps on the extraction). Tried on run 24's global route with an early
  limit of 11 ps: 431 hold buffers at the two global route hold stages fell
  to 228, and the flat clock reports on the global route estimate, against
  run 22's tree, read ``clk_core`` 70.5 ps at FF (78.0) and ``clk_q`` 86.2 ps
  at SS (110.5).
- Commit ``6872d34``: the shift-mode hold ECO at FF repairs to 8 ps (was 5),
  after run 25's sign-off read +4.5 ps there.

Run 25
------

The leaf balance delayed 5 ``clk_core`` and 2 ``clk_q`` leaves and took out
``clock_balance272`` ahead of ``clock_leaf_split1``: ``clk_core`` leaves at
FF 222.1 to 261.3 ps on the global route before, 231.8 to 261.3 after
(median 240.8 ps), ``clk_q`` 231.1 to 275.2 before, 235.0 to 260.1 after.
``route_guides`` replaced ``clknet_1_0_0_clk_root``'s guides. Global route
hold buffers: 152 and 70 (run 24: 371 and 60); setup at global route -6.2 ps,
as in run 24. Detailed route: 0 violations, setup -12.2 ps on the extraction,
+16.4 ps after the setup ECO, which buffered the same 4 view pins. The hold
ECO at FF found no violation; the shift-mode ECOs inserted 5 buffers at FF
and 1 at SS. The clock trim began at an estimated ``clk_core`` skew of
103.8 ps at SS and ended at 91.0 ps after two swaps (``clock_trunk`` to
RVT, ``clkbuf_3_4_0_clk_root_regs`` to SLVT); setup +22.7 ps.

``make top-signoff``: SIGNOFF OPEN, 29 checks passed, ``record`` open (no
recorded 1.3 figures yet). Every one of the project's own checks passes:
netlist, floorplan (62 checks; spares 68 clusters, 98.15 um2, 2.56%, every
logic cell within 21.7 um, farthest ``view_pin_buffer310094``), flat timing
in both modes at SS and FF, scan flush (partition 3 of 3 chains, top 15 of
15), Vt share (top SLVT 0.0%), hold buffers, power breakdown (within 0.5%),
flat clock reports (``runs/r25_flat_excerpt.txt``).

Run 26
------

Run 26 repeats run 25 up to its hold ECO and rebuilds from the shift-mode
ECO at FF with the margin of 8 ps: that step inserted 13 buffers (run 25: 5),
the step at SS none (run 25: 1); the limits step, fill and clock trim then
gave run 25's trim again (``clk_core`` estimate 103.8 to 91.0 ps, same two
swaps, setup +22.7 ps). ``make top-signoff``: SIGNOFF OPEN, 29 checks passed,
only ``record`` open; the top's shift-mode hold at FF reads +7.2 ps
(``s_axil_wdata[17]``). Every one of the project's own checks passes, as for
run 25: netlist, floorplan (spares 68 clusters, 98.15 um2, 2.56%, every logic
cell within 21.7 um), flat timing, scan flush, Vt share, hold buffers (982),
power breakdown, flat clock reports (``runs/r26_flat_excerpt.txt``). Run 26
is the development run of release 1.3 whose figures are recorded for the
release run to compare (``signoff run --record``; the partition's, run 22's,
recorded first). The top's record run passed 29 checks, wrote its 14 figures
to ``runs/signoff.csv`` and failed ``record`` only because
``signoff/pending`` still held the row for it, which is now removed; it was
not run again.

Against release 1.2's margins, only the shift-mode ``scan_clk`` skew at SS
stands above 92 ps (93.1 ps, limit 100): the same tree as ``clk_core``, read
through the scan clock's port, whose 11 ps more insertion the derating
scales (release 1.2 read 90.7 ps there). The clock trim estimates the
functional skew only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - top figure
     - margin (release 1.3)
     - release 1.2 (run 20)
     - 22
     - 25
     - 26
   * - top sign-off (``make top-signoff``)
     -
     - PASS, 30 checks
     - OPEN, 29 passed, ``record`` open
     - OPEN, 29 passed, ``record`` open
     - OPEN, 29 passed, ``record`` open
   * - top setup at SS / hold at FF, func / shift (ps)
     - hold +5.0
     - +17.6 / +6.0
     - +16.0 / +8.4 / +2.2
     - +22.4 / +6.4 / **+4.5**
     - +22.4 / +10.4 / +7.2
   * - flat setup at SS (ps)
     - +10.0
     - +11.9
     - +16.0
     - +22.3
     - +22.3
   * - flat hold: func FF / shift FF / shift SS (ps)
     - +5.0 at FF
     - +6.0 / +6.0 / +29.7
     - +10.7 / +7.7 / **-1.6**
     - +9.2 / +7.4 / +13.1
     - +11.8 / +10.0 / +14.7
   * - flat skew at SS, clk_core / clk_h / clk_q (ps, derated)
     - 92
     - 90.7 / 81.5 / 81.0
     - 96.2 / 77.3 / 92.1
     - 91.9 / 71.9 / 71.9
     - 91.9 / 71.9 / 71.9
   * - flat skew at FF (ps, derated)
     - 68
     - 66.2 / 47.9 / 50.3
     - 79.6 / 53.2 / 56.7
     - 66.6 / 46.9 / 48.4
     - 66.6 / 46.9 / 48.4
   * - shift mode: scan_clk skew at SS / FF (ps, derated)
     -
     - 90.7 / 65.9
     - not read
     - 93.1 / 67.5
     - **93.1** / 67.5
   * - cross-ratio at SS / FF, func (shift) (ps)
     - 90 / 60
     - 86.1 / 57.7
     - 88.3 (90.7) / 56.3 (56.1)
     - 81.7 (82.9) / 54.3 (55.1)
     - 81.7 (82.9) / 54.3 (55.1)
   * - hold buffers at the top
     - 1,150
     - 1,043
     - 907
     - 975 (15 across the partition boundary)
     - 982 (15 across the partition boundary)
   * - own power (mW)
     - 6.70
     - 6.623
     - 6.568
     - 6.579
     - 6.580
   * - cell area (um2) / placed cells
     -
     - 3,737.1 / 24,596
     - 3,829.5 / 25,324
     - 3,826.7 / 25,338
     - 3,827.2 / 25,345
   * - spares on the final database
     - 1.5 to 3%, 25 um
     - none
     - 2.56%, **26.1 um**
     - 2.56%, 21.7 um
     - 2.56%, 21.7 um

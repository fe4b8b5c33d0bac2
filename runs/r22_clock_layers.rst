Run 22: partition clock trim at FF, clock layers and view pins at the top
=========================================================================

The development run after run 21 (``runs/r21_spares.rst``), built to remove
the three causes that run 21e left: the partition's late write-FIFO subtree
at FF, the top's late ``clk_q`` leaf and the flat setup on ``scan_in[14]``.
Partition at 6 threads, top at 12, each in one build folder; the partition
from run 21d's routed database on, the top from synthesis against run 22's
partition views.

Changes
-------

- Partition (commit ``ae0367c``): a second clock trim pass at FF
  (``8_2_clock_trim_fast``) on the detailed route's extraction, which may
  also swap the Vt of the clock gate on the latest register's clock path.
- Top (commit ``f38c51b``): a ``clock_guides`` stage between the last global
  route and detailed routing. On run 21e's ``global_route_shift.odb``, 6 of
  the 413 clock nets between clock buffers had guides on M2/M3 although the
  clock rule gives them M4 to M7 (``scripts/top_clock_layers.tcl`` fails there
  with those 6 nets); among them ``clknet_1_0__leaf_clk_q``, 103.2 um on
  M2/M3, the wire round the macro row to ``clock_balance307``. A fresh full
  global route of that database kept every one of them on M4 to M7, so the
  incremental reroutes after the repairs are what moved them. The full route
  could not replace the incremental one: it rerouted the signal nets too, and
  setup went from +6.95 ps to -162.8 ps. The stage therefore routes in full in
  a session of its own and gives only the nets on M2/M3 the full route's
  guides. On run 21e's database: top-only ``clk_q`` skew estimate 118.9 to
  75.9 ps, setup +6.95 ps unchanged, hold +35.3 ps.
- Top (commit ``ed6ba10``): the setup ECO buffers each partition input pin
  whose setup slack, less 0.30 ps per ps of pin slew above 14 ps, falls under
  its 20 ps margin (``flow/trc_top_view_pins.tcl``). The partition views
  carry scalar setup constraints taken at about 14 ps of pin slew (BUFx2
  driving the pin); run 21e drove ``u_ch3/scan_in[2]`` at 167 ps, where the
  top read +54.2 ps and the flat timing +7.7 ps. On run 21e's routed
  database the rule took 2 pins (``u_ch3/scan_in[0]`` and ``[2]``); the
  setup repair then brought that path to +96.1 ps. A Liberty
  ``max_transition`` of 100 ps on every view input was tried instead on run
  21e's global route: ``repair_design`` inserted 679 buffers (150 ps: 507)
  and it was not taken.

Partition (run 22)
------------------

The fast pass made 3 swaps on the late subtree's clock path, the clock gate
``u_write_fifo/u_lane1/g_entry[2].u_gate/u_icg`` to LVT and then SLVT and
``clkbuf_leaf_1_clk_core`` to SLVT, and stopped when no swap on that path
helped: ``clk_core`` nominal 102.5 to 121.7 ps at FF (spread 19.2 ps; goal 16.5 not
reached), SS unchanged (167.8 to 194.1 ps). The hold ECO followed at FF.
``make channel-signoff``: SIGNOFF PASS, 29 checks, after the views were
committed (``make handoff-views``); ``record`` passes against run 21d's
recorded figures.

.. list-table::
   :header-rows: 1

   * - partition figure
     - release 1.2 (run 20)
     - 21d
     - 22
   * - setup at SS / hold at FF (ps)
     - +136.8 / +12.5
     - +129.2 / +13.5
     - +129.4 / +13.0
   * - power (mW)
     - 8.145
     - 8.150
     - 8.152
   * - clk_core nominal spread at SS / FF (ps)
     - 26.3 / 16.1
     - 26.4 / 24.9
     - 26.4 / 19.2
   * - latest register at FF (ps, nominal)
     - 118.6
     - 127.4
     - 121.8

Top (run 22)
------------

Global route: setup +10.1 ps (21e: +7.0), 112 and 66 hold buffers at the
two later global route stages (FF, functional and shift mode), no overflow. ``clock_guides`` replaced the guides
of 1 of 383 inner clock nets
(``clknet_0_u_readback_reader/gen_slot[1].u_gate/clk_gated``, 20.0 um on
M2/M3); the clock layer check passed. The view pin rule found no pin on this
route. Top leaves at the setup ECO: 355.2 to 416.5 ps at SS (21e: 357.5 to
443.2). The clock trim began at an estimated ``clk_core`` skew of 115.7 ps
and ended at 96.2 ps, stopped by the earliest top register
``gen_channel[2].u_probe_map/map_data[58]`` against
``gen_bank[1].u_bank/bank_data[7]``; four of its ten swaps put the trunk and
spine (``clock_spine``, ``clock_eco_balance0``, ``clock_trunk``,
``clock_spine_west``) on SLVT.

.. list-table::
   :header-rows: 1

   * - top figure
     - release 1.2 (run 20)
     - 21e
     - 22
   * - top sign-off (``make top-signoff``)
     - PASS, 30 checks
     - FAIL, 28 passed
     - OPEN, 29 passed, ``record`` open (pending)
   * - top setup at SS / hold at FF, func / shift (ps)
     - +17.6 / +6.0
     - +13.3 / +10.5
     - +16.0 / +8.4 / +2.2 (shift at FF: ``s_axil_araddr[6]``)
   * - flat setup at SS (ps)
     - +11.9
     - +7.7
     - +16.0
   * - flat hold: func FF / shift FF / shift SS (ps)
     - +6.0 / n/a / n/a
     - +10.4 / pass / pass
     - +10.7 / +7.7 / **-1.6** (FAIL)
   * - flat skew at SS, clk_core / clk_h / clk_q (ps, derated)
     - 90.7 / 81.5 / 81.0
     - 102.0 / 83.9 / 101.8
     - 96.2 / 77.3 / 92.1
   * - flat skew at FF (ps, derated)
     - 66.2 / 47.9 / 50.3
     - 74.8 / 51.7 / 80.1
     - 79.6 / 53.2 / 56.7
   * - cross-ratio at SS / FF, func (shift) (ps)
     - 86.1 / 57.7
     - 116.5 (116.3) / 84.3 (83.9)
     - 88.3 (90.7) / 56.3 (56.1)
   * - hold buffers at the top (``scripts/top_hold_buffers.tcl``)
     - 1,043
     - 889
     - 907 (364 from input ports, 24 at scan inputs)
   * - own power (``make power-breakdown``, mW)
     - 6.623
     - 6.683
     - 6.568
   * - cell area / wire length
     - 3,737.1 um2 / 445,891 um
     - 3,825.7 um2 / 468,250 um
     - 3,829.5 um2 / 469,675 um
   * - spares on the final database
     - none
     - 2.57%, farthest logic cell 22.4 um
     - 2.56%, farthest logic cell **26.1 um** (plan 25, FAIL)

Other project checks on run 22's final databases: netlist check, scan flush
(partition 3 of 3 chains, top 15 of 15), Vt share (partition SLVT 8.1%, top
0.0%), power breakdown within 0.5% of sign-off: pass.

What fails or misses release 1.2's margins, read from run 22's databases:

- Flat hold in shift mode at SS, -1.6 ps: ``s_axil_wdata[21]`` (and ``[29]``,
  0.0 ps) into ``u_register_port/w_data[21]`` on ``clk_h``. The input delay
  refers to the register nearest the mean clock arrival; over both levels
  that is a partition register (``u_ch2/.../middle_planes[86]`` at 356.4 ps in
  this report), at the top alone a later top register, so the top's own hold
  repair reads these ports with more margin (sign-off: +5.6 ps at SS, +2.2 ps
  at FF on ``s_axil_araddr[6]``). The data path is an input buffer and one
  AO21 (79 ps) into a register whose ``clk_h`` leaf arrives at 422.7 ps.
- Floorplan check: the wire buffer ``wire8692`` (BUFx3), which the global
  route stage's ``repair_design`` inserted at (264.9, 109.6) um, lies 25.8 um
  from the nearest cluster's tie and 26.1 um from its nearest cluster by the
  check's measure, against the plan's 25 um; the clusters were spread at
  placement over the cells placed then, 22 um apart.
- Flat skew: ``clk_core`` 96.2 ps at SS (margin 92) and 79.6 ps at FF (margin
  68), ``clk_q`` 92.1 ps at SS; the earliest ``clk_core`` sink is the top's
  ``map_data[58]`` (366.6 ps nominal at SS against partition registers from
  370.5 ps), the latest at FF the partition's write-FIFO subtree (121.8 ps
  nominal inside the partition). Cross-ratio 90.7 ps at SS in shift mode
  (margin 90).
- Top hold in shift mode at FF +2.2 ps (margin 5.0).

Changes after run 22
--------------------

Two changes against run 22's failures are in the flow from commits
``e7171ef`` and ``d492b7b``, not yet built in full:

- a hold ECO in scan shift mode on the extraction, at FF with a margin of
  5 ps and at SS with 12 ps (the 7.2 ps by which the flat timing read
  ``s_axil_wdata[21]`` below the top's own reading, with margin), between the
  hold ECO and the limits step;
- the top's spare clusters spread over the logic cells and over points every
  10 um on the straight line from each driver to each load more than 20 um
  away, outside the macros and 10 um clear of the partitions. At the spares
  stage on run 22's ``repair.odb`` the cover took 54 clusters (0 bins left),
  the farthest point lay 21.1 um from a centre, and the place of
  ``wire8692`` 13.9 um from a cluster's tie cell (25.8 um in run 22). A
  halo of 5 um round the partitions left a centre in the gap between
  ``u_ch1`` and ``u_ch2`` with no free row span for its cluster (the stage
  stopped), and a halo of 10 um round every macro left out the channel beside
  the bank stacks where ``wire8692`` lies.

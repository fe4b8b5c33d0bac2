Run 21: spare cells at both levels, the development builds
==========================================================

Release 1.3 adds spare cells to both levels (specification, section "Spare
cells") and fixes the top's scan restitching so that the flow repeats
(``runs/r21_reproducibility.rst``). These are the development builds that
led to the flow of release 1.3, each in one build folder at the pinned
thread counts (partition 6, top 12).

21a: the partition with spare cells (commit ``73b43ac``)
--------------------------------------------------------

The spares stage (``5_4_spares``) placed 55 clusters, 18 of them over the
channel control, change coder and packer, and left every logic cell within
10.1 um of a cluster's centre. The floorplan check passed on the placed
database (spares 2.22% of 3,581.3 um2 of cells, farthest logic cell 10.4 um).
Sign-off failed:

- every check that reads the final netlist: ``yosys: ERROR: Cannot add cell
  `\spare_00_tie' because a signal with the same name was already created``.
  The tie cell and its net had the same name, which Verilog does not allow;
  the SPEF reader then could not place ``spare_15_tie:110`` and left the 55
  tie nets without parasitics.
- ``lock``: ``tests/cases/README.rst``, a locked file, had been regenerated
  with a line about the new case folder.
- hold 8.4 ps at FF (release 1.2: 12.5) on a scan input,
  ``u_write_fifo/u_lane0/g_entry[1].entry[61]/SI``, where global route had
  left every endpoint at 17.3 ps or more.

Fixes (commit ``912bf80``): the tie net is ``spare_NN_low``; the case README
is the locked one again; a hold ECO at FF on the detailed route's extraction
(``8_2_eco_hold``, margin 12 ps) repairs the few paths that the extraction
reads worse than global route. Raising global route's hold margin from 18 to
22 ps instead was tried on 21a's global route: it inserted 4,081 hold buffers
against 2,635 (105 um2 more).

21b: with the hold ECO
----------------------

The ECO found 5 endpoints below 12 ps, inserted 5 buffers and rerouted 95
nets (0 markers). Sign-off: 27 checks passed; ``rebuilt`` failed, as listed
(the committed views were release 1.2's), and ``record`` failed on the cell
area (4,032.2 against 3,946.5 um2 recorded, beyond 2%). Setup +128.9 ps at
SS, hold +13.4 ps at FF, power 8.150 mW.

Its clock report showed a new spread: ``clk_core`` nominal 167.8 to 203.4 ps
at SS (release 1.2: 167.8 to 194.2), 32 registers above 196 ps, all behind
one write-FIFO entry gate of lane 1 (``g_entry[2]``). One stage of that
subtree, ``clkbuf_3_4__f_u_write_fifo/u_lane1/entry_clock[2]``, read 45.5 ps
against 33.6: the net from ``clkbuf_0_...entry_clock[2]`` to its eight leaf
buffers reaches the south-east pair through the north of the group, with
1,813 ohm to the farthest pin against 1,055 in release 1.2. The partition's
late registers add to the flat skew across both levels, which the top's tree
cannot take back.

A preview of the top on 21b's views (21c, global route only): setup +10.3
ps, 1,382 hold buffers (release 1.2 at the same stage: 1,039), 69 of them
across the partition boundary, and a flat skew estimate of 133.4 / 169.9 /
132.1 ps at SS with the partition's late subtree the latest sink.

Fix (commit ``2bc1280``): a clock trim on the routed partition
(``8_2_clock_trim``, before the hold ECO) swaps buffers on the latest
register's clock path to a faster Vt while the nominal spread exceeds 27
ps.

21d: with the clock trim
------------------------

Five BUFx16f on the subtree's path went to SLVT (35 s): nominal spread 26.4
ps at SS (167.8 to 194.1). The hold ECO then found 3 endpoints. Sign-off: 27
checks passed, ``rebuilt`` and ``record`` failed as in 21b; the views were
then committed (``make handoff-views``) and the figures recorded
(``--record``).

.. list-table::
   :header-rows: 1

   * - partition figure
     - release 1.2 (run 20)
     - 21a
     - 21b
     - 21d
   * - setup at SS / hold at FF (ps)
     - +136.8 / +12.5
     - +129.3 / +8.4
     - +128.9 / +13.4
     - +129.2 / +13.5
   * - power (mW)
     - 8.145
     - not measured (netlist read failed)
     - 8.150
     - 8.150
   * - cell area (um2)
     - 3,946.5
     - 4,031.9
     - 4,032.2
     - 4,032.1
   * - clk_core nominal spread at SS / FF (ps)
     - 26.3 / 16.1
     - 35.6 / 28.0
     - 35.6 / 28.0
     - 26.4 / 24.9
   * - spares: share, farthest logic cell (final database)
     - none
     -
     -
     - 1.97% of 4,032.1 um2, 11.4 um (plan 15)

The trim left the same subtree 8.8 ps after release 1.2's latest register at
FF (127.4 against 118.6 ps): its extra delay is the wire's, which a Vt swap
speeds little at FF. This is open; the top's run below shows what it does to
the flat skew at FF.

21e: the top on run 21d's partition (commit ``c200892``)
-------------------------------------------------------

From synthesis against run 21d's views, at 12 threads. The spares stage
placed 68 clusters (13 over the control logic, 54 for the cover at 22 um, 1
farthest first) and left every logic cell within 21.2 um of a centre.

.. list-table::
   :header-rows: 1

   * - top figure
     - release 1.2 (run 20)
     - 21e
   * - setup after the global route repair (ps)
     - +10.1
     - +7.0
   * - hold buffers at global route (``scripts/top_hold_buffers.tcl``)
     - 1,039 (713 from input ports)
     - 889 (450 from input ports, 82 into SRAM inputs)
   * - flat skew at SS, global route estimate (ps)
     - not run
     - 123.7 / 120.3 / 96.0
   * - setup at SS on the detailed route's extraction / after the setup ECO (ps)
     - -19.8 / +19.2
     - -12.7 / +19.6
   * - top leaves at the setup ECO (ps, SS)
     - 380.8 to 418.9
     - 357.5 to 443.2
   * - clock trim: estimated skew across both levels at the start / end (ps, SS)
     - 98.0 / 81.1 / 81.8 to 90.8 / 81.0 / 81.5 (clk_core / clk_q / clk_h)
     - 102.6 / 130.8 / 81.5 to 102.8 / 102.8 / 84.2 (clk_core / clk_q / clk_h)
   * - flat setup at SS (ps), worst path
     - +11.9, output port ``eval_rsp_rdata[18]``
     - +7.7, ``scan_in[14]`` into ``u_ch3/u_descriptor/desc_word_count[2]/SI``
   * - flat hold at FF / at SS (ps)
     - +6.0 / n/a
     - +10.4 / +26.1
   * - spares on the final database
     - none
     - 98.15 um2, 2.57% of 3,825.7 um2 of cells; farthest logic cell 22.4 um (plan 25)
   * - netlist check
     - pass
     - pass: 24,399 logic cells with a load, 884 spare cells apart

The top's own sign-off (``make top-signoff``) ended in SIGNOFF FAIL with
28 checks passed: ``levels`` failed because the partition's report in that
build folder was run 21d's first sign-off (``rebuilt`` and ``record``
failing before its views and figures were committed), and ``record``, listed
in ``signoff/pending``, failed on the cell area (3,825.7 against 3,737.1 um2)
and the wire length (468,250 against 445,891 um). Its figures: setup +13.3
ps at SS, hold +10.5 ps at FF, power_mw 127.17. The project's checks on 21e's
final databases:

- flat clock reports (``make -k flat-clock-report``), derated: skew at SS
  102.0 / 83.9 / 101.8 ps (``clk_core`` / ``clk_h`` / ``clk_q``, FAIL; shift
  mode 101.8 / 83.7 / 101.6, FAIL), at FF 74.8 / 51.7 / 80.1 ps (pass;
  release 1.2: 66.2 / 47.9 / 50.3); insertion at SS 441.8 / 430.6 / 462.7
  ps; cross-ratio 116.5 ps at SS (FAIL, release 1.2: 86.1) and 84.3 ps at FF
  (shift mode 116.3 and 83.9);
- own power (``make power-breakdown``, within 0.5% of sign-off's figures):
  6.683 mW (release 1.2: 6.623), of which the spare cells 0.0001 mW;
- flat timing: pass in both modes at SS and FF (setup +7.7 ps at SS, hold
  +10.4 ps at FF);
- netlist check, floorplan check of both final databases (spares above),
  scan flush (partition 3 of 3 chains, top 15 of 15), Vt share (partition
  SLVT 8.0% of cell area, top 0.0%): pass;
- hold buffers: 889, of which 20 at scan inputs and 450 from input ports
  (release 1.2: 1,043, 18 and 713).

What misses release 1.2's margins, and why, read from 21e's databases:

- ``clk_q``: the registers ``u_readback_control/consumed[0]`` and ``[1]``,
  placed at x 143 um as in release 1.2, sit on a leaf
  (``clkbuf_leaf_21_clk_q`` behind ``clock_balance307``) that the tree
  builder hung on ``clkbuf_1_0__f_clk_q`` at x 181 um. At the detailed
  route's extraction that wire read 91.2 ps, and the two registers 443.2 ps
  of insertion against at most 417.4 ps for every other top register; the
  global route estimate (96.0 ps of ``clk_q`` skew) did not show it. The
  clock trim set ``clock_balance307`` to SLVT and slowed the rest of
  ``clk_q`` (``clkbuf_1_1__f_clk_q`` to RVT), and stopped at 102.8 ps.
  The final extraction gives 4,427 ohm from ``clkbuf_1_0__f_clk_q`` to
  ``clock_balance307`` against 147 to 1,398 ohm for its other nine loads:
  the routed wire leaves the driver at x 179 um northwards on M5, runs west
  along the band above the macro row (26 um of it on M2 at y 189 um) and
  comes back south on M5 from y 180 to 116 um at x 143 um, so it goes round
  the macro row instead of over it.
- ``clk_core``: the trim began at 102.6 ps (release 1.2: 98.0) with the
  partition's band as release 1.2's (156.0 to 214.3 ps after the entry, SS),
  and its swap of ``clock_spine`` to RVT for ``clk_q`` left ``clk_core`` at
  102.8.
- Flat setup: the scan input ``scan_in[14]`` crosses the die to partition 3
  through four repair buffers of about 100 ps each and the partition's own
  input hold buffers (``hold5290``, 119.7 ps behind a 30 fF top wire); the
  top's sign-off times the partition by its view, where the path ends at the
  pin.

- Cross-ratio: every failing pair ends or starts at ``u_readback_control``'s
  ``consumed[0]``, ``consumed[1]`` (462.7 ps of ``clk_q`` arrival at SS) or
  ``taken`` (448.8 ps), for instance ``u_reset_input/block_reset_n`` (clk_core,
  346.2 ps) into ``consumed[1]/D``: 116.5 ps. It is the same late leaf.

These are the causes to remove before the release run: the late ``clk_q``
leaf of the readback control (a wire that no stage repairs on the
extraction, a weakness already listed), the flat setup on the scan input of
partition 3, and, for the skew at FF, the partition's late write-FIFO
subtree.


Runs 17a and 17b: the top's clock tree for power and area
=========================================================

Run 15b left the top's own power at 6.628 mW and its cell area at
3,736.9 um2, against release 1.1's targets of 6.08 mW and 3,550 um2. This
record gives the second and third attempt at both. Each acts on the clock tree, where run 15b's sign-off power table
shows the largest part that the function does not fix. Both were built from
run 15b's placed database through global route and judged there; run 17a
was then routed in detail. Neither has been signed off. The release run of
1.1 (run 16) was started from commit ``f7ff8e5`` before these attempts, and
carries neither.

Where the clock tree's power and area lie in run 15b
----------------------------------------------------

Read from run 15b's sign-off power table (``power/instances.tsv``, TT, the
workload's activity) and its final database:

- The tree has 491 balance buffers, drawing 0.44 mW. 105 of them stand in
  chains of two or three ahead of 41 of the 42 clock gates (the gates of the
  bank hold words and the readback slots, and the ``clk_q`` gate), where they
  switch with ``clk_core`` in every cycle: 0.308 mW. The gated clocks run
  in 0.4% (bank hold words) and 1.2% (readback slots) of the cycles of the
  workload, by sign-off's activity annotation.
- 268 more balance buffers stand on single leaves of the gated subtrees,
  below the gates; these draw next to nothing.
- The tree builder built the gated subtrees of 64 registers mostly of
  BUFx16f: 360 of their 664 buffers, 115.5 um2.

Data-path buffers, for comparison: traced from each buffer back through
buffers to the cell that drives the chain, the buffers on data nets drew
1.140 mW in run 15b (3,904 buffers) against 0.739 mW in run 14 (2,972),
and 0.559 mW of run 15b's lie on the 64 write-data nets that the evaluation
port's ``bank_write_data`` registers drive to all eight bank SRAMs. Those nets
switch with the workload's write data, which the function fixes.

How the attempts are judged
---------------------------

``scripts/top_power_estimate.tcl`` estimates the top's own power and cell
area of a database by kind of cell: OpenSTA at TT with placement parasitics
and the workload activity of run 15b's sign-off run (its Liberty list,
constraints and annotation); the buffers behind a clock gate take the gate
output's annotated activity, since OpenSTA would give a new one the full clock
rate. It fails when the sign-off run's files are missing or its annotation
is short (seen failing on a truncated annotation). On run 15b's final
database it read 6.695 mW against sign-off's 6.628 mW, and 6.760 mW on run
15b's ``global_route_shift.odb``. Hold buffers are counted by
``scripts/top_hold_buffers.tcl``. Timing is the stage logs' (global route
parasitics), and the clock reports across both levels are the flow's
``top-estimate-clock-report`` on each run's ``global_route_shift.odb``.

Attempt 2 (run 17a): gated delays after the gate, leaf delays shared up the tree
--------------------------------------------------------------------------------

Two changes in ``flow/trc_top_clock.tcl``, made from the points above:

- A gated branch is entered at its gate's output (``GCLK``), so that the
  delay buffers that balance it go after the gate and switch only while it is
  open. The gate's clock pin then arrives 40 to 60 ps earlier (the chain's
  two or three buffers), which the enable's setup pays: run 15b's worst enable slack at SS was +24.9 ps
  (bank 3's fourth hold word), the others above +80 ps. The tree stage's
  setup repair met them (+13.3 ps worst after it).
- The leaf balance puts each delay buffer at the pin highest up the tree
  whose every leaf below is behind the target, not one at each leaf.
  Climbing stops at a gate's output. Round 1 delayed 361 leaves at 65 pins.

Attempt 3 (run 17b): attempt 2, and the gated subtrees sized down
-----------------------------------------------------------------

Attempt 2, and after the tree builder each buffer of a gated subtree of 64
registers or fewer was sized to BUFx4 (360 buffers); the divider's gates,
which drive ``clk_h`` and ``clk_q`` with 506 and 351 registers, kept theirs.

Results at global route
-----------------------

All three on run 15b's placed database; 15b at 12 threads, 17a and 17b at 8
threads.

.. list-table::
   :header-rows: 1

   * - figure, ``global_route_shift.odb``
     - 15b
     - 17a (attempt 2)
     - 17b (attempt 3)
   * - balance buffers after the tree stage
     - 491
     - 216
     - 176
   * - top's own power, estimate (mW)
     - 6.760
     - 6.422
     - 6.383
   * - of which balance buffers / rest of the clock tree (mW)
     - 0.454 / 2.187
     - 0.069 / 2.191
     - 0.073 / 2.187
   * - cell area (um2)
     - 3,734.6
     - 3,681.9
     - 3,654.3
   * - of which clock tree (um2)
     - 204.7
     - 176.2
     - 93.9
   * - hold buffers (at scan inputs, from input ports)
     - 1,039 (18, 713)
     - 812 (15, 265)
     - 1,533 (20, 740)
   * - setup after the global route repair (ps)
     - +10.1
     - +10.2
     - -21.9 (the repair stopped at -16.4 on ``scan_out[5]``)
   * - flat skew at SS, global route estimate (ps)
     - 121.9 / 134.6 / 113.0
     - 118.5 / 236.6 / 130.8
     - 113.2 / 95.3 / 96.6

Attempt 2 takes 0.338 mW (5.0%) and 52.7 um2 off the estimate at global
route. If the 0.13 mW by which run 15b's sign-off read below its global
route estimate holds, the top's own power would be about 6.29 mW at
sign-off: short of the 6.08 mW target. Cell area stays above 3,550 um2.

Its ``clk_h`` skew in the estimate comes from one leaf (5 registers of the
register port), 75 ps later than the rest, behind the net
``clknet_2_2_0_clk_h``, which the estimate's own global route gave 61 fF
against 35 fF in 15b's. The flow's global route guides for that net are as
long as 15b's (259 against 270 um of guide extent).

Run 17a was then routed in detail and extracted at 3 threads (the flow's
``detail_route`` and its parasitics stage), beside the release run. On its
own extraction at SS it reads -43.8 ps on one endpoint
(``u_eval_port/eval_rsp_rdata[35]``, launched by ``bank_at_output[2]``; the
next endpoint +0.04 ps), which the setup ECO's 20 ps margin is there for;
the release run's detail route read -9.8 ps. The clock reports across both
levels on the detailed route's netlist and extraction (``scripts/top_clock_tree.tcl``,
the flow's flat session), against the release run 16 at the same stage:

.. list-table::
   :header-rows: 1

   * - detailed route, derated skew (ps)
     - run 16 (release 1.1's flow)
     - run 17a (attempt 2)
   * - SS: clk_core / clk_h / clk_q
     - 106.5 / 92.6 / 90.0
     - 104.7 / 89.2 / 101.3
   * - FF: clk_core / clk_h / clk_q
     - 70.9 / 54.7 / 55.1
     - 75.1 / 53.2 / 70.5

The late ``clk_h`` leaf is gone there, so it was the estimate's routing.
``clk_q`` reads 11 ps more skew at SS than run 16 before the ECO's leaf trim
and the clock trim, which brought run 16 from 106.5 ps to 90.5 ps; whether
they bring run 17a's ``clk_q`` under 100 ps has not been run. The power and
area estimate of run 17a's detailed route equals its global route's (the
same cells, placement parasitics), and run 16's detailed route gives exactly
run 15b's global route figures (6.760 mW, 3,734.6 um2).

Attempt 3 takes another 28 um2 and 0.04 mW off, and reads the best skew,
but it ends global route with 1,533 hold buffers, above release 1.1's target of
1,200: 740 from input ports and 579 ending at logic
only, by ``scripts/top_hold_buffers.tcl``. Before the hold repair at global
route, the endpoints within 18 ps of hold were mostly the SRAMs' write data
(284) and the partitions' ``res_data`` pins (226; 17a: 239 and none). Its
global route repair also left setup at -21.9 ps. It is not taken,
and its sizing step is not in the flow.

Decision
--------

Attempt 2 is in the flow on ``main`` for the next release of the top; it is
not in release 1.1, whose release run had started from ``f7ff8e5``, and its
final database fails sign-off as listed above. The targets of 6.08 mW and
3,550 um2 are missed after three attempts: the best figures signed off are
release 1.1's 6.625 mW and 3,736.7 um2 (run 16); attempt 2 reached 6.285 mW
and 3,686.7 um2 on a final database that fails sign-off, and attempt 3
3,654.3 um2 at global route. What is left is the flops' own clock power
(2.48 mW, fixed by the function), the leaves' clock nets, and the write-data
nets to the eight banks.

Run 17a's setup ECO (12 threads) then stopped in the step that mends pins
over their limits: a scan flop's QN (``gen_bank[2].u_bank/bank_data[56]``)
read over the slew limit, and the step upsized only buffers and inverters.
Three input pins of the same net (``_02180_``) were over the limit too, and
the step had already put a buffer halfway to one of them. The step now puts
a buffer halfway to the farthest load of any other driver over its limit,
and leaves the pins of a net that it has mended in the same call, whose
parasitics in the session are those before the mend; ``eco_limits`` after
the hold ECO reads a fresh extraction. The repeated setup ECO upsized one
inverter and put one buffer on ``_02180_``, and its setup repair met the 20 ps
margin (+20.4 ps in its session).

Run 17a then went through the hold ECO (11 hold buffers, 0 markers),
``eco_limits`` (no pin left over a limit), the fill and the clock trim
(estimated skew 110.4 to 97.2 ps for ``clk_core``) to a final database,
which was read by a part of sign-off (``signoff run --only
size,placement,power,slack,electrical,clocks,routing,constrained``, no DRC,
LVS or IR), the flat clock reports and ``scripts/top_hold_buffers.tcl``:

.. list-table::
   :header-rows: 1

   * - final database
     - release 1.1 (run 16)
     - attempt 2 (run 17a)
   * - top's own power, sign-off's power check (mW)
     - 6.625
     - 6.285
   * - clock_power_mw
     - 2.457
     - 2.189
   * - cell area (um2) / placed cells
     - 3,736.7 / 24,593
     - 3,686.7 / 24,064
   * - hold buffers (at scan inputs)
     - 1,042 (18)
     - 823 (15)
   * - setup at SS / hold (ps)
     - +19.5 / +5.0
     - +12.4 / -4.8 (shift, FF: ``s_axil_araddr[5]`` to ``u_register_port/ar_address[5]``, 4 endpoints)
   * - clock slew at TT (limit 60 ps)
     - pass
     - 79.7 ps at ``u_readback_control/taken``
   * - flat skew at SS / FF (ps)
     - 90.5 / 82.2 / 81.9; 65.6 / 47.9 / 51.1
     - 97.2 / 91.7 / 93.6; 68.6 / 53.1 / 67.7
   * - cross-ratio at SS / FF (ps, limit 100)
     - 87.2 / 57.0
     - 101.3 / 71.7

Attempt 2 takes 0.34 mW (5.1%) and 50 um2 off the top's own cells at sign-off
but does not pass: sign-off's ``slack`` (shift-mode hold at FF from an input
port) and ``clocks`` (one clock pin's slew) fail, the cross-ratio report
fails at SS, and the flat skew at SS rises by 7 to 12 ps. Its power is still
above the 6.08 mW target.

Not run: DRC, LVS, IR and the rest of sign-off of run 17a, and anything after
global route of run 17b.

Causes of run 17a's failures
----------------------------

Read from run 17a's final database and its part of sign-off (the timing
reports of ``slack`` and ``clocks``, and OpenSTA sessions on the same
database, sign-off's extraction and Liberty list for the corner), against
release 1.1's final database (run 16) in the same sessions:

- **Shift-mode hold at FF, -4.8 ps from ``s_axil_araddr[5]`` into
  ``u_register_port/ar_address[5]``.** In shift mode every port is budgeted
  at the mean ``scan_clk`` arrival (``at_mean_arrival``, ``-min 0``); the
  reference register is ``gen_bank[5].u_bank/gen_hold[2].word[32]`` at
  222.1 ps (early, FF), and the register port's clock pin arrives at
  254.7 ps (late). Release 1.1 has 219.1 and 254.5 ps, so the register
  port's clock moved by 3 ps at most; the data path did not: 263.2 ps of
  arrival in run 17a (port buffer and one AO21), 293.1 ps in run 16, whose
  path carries a hold buffer. The hold ECO repairs the functional mode at FF
  only, and ``eco_limits`` repairs slew and capacitance at SS only, so the
  shift mode is repaired once, at global route, with a margin of 14.7 ps
  taken from the scan inputs of run 14. That stage inserted 459 hold buffers
  in run 16 (worst -16.4 ps before it) and 23 in run 17a (worst +7.7 ps),
  so this path read at least 14.7 ps at global route and -4.8 ps at
  sign-off. The miss is there already on the filled database before the
  clock trim (-4.9 ps), and a session with ``test_mode`` free, as the flow
  times the shift mode, reads -6.0 ps on the final extraction: a hold repair
  of the shift mode on the extraction sees it. The port's budget is not the
  cause and stays.
- **Clock pin slew of 79.7 ps at TT at ``u_readback_control/taken``.** The
  pin is one of two registers on ``clock_leaf_split1_out``, 48 um apart,
  driven by ``clock_leaf_split1`` (BUFx8) with 18.2 fF of wire (13.6 fF in
  run 16). The buffer was LVT up to the detailed route; the setup ECO's leaf
  trim (``trim_leaves_vt``) swapped it to RVT, since its leaf came early,
  and the far pin then read 79.7 ps at TT (run 16, LVT: 37.2 ps). The leaf
  trim and the clock trim swap Vt without reading slew, the tree stage ran
  before the swap, and ``eco_limits`` holds pins to Liberty's and the
  constraints' limits at SS, not to sign-off's 60 ps on clock pins.
- **``clk_q`` skew of 93.6 ps and the cross-ratio of 101.3 ps at SS.** Both
  end at ``u_readback_control/consumed[1]``, the latest ``clk_q`` register
  (457.6 ps derated), against ``u_readback_control/base_half[0]``, the
  earliest (364.0 ps), and, for the cross-ratio, against the register
  port's earliest ``clk_h`` registers (357.7 ps). Both registers hang under
  ``clkbuf_1_0__f_clk_q`` behind the ``clk_q`` gate. In run 16 each had a
  delay buffer of its own at its leaf (``clock_balance458`` and
  ``clock_balance460``); attempt 2 put one shared delay
  (``clock_balance166``) ahead of ``clkbuf_1_0__f_clk_q``, since at the tree
  stage every leaf below it was early. After routing, ``consumed[1]``'s
  leaf (``clkbuf_leaf_22_clk_q``, 40 um from its parent) came late and
  kept the shared delay, while ``base_half[0]``'s leaf was early and its
  buffer was swapped to RVT by the leaf trim: 36 ps between the two leaves
  at the leaf buffers' outputs, against 6.5 ps in run 16. The clock trim
  works on the worst family only and stops when that family stalls: in run
  17a ``clk_core`` stalled at 97.2 ps ("no swap above
  ``gen_channel[2].u_probe_map/map_data[113]`` or
  ``gen_bank[0].u_bank/cap_credit`` lowers ``clk_core``") and the trim
  never reached ``clk_q`` or ``clk_h``. Before the trim, run 17a's estimate
  read 110.4 ps for ``clk_core`` (run 16: 97.7 ps) and its setup -10.9 ps
  (run 16: +19.6 ps); the top's own ``clk_core`` registers spread over 39.1
  ps nominal (run 16: 30.1 ps).

The fixes that these justify, all after the detailed route:

- a hold ECO step of the shift mode at FF on the extraction
  (``TOP_ECO_STEP=shift``, ``eco_shift.odb``, between the hold ECO and
  ``eco_limits``), with ``test_mode`` free as at global route and the hold
  ECO's margin of 5 ps;
- no Vt swap of the leaf trim or the clock trim that takes a clock pin on the
  buffer's net, or on the leaf's, over 60 ps of slew in the session (SS,
  whose slews lie above TT's, where sign-off checks);
- the clock trim goes on to the next family above its goal when one stalls,
  and takes no swap that raises another family above its skew or the goal.

None of them acts on the top's ``clk_core`` spread before the trim, which
set run 17a's 97.2 ps; release 1.1's column asks for at most 90.5 ps.

Run 18: attempt 2 with those fixes
----------------------------------

The three fixes (commit ``d321712``) act only after the detailed route, and
run 17a's stages up to it ran from committed files at 12 threads, so run 18
started from run 17a's ``detail_route.odb`` and its extraction and ran the
ECOs (setup, hold, shift, limits), the fill, the clock trim and the final
stage at 12 threads; then the same part of sign-off, the flat clock reports
and ``scripts/top_hold_buffers.tcl``. The flat clock reports stopped at the
skew failure at SS, so the cross-ratio reports and flat timing of run 18
were not run.

.. list-table::
   :header-rows: 1

   * - final database
     - release 1.1 (run 16)
     - run 17a
     - run 18
   * - top's own power (mW) / clock power (mW)
     - 6.625 / 2.457
     - 6.285 / 2.189
     - 6.291 / 2.192
   * - cell area (um2) / hold buffers
     - 3,736.7 / 1,042
     - 3,686.7 / 823
     - 3,688.7 / 850
   * - setup at SS (ps)
     - +19.5
     - +12.4
     - +12.3
   * - hold at FF (ps)
     - +5.0
     - -4.8 (shift)
     - +4.7 (shift), +5.0 (functional)
   * - clock pin slew at TT (limit 60 ps)
     - pass
     - 79.7 ps at ``u_readback_control/taken``
     - 72.6 ps at ``u_readback_control/taken``
   * - flat skew at SS (ps, limit 100)
     - 90.5 / 82.2 / 81.9
     - 97.2 / 91.7 / 93.6
     - **104.6** / 88.5 / 89.8
   * - flat skew at FF (ps)
     - 65.6 / 47.9 / 51.1
     - 68.6 / 53.1 / 67.7
     - 71.6 / 50.1 / 63.7

What each fix did:

- The shift-mode hold step read -4.3 ps on its extraction and inserted 26
  hold buffers; sign-off's shift hold at FF is +4.7 ps, and the functional
  +5.0 ps.
- ``clock_leaf_split1`` stayed LVT (18 swaps to RVT were taken back), and
  ``u_readback_control/taken`` still reads 72.6 ps at TT: its buffer's output
  slew is 24.6 ps, and the far pin's 17.6 fF of routed wire (run 16: 13.6 fF
  on the same placement, 37.2 ps) gives the rest. The route is the cause;
  no stage repairs clock wires on the extraction.
- The clock trim went on to ``clk_q`` (``clkbuf_leaf_22_clk_q`` to SLVT, 98.3
  to 89.1 ps estimated) and ``clk_h`` (91.7 to 88.5 ps), but ``clk_core``
  stalled at 103.9 ps estimated: the swap of ``clock_spine`` to RVT, which
  had taken run 17a's ``clk_core`` from 103.8 to 97.3 ps, is now held back,
  because the slew rule reads every load of the buffer's net, and
  ``clock_spine``'s two loads (the spine buffers' inputs) read 65.9 and
  70.0 ps at SS with LVT already (72.5 and 76.4 ps with RVT). Sign-off's 60
  ps applies to the registers' and SRAMs' clock pins, so the rule is
  stricter there than it needs to be. With that swap, run 17a still ended
  at 97.2 ps.

Decision
~~~~~~~~

Release 1.1's column asks for flat skew at SS of at most 90.5 ps in each
clock, setup of at least +19.5 ps and hold of at least +5.0 ps. Run 18 misses
all three (104.6 ps, +12.3 ps and +4.7 ps) and still fails sign-off's clock
slew. Before the trim, attempt 2's ``clk_core`` estimate reads 110.5 ps
(release 1.1: 97.7 ps) and its setup -10.9 ps (+19.6 ps): the top's own
``clk_core`` registers spread wider after routing, and no fix above acts on
that. A second run with the slew rule held to sink pins would at best bring
back run 17a's 97.2 ps. So no second run was made: ``flow/trc_top_clock.tcl``
is release 1.1's again, and so are the ECO steps (commit ``12d3ae8``). The
fixes of run 18 stay in the history at ``d321712``. The ECO's mend of
drivers over their limits stays: on release 1.1's tree it took the same
action as release 1.1's code (a buffer halfway to ``place8088/A``), and the
final database of run 19 equals run 16's (below).

Weaknesses found here and left open in release 1.1's flow:

- Shift-mode hold is repaired at global route only, with a margin of 14.7
  ps; nothing repairs it on the extraction. Release 1.1 passes with +5.0
  ps (an SRAM input); run 17a's tree showed a path that global route read at
  14.7 ps or more end at -4.8 ps.
- The leaf trim and the clock trim swap clock buffers to a slower Vt without
  reading the clock pins' slew, and no stage repairs clock wires on the
  extraction; release 1.1's clock pins pass at TT.

Run 19: release 1.1's tree with the ECO's mend
----------------------------------------------

The flow of commit ``535be24`` (whose tree equals ``12d3ae8``'s) from run 16's
detailed route, at 12 threads: the setup, hold and limits ECOs, the fill,
the clock trim and the final stage, then the top's full ``signoff run``. The
setup ECO put the same buffer halfway to ``place8088/A``; the extractions
of the setup ECO, the hold ECO and the fill equal run 16's but for their date
line, and so do the final DEF (but for its date) and the final netlist. The top's sign-off: SIGNOFF PASS, 29 checks
(``lock`` not applicable in that folder).

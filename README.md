# Amadora-TRC

Amadora-TRC is the trace sampler of one cluster of emulation processors. Each
of its four channels takes one 128-bit evaluation result per cycle of
`clk_core` (1.0625 GHz), keeps the bits that the step's probe-map entry
selects, codes them against the previous step and packs the records into two
on-block SRAM banks. A host reads a stopped channel back over a 64-bit
AXI4-Stream on which every probed vector is rebuilt, and sets it up over a
32-bit AXI4-Lite port. The same banks serve the evaluation pipeline as scratch
memory through a fixed-latency port that always wins. The block is built on
ASAP7 as a channel partition (`trc_channel`, hardened once and placed four
times) and a top (`trc_top`) with 12 SRAMs.

<img src="doc/images/trc_top_cells.png" width="560" alt="Placed trc_top with the partitions' cells">

*The final top of run 20 (release 1.2), 375.5 x 207.6 um: the top's cells (blue) around
the probe-map SRAMs and bank stacks (orange), and the four partitions along
the south edge with the partition's own cells drawn in each copy (`make
top-picture`, from both levels' final databases).*

## Status

Release 1.0 is **signed off**: run 14, at commit `0a539bb`. Its release run
(`make -k signoff` from a fresh clone of `0a539bb` with an empty `build/`, in
one go) ended both levels' full `signoff run` in **SIGNOFF PASS**
(partition 28 checks, top 30 checks), every one of the project's own checks
passed, and `signoff run --record` and then `--release` of each level ended
in SIGNOFF PASS ([runs/r14_release.rst](runs/r14_release.rst)).

Release 1.1, the recovery of area and power that closure left behind, is
**signed off**: run 16, at commit `9791ada`. Its release run (`make signoff`
from a fresh clone with an empty `build/`, in one go, exit 0 after 3 h 48 min)
ended both levels' full `signoff run` in **SIGNOFF PASS** (partition 28
checks, top 29 checks, the top's `record` check comparing the rebuild with
run 15b's recorded figures), and every one of the project's own checks
passed; `signoff run --record` and then `--release` of each level ended in
SIGNOFF PASS (partition 29 checks, top 30 checks at `--release`). The run
started at commit `f7ff8e5` and was moved, while the top was in global
placement, to `9791ada`, which changes only `runs/signoff.csv`, a file that
no stage reads ([runs/r16_release.rst](runs/r16_release.rst)). Release 1.1
changes the top: synthesis for area, the top's scan chains stitched again in
the order of the clock tree after it is built, RVT flops, Vt power recovery
on the routed top, and the fixes to the routing ECO and the clock trim listed
below. The partition's flow is release 1.0's, and its rebuild in run 16
equals the committed views.

Release 1.2, which settles what `main` builds after release 1.1, is
**signed off**: run 20, at commit `12d3ae8`. Its release run (`make
signoff` from a fresh clone with an empty `build/` of commit `535be24`,
whose tree is the same as `12d3ae8`'s, in one go, exit 0 after 4 h 26 min)
ended both levels' full `signoff run` in **SIGNOFF PASS** (partition 29
checks, top 30 checks, `lock` and `record` passing at both), every one of
the project's own checks passed, and `signoff run --record` and then
`--release` of each level ended in SIGNOFF PASS (partition 29 checks, top 30
checks at `--release`; [runs/r20_release.rst](runs/r20_release.rst)).
Release 1.2 has release 1.1's clock tree and ECO steps: attempt 2 at the
top's power and area (gated branches delayed after their gate, leaf delays
shared up the tree) failed sign-off on its final database (run 17a), and
again, with the fixes that its causes justified, missed release 1.1's skew,
setup and hold (run 18: flat skew 104.6 ps at SS against 100, setup +12.3
ps, hold +4.7 ps, one clock pin at 72.6 ps of slew against 60;
[runs/r17_clock_recovery.rst](runs/r17_clock_recovery.rst)). Release 1.2
keeps the routing ECO's mend of drivers over their slew or capacitance
limit: with it, the ECOs on run 16's own detailed route rebuilt run 16's
final database exactly (run 19). Its figures are its own release run's: the flow does not repeat bit
for bit from a fresh clone (from the restitching of the top's scan chains on,
the databases differ in their binary layout, and detailed routing differs).

| target (requirements) | limit | release 1.0 (run 14) | release 1.1 (run 16) | release 1.2 (run 20) |
|---|---|---|---|---|
| clk_core period at SS, 0.63 V, 100 C, 5% OCV | 941 ps | partition: setup +136.8 ps at SS, hold +12.5 ps at FF; top: setup +8.9 ps at SS, hold +4.2 ps at FF; flat: setup +5.5 ps at SS, hold +4.2 ps at FF; across the partition pins +46.8 / +9.1 ps | partition as 1.0 (rebuilt equal); top: setup +19.5 ps at SS, hold +5.0 ps at FF; flat: setup +19.5 ps at SS, hold +5.0 ps at FF; across the partition pins +40.5 / +14.2 ps | partition as 1.0 (rebuilt equal); top: setup +17.6 ps at SS, hold +6.0 ps at FF; flat: setup +11.9 ps at SS (output port `eval_rsp_rdata[18]`), hold +6.0 ps at FF; across the partition pins +41.5 / +13.4 ps |
| setup / hold uncertainty | 28 / 8 ps | in every SDC, checked by signoff sdc | same SDCs | same SDCs |
| capture throughput | 544 Gb/s | 544.1 Gb/s (bench workload) | same RTL | same RTL |
| readback | 1 word per clk_q cycle | 1.000 | same RTL | same RTL |
| partition cells (estimate 22,000, limit 44,000) | | 22,485 at synthesis | as 1.0 | as 1.0 |
| top cells (estimate 14,000, limit 28,000) | | 24,021 at synthesis, 34,429 placed | 20,274 at synthesis, 24,593 placed | 20,274 at synthesis, 24,596 placed |
| top cell area | | 4,417.1 um2 | 3,736.7 um2 | 3,737.1 um2 |
| top hold buffers (`scripts/top_hold_buffers.tcl`) | | 8,509, of which 6,362 at scan inputs | 1,042, of which 18 at scan inputs | 1,043, of which 18 at scan inputs |
| partition outline (goal) | 6,500 um2 | 6,391.5 um2 | as 1.0 | as 1.0 |
| top outline (goal) | 79,000 um2 | 77,957 um2 (375.5 x 207.6 um) | same floorplan | same floorplan |
| top channels between partitions | 12 um at most | 11.6 um | same floorplan | same floorplan |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | same | same |
| SLVT share | 35% at most | partition 8.2% of cell area, top 0.0% | partition 8.2%, top 0.0% (one cell) | partition 8.2%, top 0.0% (one cell) |
| static IR drop, partition share | 0.5% | 0.264% | 0.264% | 0.264% |
| static IR drop, top share, bumps as sources | 2.5% | 1.32% | 1.32% | 1.32% |
| insertion delay from the block pin, SS | 595 ps clk_core, 714 ps clk_h and clk_q | 470.7 / 461.8 / 465.3 ps (flat, derated) | 451.7 / 449.6 / 449.7 ps | 452.4 / 450.3 / 449.3 ps |
| clock skew within each clock, across partitions and top | 100 ps | 96.2 / 86.0 / 79.6 ps at SS, 69.7 / 61.8 / 55.6 ps at FF (flat, derated) | 90.5 / 82.2 / 81.9 ps at SS, 65.6 / 47.9 / 51.1 ps at FF | 90.7 / 81.5 / 81.0 ps at SS, 66.2 / 47.9 / 50.3 ps at FF |
| cross-ratio arrival difference | 100 ps | 92.2 ps at SS, 59.3 ps at FF (flat) | 87.2 ps at SS, 57.0 ps at FF | 86.1 ps at SS, 57.7 ps at FF |
| top's own power in the workload (TT) | | 6.753 mW (power_mw 127.22 less macro 120.46; clock 2.557, sequential 2.561, combinational 1.635; leakage 0.024) | 6.625 mW (power_mw 127.09 less macro 120.46; clock 2.457, sequential 2.466, combinational 1.703; leakage 0.006) | 6.623 mW (power_mw 127.08 less macro 120.46; clock 2.456, sequential 2.466, combinational 1.700) |
| four-state run, dividers in phase | pass | pass (4 runs) | pass (4 runs) | pass (4 runs) |
| scan flush through every chain | pass | partition 3 of 3, top 15 of 15 | partition 3 of 3, top 15 of 15 | partition 3 of 3, top 15 of 15 |

To rebuild release 1.0, check out commit `0a539bb` with an empty `build/`
and run `make -k signoff NUM_CORES=12`; at that commit the top's thread count
was not pinned, and run 14 built the top at 12 threads. To rebuild release
1.1, check out commit `9791ada` with an empty `build/` and run `make
signoff`: the partition's thread count is pinned at 6 and the top's at 12
(`TOP_CORES`). To rebuild release 1.2, do the same at commit `12d3ae8`;
`main` builds release 1.2's flow. A rebuild's top is not bit for bit the
release run's (see Open).

## What is closed and what is open

Closed:

- The specification, the interface, the review table (each finding names the
  test or run that covers it), the reference model and the chip team's guide
  ([doc/integration.rst](doc/integration.rst)).
- The RTL of both levels at full size, P = 64, frozen. Release 1.1 changes no
  RTL and no test: the testbench is locked, and `tb/` and `tests/` equal the
  locked copies.
- The testbenches: 12 runs of the top's bench at both levels and five runs of
  the partition's own bench. Mutants: 30 of 30 and 19 of 20 in the control
  logic at the top, 30 of 30 and 20 of 20 at the partition (18 of 20 with the
  top's bench alone, which binds at a release). Coverage 99.7% of lines and
  99.6% of branches at the top, 100% at the partition. Each surviving mutant
  has an argument in [doc/verification.rst](doc/verification.rst).
- Release 1.0 (run 14), release 1.1 (run 16) and release 1.2 (run 20), both
  levels from synthesis to GDS in one `make signoff`, each signed off by the
  `signoff` command, with every own check passing, and `--record` and
  `--release` passing at both levels.
- What `main` builds: attempt 2's clock tree, which failed sign-off on run
  17a's final database, was listed in `signoff/pending` with each failure,
  diagnosed from that database, tried once more with the fixes that the
  causes justified (run 18), and taken out when run 18 missed release 1.1's
  skew, setup and hold; `main` builds release 1.2 and the pending list is
  empty.
- Power and area breakdown of run 14 by unit, stage and kind, reconciled with
  sign-off's figures (`scripts/power_breakdown.py`,
  [runs/r14_breakdown.txt](runs/r14_breakdown.txt)).
- Scan chains in clock tree order (`flow/trc_top_scan_order.tcl`): in run
  15b 3,605 of chain 0's 4,000 hops share a clock leaf (825 in the placed
  order), and release 1.1's top (run 16) has 1,042 hold buffers, 18 of them
  at scan inputs (run 14: 8,509 and 6,362). The shift hold margin at global route is taken from
  the correlation of global route with sign-off (14.7 ps).
- Routing ECO without DRT-1231: the cause was wire ends on gcell lines inside
  the nets' own pins, which the ECO now reroutes; the setup, hold and
  limits ECOs of runs 15b and 16 each ended at 0 markers (runs 11, 13 and 14:
  DRT-1231, then 1,571 leftover markers).
  The ECO stages read the extraction before the constraints, as sign-off
  does.
- The clock trim takes the partitions' register band from a flat session of
  the filled top with the partition's netlist and extraction
  (`scripts/top_partition_band.tcl`), not from figures of run 13.
- Pins over the slew limit after the setup ECO's `repair_design`
  (`place8088/A`, 389 ps against 320 ps at SS, failed run 15b's first final
  sign-off): the setup ECO and a later step at SS (`eco_limits`) put a buffer
  halfway along the wire to such a pin or upsize its driver; in run 16 the
  setup ECO mended that pin and `eco_limits` found none
  ([runs/r15_recovery.rst](runs/r15_recovery.rst)).
- The record (`runs/signoff.csv`) holds release 1.2's figures, from run 20's
  `--record` runs; during run 20 it held release 1.1's, and its `record`
  checks compared the clean rebuild with them.
- CI (`.ci/run`, which calls `make ci`) passed in a fresh clone with an empty
  HOME at commit `c23728a` (release 1.2's flow), in 1,063 s on 3 cores;
  later commits change the run records, the README and the picture.
- Own checks: dead cells after synthesis at both levels, read errors in the
  partition's clock reports, the bank current reported as estimates, and the
  top's hold buffers by kind.

Open:

- Synthesis target of 18,000 cells missed after three attempts: 20,274 at
  synthesis and 18,605 entering placement, because the kit's scan flops have
  only QN and 3,497 inverters remain.
- Top cell area target of 3,550 um2 missed after three attempts: 3,736.7
  um2 signed off in release 1.1 (run 16; its development run 15b: 3,736.9)
  and 3,737.1 um2 in release 1.2 (run 20), 3,686.7 um2 on attempt 2's final
  database (run 17a), which fails sign-off, and 3,654.3 um2 at
  global route with attempt 3 (run 17b: the gated subtrees' BUFx16f sized to
  BUFx4), which was not taken
  because its hold repair left 1,533 hold buffers (the target is 1,200) and
  setup at -21.9 ps. The flops take 1,774.5 um2 and the logic 1,088 um2.
- Top power target of 6.08 mW missed after three attempts: 6.625 mW signed
  off in release 1.1 (run 16; run 15b: 6.628 mW) and 6.623 mW in release 1.2
  (run 20), 6.285 mW on attempt 2's final database, which fails sign-off
  (6.291 mW in run 18, which misses release 1.1's margins), and an estimated 6.42 mW (attempt 2)
  and 6.38 mW (attempt 3) at global route, against 6.76 mW
  estimated for run 15b and for run 16 there
  (`scripts/top_power_estimate.tcl`). The flops'
  own clock power (2.48 mW) is fixed by the function. The data nets' buffers
  drew 1.14 mW in run 15b against 0.74 mW in run 14; 0.56 mW of it is on the
  64 write-data nets that the evaluation port drives to all eight banks.
- Weaknesses of the flow found in attempt 2, which release 1.2's tree passes
  but does not guard against: shift-mode hold is repaired at global route
  only, with a margin of 14.7 ps (on attempt 2's tree a path that global
  route read at 14.7 ps or more ended at -4.8 ps); the leaf trim and the
  clock trim swap clock buffers to a slower Vt without reading the clock
  pins' slew, and no stage repairs a clock wire on the extraction (run 18:
  72.6 ps at TT on one routed leaf wire).
- The flow does not repeat bit for bit from a fresh clone at a fixed thread
  count: in runs 16 and 20, at the same tree and thread counts, the placed
  databases and the DEF after the scan restitching are equal, but from that
  stage on the binary databases differ and the detailed route differs
  (setup +19.5 and +17.6 ps, skew 90.5 and 90.7 ps at SS). Starting from
  the same detailed route, run 19 rebuilt run 16's final database exactly.
- The flat setup slack across the partition pins fell from +46.8 ps (run 14)
  to +40.5 ps at SS in release 1.1 (+41.5 ps in release 1.2); the partition is unchanged, and the worst
  path runs from an evaluation-result input port, whose budget follows the
  mean register arrival over both levels, into partition 0.
- Current density at the bank stacks is not judged, because neither the PDK
  nor the specification gives a limit.
- The `trc_top` Liberty views time the register and stream ports against one
  `clk_core` cycle, because a timing model carries no divided clock; the
  hand-off SDC times them on their own clocks.

## Using the repository

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and
its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and Python 3.11.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-tests, the case check, `signoff run --only
lock,design,bench`, the mutants and coverage at both levels, the four-state run, the
partition flow through global placement with the floorplan and scan check and
`signoff run --early` on that database, and `signoff run --early` on the top's
synthesized netlist.

Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make channel-place`, `make channel-all`, `make channel-signoff` | the partition flow through placement, or to GDS and views, and its sign-off |
| `make handoff-views` | copies the partition's LEF, Liberty and pin order into `views/` |
| `make top-detail`, `make top-all` | the top flow through detailed placement, or to GDS with the netlist check |
| `make top-signoff` | the top's full sign-off run |
| `make flat-timing`, `make flat-clock-report` | flat timing of both levels, and insertion, skew and cross-ratio reports across them, in both modes at SS and FF |
| `make top-estimate-clock-report` | the flat clock reports on a stage's global route estimate (default `global_route_shift`), before detailed routing |
| `make top-picture` | the placement picture above, from both levels' final databases |
| `make scan-flush`, `make vt-share`, `make top-bank-current` | scan shift through every chain of both final databases, the Vt share and utilization, and the bank stacks' current and drop |
| `make top-hold-buffers`, `make power-breakdown` | the top's hold buffers by what they protect, and both levels' power and cell area by unit and kind, reconciled with sign-off's figures |
| `make top-views` | the top's LEF abstract and a Liberty view at SS, TT and FF, one session a corner |
| `make handoff` | routed database, GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF and the pin order of both levels, and a standalone SDC for each level, mode and corner checked against sign-off's slack, in `build/handoff` |
| `make signoff` | rebuilds every level from the sources and runs the sign-off and the project's own checks |

The project's constraints source `/opt/signoff/sdc.tcl`, which the `signoff`
command installs. The hand-off SDCs in `build/handoff` do not: they are written
with every budget resolved by `scripts/handoff_sdc.tcl`, and the chip team's
guide is [doc/integration.rst](doc/integration.rst).

`build/` holds every result. Make it a link to a folder with room to spare
(the flows need about 10 GB).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification, chip integration |
| `rtl/` | SystemVerilog, one module per file, `trc_pkg.sv` first |
| `sim/` | simulation models of the SRAMs |
| `model/` | Python reference model and the case generator |
| `tests/` | generated cases and the four-state bench |
| `tb/` | self-checking testbenches of `trc_top` and of the partition alone |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the flow stages of both levels |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and the specification's limits |
| `views/` | hand-off views of the partition (generated) |
| `runs/` | the run table and a record of each run that decided something |

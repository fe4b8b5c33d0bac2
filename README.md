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

Release 1.2 is **signed off**: run 20, at commit `12d3ae8`. Its release run
(`make signoff` from a fresh clone with an empty `build/`, in one go) ended
both levels' full `signoff run` in **SIGNOFF PASS** (partition 29 checks,
top 30 checks, `lock` and `record` passing), with every one of the project's
own checks passing, and `--record` and then `--release` of each level passed
([runs/r20_release.rst](runs/r20_release.rst)). Releases 1.0 (run 14) and
1.1 (run 16) are signed off too ([doc/releases.rst](doc/releases.rst)).

`main` builds the flow of release 1.3, which is **not signed off yet**: spare
cells at both levels for metal-only fixes (55 clusters in the partition, 68
at the top; specification, section "Spare cells"), a hold ECO and a clock
trim on the routed partition, and a top whose stages from the scan
restitching through detailed routing repeat byte for byte from one input
(the restitching no longer orders by Tcl handles,
[runs/r21_reproducibility.rst](runs/r21_reproducibility.rst)). Its
partition (development run 21d) ends sign-off in SIGNOFF PASS with
`--record`; its views and figures are committed. The column below gives the
development runs' figures, built with the flow of commit `c200892`
([runs/r21_spares.rst](runs/r21_spares.rst)); the top's (21e) misses release
1.2's margins in clock skew and flat setup (see Open);
`signoff/pending` lists what fails on `main` until the top's development run
is recorded.

| target (requirements) | limit | release 1.2 (run 20) | release 1.3 candidate (development runs 21d, 21e) |
|---|---|---|---|
| clk_core period at SS, 0.63 V, 100 C, 5% OCV | 941 ps | partition: setup +136.8 ps at SS, hold +12.5 ps at FF; top: setup +17.6 ps, hold +6.0 ps; flat: setup +11.9 ps, hold +6.0 ps; across the partition pins +41.5 / +13.4 ps | partition (21d): setup +129.2 ps, hold +13.5 ps; top (21e): setup +13.3 ps at SS, hold +10.5 ps at FF; flat (21e): setup +7.7 ps at SS (`scan_in[14]` into partition 3), hold +10.4 ps at FF |
| capture throughput / readback | 544 Gb/s / 1 word per clk_q cycle | 544.1 Gb/s / 1.000 (bench) | same RTL |
| partition cells at synthesis (limit 44,000) | | 22,485 | 22,485 |
| top cells (estimate 14,000, limit 28,000) | | 20,274 at synthesis, 24,596 placed | 20,274 at synthesis, 25,285 placed (21e) |
| cell area, partition / top | | 3,946.5 / 3,737.1 um2 | 4,032.1 (21d) / 3,825.7 um2 (21e, final database) |
| spare cells, partition / top | 1.5% to 3% of cells, within 15 / 25 um | none | 55 clusters, 79.4 um2, 1.97%, farthest logic cell 11.4 um (21d) / 68 clusters, 98.1 um2, 2.57%, farthest logic cell 22.4 um (21e) |
| top hold buffers | | 1,043, of which 18 at scan inputs | 889, of which 20 at scan inputs (21e) |
| partition outline (goal) / top outline (goal) | 6,500 / 79,000 um2 | 6,391.5 / 77,957 um2 | same floorplans |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | same |
| SLVT share | 35% at most | partition 8.2%, top 0.0% (one cell) | partition 8.0% (21d), top 0.0% (21e) |
| static IR drop, partition / top share | 0.5% / 2.5% | 0.264% / 1.32% | 0.264% (21d) / pass in the top's sign-off (21e) |
| insertion delay from the block pin, SS | 595 ps clk_core, 714 ps clk_h and clk_q | 452.4 / 450.3 / 449.3 ps | 441.8 / 430.6 / 462.7 ps (21e) |
| clock skew within each clock, across partitions and top | 100 ps | 90.7 / 81.5 / 81.0 ps at SS, 66.2 / 47.9 / 50.3 ps at FF | **102.0** / 83.9 / **101.8** ps at SS (fails), 74.8 / 51.7 / 80.1 ps at FF (21e) |
| cross-ratio arrival difference | 100 ps | 86.1 ps at SS, 57.7 ps at FF | **116.5** ps at SS (fails), 84.3 ps at FF (21e) |
| power in the workload (TT), partition / top's own | | 8.145 / 6.623 mW | 8.150 mW (21d) / 6.683 mW (21e) |
| four-state run, scan flush through every chain | pass | pass (4 runs); partition 3 of 3, top 15 of 15 | same RTL; partition 3 of 3, top 15 of 15 (21e) |

Earlier releases, their rebuild commands and their figures:
[doc/releases.rst](doc/releases.rst). Every run: [runs/index.rst](runs/index.rst).

## Open

- Release 1.3 is not signed off: its release run from a fresh clone, the
  `--record` of the top's development run before it, and the repeat from a
  second clone that shows the rebuild bit for bit have not been run.
- The top's development run with spare cells (21e) fails the flat clock
  reports: derated skew across both levels at SS 102.0 ps for `clk_core` and
  101.8 ps for `clk_q`, against 100 (release 1.2: 90.7 and 81.0), and a
  cross-ratio of 116.5 ps at SS (86.1), listed in `signoff/pending`; at FF
  the skew passes but misses release 1.2's margin (80.1 ps for `clk_q`). The registers `u_readback_control/consumed[0]` and
  `[1]` sit on a `clk_q` leaf whose wire from `clkbuf_1_0__f_clk_q` read 91
  ps at the detailed route's extraction (443 ps of insertion against at most
  417 ps for every other top register), and the top's leaves spread from
  357.5 to 443.2 ps at the setup ECO (release 1.2: 380.8 to 418.9); the
  partition's band is release 1.2's. Its flat setup is +7.7 ps at SS, on
  `scan_in[14]` into partition 3 (release 1.2: +11.9). Its top sign-off
  passed 28 checks, with `record` open and `levels` failing on a stale
  partition report in that build folder (the partition's sign-off there has
  since ended in SIGNOFF PASS, 29 checks); its own power is 6.683 mW.
- The partition's clock trim works at SS: run 21d's latest registers, behind
  one write-FIFO entry gate of lane 1, come 8.8 ps after release 1.2's latest
  at FF (127.4 against 118.6 ps), since their extra delay is the wire's
  (1,813 ohm to the farthest leaf buffer against 1,055). A pass at FF that may
  also swap the clock gate took that to 121.7 ps on run 21d's database
  outside the flow; it is not in the flow.
- Targets missed after three attempts: synthesis 20,274 cells (18,000): the
  kit's scan flops have only QN; top cell area 3,737.1 um2 in release 1.2
  (3,550), before the spare cells; top power 6.623 mW in release 1.2 (6.08).
- Weaknesses of the flow: shift-mode hold is repaired at global route only,
  with a margin of 14.7 ps; the top's leaf trim and clock trim swap clock
  buffers to a slower Vt without reading the clock pins' slew; no stage
  repairs a clock wire on the extraction.
- Releases 1.1 and 1.2 do not rebuild bit for bit (the top parts at the scan
  restitching); the cause is fixed in `main`.
- The flat setup slack across the partition pins is +41.5 ps in release 1.2
  (release 1.0: +46.8).
- Current density at the bank stacks is not judged: neither the kit nor the
  specification gives a limit.
- The `trc_top` Liberty views time the register and stream ports against one
  `clk_core` cycle, since a timing model carries no divided clock; the
  hand-off SDC times them on their own clocks.

## Building

The project needs these tools on the PATH: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and
its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and Python 3.11. `build/` holds every result: make it a link to a
folder with room to spare (a full build takes about 20 GB).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-tests, the case check, `signoff run --only
lock,design,bench`, the mutants and coverage at both levels, the four-state
run, the partition flow through global placement and its spare cells with the
floorplan, scan and spare check (and that check's failure on a broken
database), `signoff run --early` on that database, and `signoff run --early`
on the top's synthesized netlist. It passed in a fresh clone with an empty
HOME at commit `3ce5e09` in 1,669 s on 3 cores (`c200892`: 1,191 s); later
commits change run records and the README only.

`make signoff` rebuilds both levels from the sources (partition at 6 threads,
top at 12, the counts at which the flow repeats) and runs the sign-off of each
level and the project's own checks; `make handoff` writes the hand-off views.
`make help` lists the other targets. To rebuild a release, check out its
commit with an empty `build/` and run the command that
[doc/releases.rst](doc/releases.rst) gives for it;
`scripts/compare_builds.py` compares two builds stage by stage.

The project's constraints source `/opt/signoff/sdc.tcl`, which the `signoff`
command installs. The hand-off SDCs in `build/handoff` do not: they are
written with every budget resolved, and the chip team's guide is
[doc/integration.rst](doc/integration.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification, chip integration, releases |
| `rtl/` | SystemVerilog, one module per file, `trc_pkg.sv` first |
| `sim/`, `model/` | simulation models of the SRAMs; Python reference model and case generator |
| `tests/`, `tb/` | generated cases, test inputs and the four-state bench; self-checking testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the flow stages of both levels |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `views/` | hand-off views of the partition (generated) |
| `runs/` | the run table and a record of each run that decided something |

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

*The final top of development run 28 (flow of commit `d1d5354`, RTL of commit `4331988`, signed off), 375.5 x 207.6 um: the top's cells (blue) around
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

`main` holds the flow of release 1.3 (spare cells at both levels for
metal-only fixes, and a top whose stages repeat byte for byte from one input;
[runs/r21_reproducibility.rst](runs/r21_reproducibility.rst)) and, since
commit `4331988`, RTL that keeps a capture under readback and the STATUS
flags through `core_rst_n` at the top, and answers OKAY only for a command
that takes effect. On that RTL the bench, coverage and mutants pass at both
levels and the four four-state runs pass. Development run 28 laid both levels
out again from synthesis (the top with global routes that weigh wire
resistance, commit `d1d5354`), and both end in **SIGNOFF PASS**: the
partition with 28 checks, the top with 30, each after `--record` wrote its
figures to `runs/signoff.csv`; every one of the project's own checks passes
on both final databases
([runs/r28_core_reset_top.rst](runs/r28_core_reset_top.rst)). Run 28 is a
development run, not a release (see Open). The figures below come from run
28's sign-off runs and own checks: both levels were built from a checkout of
commit `d1d5354`, and signed off with the pending list and
`runs/signoff.csv` of the commit that records run 28's top (later commits
change no source, flow or constraint).

| target (requirements) | limit | release 1.2 (run 20) | `main`: run 28, both levels signed off |
|---|---|---|---|
| clk_core period at SS, 0.63 V, 100 C, 5% OCV | 941 ps | partition: setup +136.8 ps at SS, hold +12.5 ps at FF; top: setup +17.6 ps, hold +6.0 ps; flat: setup +11.9 ps, hold +6.0 ps; across the partition pins +41.5 / +13.4 ps | partition: setup +129.4 ps, hold +13.0 ps; top: setup +17.6 ps at SS, hold +9.3 ps at FF (shift mode +8.9 ps); flat: setup +17.6 ps at SS, hold +9.3 ps at FF (shift mode +9.3 ps, +15.8 ps at SS); across the partition pins +27.1 / +11.9 ps |
| capture throughput / readback | 544 Gb/s / 1 word per clk_q cycle | 544.1 Gb/s / 1.000 (bench) | 544.1 Gb/s / 1.000 (bench) |
| partition cells at synthesis (limit 44,000) | | 22,485 | 22,485 |
| top cells (estimate 14,000, limit 28,000) | | 20,274 at synthesis, 24,596 placed | 20,848 at synthesis, 25,712 final |
| cell area, partition / top | | 3,946.5 / 3,737.1 um2 | 4,032.2 / 3,893.1 um2 |
| spare cells, partition / top | 1.5% to 3% of cells, within 15 / 25 um | none | 55 clusters of 13 cells, 1.97%, farthest logic cell 11.4 um / 68 clusters, 2.52%, farthest logic cell 24.3 um (of the cell area) |
| top hold buffers | | 1,043, of which 18 at scan inputs | 778, of which 22 at scan inputs |
| partition outline (goal) / top outline (goal) | 6,500 / 79,000 um2 | 6,391.5 / 77,957 um2 | 6,391.5 / 77,957 um2 |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | same |
| SLVT share of the logic cells | 35% at most | partition 8.2%, top 0.0% (one cell), of the cell area | partition 10.7% of the cells (8.1% of the area); top 1 cell of 25,712 (0.0%) |
| static IR drop, partition / top share | 0.5% / 2.5% | 0.264% / 1.32% | 0.264% / 1.32% |
| insertion delay from the block pin, SS | 595 ps clk_core, 714 ps clk_h and clk_q | 452.4 / 450.3 / 449.3 ps | 445.8 / 440.8 / 440.1 ps |
| clock skew within each clock, across partitions and top | 100 ps | 90.7 / 81.5 / 81.0 ps at SS, 66.2 / 47.9 / 50.3 ps at FF | 90.1 / 74.4 / 71.2 ps at SS, 62.6 / 48.8 / 42.9 ps at FF (shift mode `scan_clk` 90.9 / 63.1 ps) |
| cross-ratio arrival difference | 100 ps | 86.1 ps at SS, 57.7 ps at FF | 76.5 ps at SS (shift mode 77.2), 51.5 ps at FF |
| power in the workload (TT), partition / top's own | | 8.145 / 6.623 mW | 8.152 / 6.681 mW |
| four-state run, scan flush through every chain | pass | pass (4 runs); partition 3 of 3, top 15 of 15 | pass (4 runs); partition 3 of 3, top 15 of 15 |

Earlier releases, their rebuild commands and their figures:
[doc/releases.rst](doc/releases.rst). Every run: [runs/index.rst](runs/index.rst).

## Open

- The start readback rule for `core_rst_n` (interface description, section
  Register map, CONTROL bits) is checked for starts that the port takes at
  once, with `core_rst_n` swept around D, and for one start that
  `m_axis_aresetn` holds back while a `core_rst_n` pulse ends before R - 1.
  No test takes a start behind a read or one refused at R - 1. The checked
  cases and the resend of a start capture met by `core_rst_n` run in RTL
  simulation and in the sign-off's zero-delay gate-level runs of the
  synthesized and final netlists (`core_reset` test, four seeds each); no
  simulation with cell delays checks them.
- Release 1.3 is not signed off: the release run from a fresh clone of the
  released commit (`make signoff`), its `--record` and `--release`, and the
  repeat from a second clone that shows the rebuild bit for bit have not been
  run. Run 28 built each level from synthesis in one build folder, in
  separate make calls; no `--release` run was made.
- Release 1.3 is to hold release 1.2's margins (targets, not limits): run
  28 meets each of them, closest to the bound the top's own power (6.681 mW
  against 6.70), the flat skew at SS of `clk_core` (90.1 ps against 92) and
  of `scan_clk` in shift mode (90.9 ps; run 26: 93.1), and the top's hold at
  FF in shift mode (+8.9 ps against +5.0). The clock trim estimates the
  functional skew only.
- Targets missed after three attempts: synthesis 20,274 cells (18,000;
  run 28: 20,848, with the kept counts and flag copies of the `core_rst_n`
  RTL): the kit's scan flops have only QN; top cell area 3,737.1 um2 in
  release 1.2 (3,550), before the spare cells (run 28: 3,893.1 with them);
  top power 6.623 mW in release 1.2 (6.08; run 28: 6.681).
- Weaknesses of the flow: the top's leaf trim and clock trim swap clock
  buffers to a slower Vt without reading the clock pins' slew; the leaf
  balance at global route reads long clock wires late (the banks' gated
  leaves 20 ps behind the median at FF there, 4 ps on the extraction), so it
  acts on late leaves only beyond 22 ps; no stage repairs a clock wire on the
  extraction; the ECO stages' incremental reroutes are not checked for clock
  nets off the clock layers (the clock layer check runs before detailed
  routing); the partition views' setup and hold constraints are scalars taken
  at about 14 ps of pin slew, and the top buffers a pin only where the
  estimated error (0.30 ps per ps, from one pin) would eat its margin.
- Releases 1.1 and 1.2 do not rebuild bit for bit (the top parts at the scan
  restitching); the cause is fixed in `main`.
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
database), the Vt share check on that database (and its failure on a copy
with 40% of the cells in SLVT), `signoff run --early` on that database, and
`signoff run --early` on the top's synthesized netlist. It passed in a fresh
clone with an empty HOME, with the locked files in place, at commit
`be11524` in 15.5 minutes on 8 cores at the lowest priority beside a
12-thread layout run.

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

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

*The final top of run 14, 375.5 x 207.6 um: the top's cells (blue) around
the probe-map SRAMs and bank stacks (orange), and the four partitions along
the south edge with the partition's own cells drawn in each copy (`make
top-picture`, from both levels' final databases).*

## Status

Release 1.0 is **signed off**: run 14, at commit `0a539bb`. The release run
(run 14, `make -k signoff` from a fresh clone of commit `0a539bb` with an
empty `build/`, in one go) ends both levels' full `signoff run` in
**SIGNOFF PASS** (partition 28 checks, top 30 checks, DRC, LVS, IR drop,
equivalence and gate-level runs among them), and every one of the project's
own checks passes: flat timing, insertion, skew and the cross-ratio report
across both levels at SS and FF, the four-state run, the scan flush, the Vt
share and the hand-off SDC check. `signoff run --record` and then `signoff
run --release` of each level on the release run's results end in SIGNOFF
PASS as well ([runs/r14_release.rst](runs/r14_release.rst)). The RTL was
frozen at commit `5f3e98d`; two changes after it, each with its reason in its
commit, removed outputs that nothing read (`ca13222`) and took the bank
reader's reset from a `clk_core` register for the cross-ratio report
(`2694ff4`). The figures below come from run 14 unless a row names another
run ([runs/index.rst](runs/index.rst)); they were written at the commit that
adds run 14's record.

| target (requirements) | limit | measured | run |
|---|---|---|---|
| clk_core period at SS, 0.63 V, 100 C, 5% OCV | 941 ps | partition: setup +136.8 ps at SS, hold +12.5 ps at FF; top (partition views): setup +8.9 ps at SS, hold +4.2 ps at FF; flat over both levels: setup +5.5 ps at SS, hold +4.2 ps at FF | 14 |
| setup / hold uncertainty | 28 / 8 ps | in every SDC, checked by signoff sdc | 14 |
| capture throughput | 544 Gb/s | 544.1 Gb/s (bench workload) | bench |
| readback | 1 word per clk_q cycle | 1.000 | bench |
| partition cells (estimate 22,000, limit 44,000) | | 22,485 at synthesis | 14 |
| top cells (estimate 14,000, limit 28,000) | | 24,021 at synthesis; 107,528 over the top and its four partitions | 14 |
| partition outline (goal) | 6,500 um2 | 6,391.5 um2 | 14 |
| top outline (goal) | 79,000 um2 | 77,957 um2 (375.5 x 207.6 um) | 14 |
| partition starting utilization | 52% | 52% at the floorplan, 65.7% routed | 14 |
| top channels between partitions | 12 um at most | 11.6 um | 14 |
| routing layers | partition M1 to M6, top M1 to M7 | partition M2 to M6, top M2 to M7 | 14 |
| SLVT share | 35% at most | partition 8.2% of cell area (11.0% of cells), top 0.0% (5 clock buffers, 1.3 um2) | 14 |
| static IR drop, partition share | 0.5% | 0.264% | 14 |
| static IR drop, top share, bumps as sources | 2.5% | 1.32% | 14 |
| insertion delay from the block pin, SS | 595 ps clk_core, 714 ps clk_h and clk_q | 470.7 / 461.8 / 465.3 ps (flat, derated) | 14 |
| clock skew within each clock, across partitions and top | 100 ps | 96.2 / 86.0 / 79.6 ps at SS, 69.7 / 61.8 / 55.6 ps at FF (flat, derated; run 13: 114.3 / 103.3 / 92.1 ps at SS) | 14 |
| cross-ratio arrival difference | 100 ps | 92.2 ps at SS, 59.3 ps at FF (flat) | 14 |
| four-state run, dividers in phase | pass | pass (4 runs) | 14 |
| scan flush through every chain | pass | partition 3 of 3, top 15 of 15 chains on the final databases | 14 |

## What is closed and what is open

Closed:

- The specification, the interface, the review table (each finding names the
  test or run that covers it), the reference model and the chip team's guide
  ([doc/integration.rst](doc/integration.rst)).
- The RTL of both levels at full size, P = 64. After the freeze an RTL change
  needs a reason from a report, a review finding or a failing test, written in
  its commit.
- The testbenches: 12 runs of the top's bench at both levels and five runs of
  the partition's own bench. Mutants: 30 of 30 and 19 of 20 in the control
  logic at the top, 30 of 30 and 20 of 20 at the partition (18 of 20 with the
  top's bench alone, which binds at a release). Coverage 99.7% of lines and
  99.6% of branches at the top, 100% at the partition. Each surviving mutant
  has an argument in [doc/verification.rst](doc/verification.rst).
- Both levels from synthesis to GDS in one `make signoff`, each signed off by
  the `signoff` command (run 14, from a fresh clone, in one go). The
  partition flow is pinned to 6 threads, the count at which its committed
  views were built; the release run rebuilt them equal, and the top flow at
  12 threads repeated run 13's databases bit for bit up to the fill.
- Flat skew across both levels: 96.2 / 86.0 / 79.6 ps at SS and 69.7 /
  61.8 / 55.6 ps at FF for `clk_core`, `clk_h` and `clk_q` (run 13: 114.3 /
  103.3 / 92.1 ps at SS). A clock trim after the fill
  (`flow/trc_top_clock_trim.tcl`) swaps the Vt flavour of six clock buffers,
  which keeps every wire: the partitions' trunk, the west spine and two top
  branches to SLVT, one bank's holding-register branch to RVT
  ([runs/r14_release.rst](runs/r14_release.rst)).
- Cross-ratio arrivals across both levels: 92.2 ps at SS, 59.3 ps at FF (run
  11: 148.6 ps at SS, on the readback's slot gate enables, which now come
  from a `clk_core` register).
- Flat timing across both levels at SS and FF in both modes: setup +5.5 ps
  at SS, hold +4.2 ps at FF. The trim speeds the clock branch of the
  evaluation port's worst output register, whose budget rests on the mean
  arrival over both levels.
- Hand-off: standalone SDCs, one a level, mode and corner, which give
  sign-off's worst slack within 1 ps in plain OpenSTA; the routed databases,
  both levels' pin order from the placed pins, and a LEF and Liberty views of
  `trc_top` as well as of the partition. `make handoff` ran in run 14
  ([runs/r14_handoff_sdc.txt](runs/r14_handoff_sdc.txt)).
- CI (`.ci/run`, which calls `make ci`) passed in a fresh clone with an empty
  HOME at commit `0a539bb`, in 1,046 s on 5 cores.
- Own checks: dead cells after synthesis at both levels, read errors in the
  partition's clock reports, the bank current reported as estimates, and the
  top's hold buffers by kind.

Open:

- Margins are thin: flat skew 3.8 ps under its limit at SS, the top's hold
  +4.2 ps at FF (bank 6's SRAM data inputs), flat setup +5.5 ps at SS (the
  evaluation port's outputs). The trim's estimate of the partitions' register
  band comes from run 13's flat report, so a change of the partition needs
  it taken again; the flat report, not the estimate, is the check.
- The setup ECO's partial reroute stops on a pin without an access point
  (DRT-1231) in runs 11, 13 and 14, and its retry in the same session ends
  its 64 iterations at 1,571 markers (run 14: 43 minutes for the whole
  stage) until the hold ECO routes every net again in a session of its own,
  which ends at 0 markers.
- The ECO stages read the constraints before the extracted parasitics, so
  their mean-arrival reference registers are picked on unannotated arrivals,
  and the setup ECO read its slack 6 ps above sign-off's on the same wires
  (run 13's final database). Its 20 ps margin covers the difference; the
  trim stage reads them in sign-off's order.
- Current density at the bank stacks is not judged, because neither the PDK
  nor the specification gives a limit (figures in the specification's power
  grid section are estimates on the SRAMs' typical-only power).
- Hold buffers at the top: 6,926 in run 13 and so in run 14, whose database is run 13's up to the fill (0 before SRAM inputs, 50
  across the partition boundary, 426 after input ports, 6,450 between the
  top's own registers, 6,362 of them at scan inputs); 6,286 in run 11 (74, 0,
  555 and 5,657, of which 5,530 at scan inputs). A scan input's buffers
  protect shift hops from one flop's QN straight to the next one's SI
  (`scripts/top_hold_buffers.tcl`). The one such path read in run 11's shift
  hold report at FF joins a probe-map register and a bank holding register
  whose clocks share only the root buffers, so the 5% derate of each side's
  own clock path and the 8 ps uncertainty stand against a path with no
  logic. Stitching the chains by clock branch may cut them; not tried.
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

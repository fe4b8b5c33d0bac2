Run 14: the clock trim and the release run of ``make signoff``
===============================================================

Run 13 ended both levels in SIGNOFF PASS, and missed one of the project's own
checks: the derated skew across both levels at SS, 114.3 ps for
``clk_core`` and 103.3 ps for ``clk_h`` against 100 ps. This record gives
the diagnosis on run 13's databases, the fix (a clock trim stage after the
fill) tried on those databases, and the release run of the fix.

Diagnosis
---------

The flat report takes the latest late arrival less the earliest early one
over every register and SRAM of both levels. At SS its derated arrivals come
out at about 1.076 and 0.923 times the nominal ones (run 13: earliest
373.3 ps derated at 403.7 ps nominal, latest 487.6 ps at 451.8 ps), so the
skew is about the nominal spread plus 0.15 times the insertion, and at
420 to 450 ps of insertion every sink of both levels must sit within about
33 ps nominal. The partitions' own registers already spread over 26 ps
(419.5 to 451.8 ps over the four copies, 6 ps of it between the east and west
copies), and the top's over 36 ps (403.7 to 440.1 ps), while the partitions'
registers came 8 to 14 ps after the top's.

A walk of run 13's final tree on its extraction (OpenROAD, SS) showed where
each sink hangs. The partitions' trunk is the pin, ``clock_trunk``
(BUFx16f), a balance buffer of the clock tree stage (BUFx16f), the setup ECO's
delay buffer ``clock_eco_balance0`` (BUFx4, about 34 ps), ``clock_spine``
(BUFx12f) and an east and a west spine buffer, all LVT. The top's earliest
sinks (bank 0's holding registers, 403.7 ps) hang below buffers that the
setup ECO's leaf trim had already made RVT, and its latest (440.1 ps, below
``clkbuf_3_6_0_clk_root_regs``) below RVT leaf buffers too. With LVT and
RVT alone the trim can neither take delay out of the trunk nor speed the
latest top leaves, which is why the trial of run 13's record stopped at
104.7 ps.

The same walk showed a second point: a stage that reads the constraints
before the parasitics picks each mean-arrival reference register on
unannotated arrivals. The setup ECO does so, and read its slack 6 ps above
sign-off's on the same wires (7.2 ps against 1.2 ps on run 13's final
database); read in the other order, OpenROAD gives sign-off's 1.2 ps. The
ECO's 20 ps margin covers the difference; the ECO was not changed here.

The fix: a clock trim after the fill
------------------------------------

``flow/trc_top_clock_trim.tcl`` reads the filled database and its extraction,
then the constraints, and calls two procedures of
``flow/trc_top_clock.tcl``:

- ``trim_skew_vt`` estimates each family's flat skew from the top's sinks
  (their own derated arrivals) and from each partition's clock pin (the
  partitions' register band and late derate that run 13's flat report gave,
  early derate taken as 0.92). Each round it tries a Vt step (RVT, LVT, SLVT)
  on each buffer above the worst family's earliest sink (slower) and latest
  sink (faster), keeps the one that lowers the worst family's skew most
  while setup stays at or above 0, and stops when none helps.
- ``trim_setup_vt`` then speeds the launching clock of the worst setup path
  one step a round toward 8 ps of slack, while the estimated skew stays
  within 97 ps. Once the partitions' registers meet the top's, the mean
  arrival over both levels, on which the evaluation port's output budgets
  rest in the flat timing, comes 14 ps earlier, and those outputs lost their
  flat margin (-2.5 ps after the skew swaps alone).

SRAM branches, the registers that the constraints take as mean-arrival
references, and, for a speed-up, the banks' holding registers (the launch of
the SRAM data inputs, 4.1 ps of hold at FF) are left as they are. A Vt swap
keeps the footprint and the pins, so the routing stands and the flat report
reads the same extraction. SLVT cells join the top from this stage on
(Liberty in the later stages and the flat sessions, LEF and GDS in the
layout).

On run 13's filled database (the stage run by hand into a folder of its own,
same inputs as in make)::

    clock trim: 924 nodes, 4874 sinks, estimated skew clk_core 114.3, clk_h 103.3, clk_q 92.1, setup 1.2 ps, floor 0.0 ps
    clock trim: round 1, clock_spine BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL (4 sinks), estimated skew clk_core 107.8, clk_h 96.8, clk_q 85.6, setup 1.2 ps
    clock trim: round 2, clock_trunk BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL (4 sinks), estimated skew clk_core 101.3, clk_h 90.7, clk_q 79.6, setup 1.2 ps
    clock trim: round 3, clock_spine_west BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL (2 sinks), estimated skew clk_core 99.5, clk_h 86.1, clk_q 79.6, setup 1.2 ps
    clock trim: round 4, clkbuf_3_6_0_clk_root_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (240 sinks), estimated skew clk_core 96.6, clk_h 86.1, clk_q 79.6, setup 1.2 ps
    clock trim: round 5, clkbuf_0_gen_bank\[0\].u_bank\/hold_clock\[3\] BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R (64 sinks), estimated skew clk_core 96.0, clk_h 86.1, clk_q 79.6, setup 1.2 ps
    clock trim: round 6, no swap above u_ch1/clk_core or u_ch2/clk_core lowers clk_core
    clock trim: setup round 1, clkbuf_3_2_0_clk_root_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (167 sinks) for u_eval_port/eval_rsp_rdata\[58\]$_DFFE_PP_/CLK, setup 8.8 ps, ...

The estimate's starting figures equal the flat report's (114.3, 103.3 and
92.1 ps). It stops at the partitions' own band: the last binding pair is the
west copy u_ch1's earliest register against the east copy u_ch2's latest.
The flat reports and an OpenROAD session at FF on the trimmed netlist with
the same SPEF:

==================================== ===================== =====================
report                               run 13                run 13 trimmed
==================================== ===================== =====================
skew SS, derated (clk_core/h/q)      114.3 / 103.3 / 92.1  96.2 / 86.0 / 79.6
skew FF, derated (clk_core/h/q)      76.2 / 68.0 / 61.8    69.7 / 61.8 / 55.6
skew SS, shift (scan_clk/h/q)        114.4 / 103.3 / 92.1  96.2 / 86.0 / 79.6
insertion SS, derated (clk_core)     487.6 ps              470.7 ps
cross-ratio difference SS / FF       98.8 / 65.5 ps        92.2 / 59.3 ps
flat setup, func SS                  +12.0 ps              +5.5 ps
flat hold, func FF                   +4.1 ps               +4.2 ps
flat hold, shift FF                  +4.1 ps               +4.2 ps
top hold at FF (partition views)     +4.2 ps (sign-off)    +4.16 ps (OpenROAD)
==================================== ===================== =====================

That check was not a sign-off run; the release run below is.

The release run
---------------

A fresh clone of commit 0a539bb, with an empty ``build/``, ran::

    make -k signoff CORES=12 CHANNEL_SIGNOFF_CORES=12 NUM_CORES=12 FLAT_THREADS=4

on the 15-core machine, from 20:33 UTC (partition flow at its pinned 6
threads, top flow at 12). ``-k`` lets make finish the other targets when one
fails; none failed. The rebuilt partition's database and the top's databases
through the fill were bit for bit run 13's (md5 of ``9_final.odb``,
``cts.odb``, ``clock_route.odb``, ``detail_route.odb`` and ``fill.odb``
compared), and the trim stage made the same six swaps as above.

=============================== ======================================= ===================
item                            result                                  limit
=============================== ======================================= ===================
partition sign-off              SIGNOFF PASS, 28 checks                 pass
partition setup / hold          +136.8 ps SS / +12.5 ps FF               0
partition IR drop               0.264%                                  0.5%
top sign-off                    SIGNOFF PASS, 30 checks                 pass
top setup (func, SS)            +8.9 ps                                  0
top hold (FF, func and shift)   +4.2 ps                                  0
top IR drop (bumps as sources)  1.32%                                   2.5%
top cells                       24,021 at synthesis, 34,429 placed       28,000 (synthesis)
cells of both levels            107,528 (top and four partitions)
flat timing, func               setup +5.5 ps SS, hold +4.2 ps FF        0
flat timing, shift              setup +4,914.5 ps SS, hold +4.2 ps FF    0
flat insertion, SS (derated)    470.7 / 461.8 / 465.3 ps                 595 / 714 / 714 ps
flat skew, SS (derated)         96.2 / 86.0 / 79.6 ps                    100 ps
flat skew, FF (derated)         69.7 / 61.8 / 55.6 ps                    100 ps
cross-ratio difference          92.2 ps SS, 59.3 ps FF                   100 ps
=============================== ======================================= ===================

(skew and insertion for ``clk_core``, ``clk_h``, ``clk_q``; the shift mode
gives the same within 0.1 ps, with ``scan_clk`` for ``clk_core``.) The
partition's sign-off inside ``make signoff`` ran before the lock was
reachable from the clone's folder and reported ``lock`` as not applicable;
the top's, and the recorded and release runs below, compared the lock and
passed it.

The targets after the flat reports:

- scan flush: partition 3 of 3 chains, top 15 of 15 (``make scan-flush``),
- Vt share: SLVT 8.2% of the partition's cell area; at the top 5 cells
  (1.3 um2, 0.0%), the trim's clock buffers (``make vt-share``),
- bank stacks: 18.55 mA a rail each, drop at their pins 0.89% at most
  (estimates, ``make top-bank-current``),
- ``make handoff``: see below.

``make handoff`` wrote both levels' databases, GDS, netlists, SPEF, LEF,
Liberty views and pin orders into ``build/handoff``, and every hand-off SDC
gave sign-off's worst slack within 0.000 ps at each level, mode and corner
(``runs/r14_handoff_sdc.txt``).

``make -k signoff`` ended with exit status 0 at 00:56 UTC, after 15,788 s
(4 hours 23 minutes). The ECOs took 85 minutes (setup 43, hold 41): as in
run 13, the setup ECO's partial reroute stopped on DRT-1231, its retry from
every net's guides ended its 64 iterations at 1,571 markers, and the hold
ECO's full reroute in a session of its own ended at 0 (11,648, 1,367, 617,
12, 3, 3, 0).

Recorded and release runs
-------------------------

In the same checkout, with the lock reachable, each level was then run
again by the ``signoff`` command, first with ``--record`` (which writes the
level's figures to ``runs/signoff.csv``) and then with ``--release`` (the
release bars, and the figures compared with that record)::

    signoff run signoff/trc_channel.toml --record -j 3 --out build/channel/signoff_record
    signoff run signoff/trc_channel.toml --release -j 3 --out build/channel/signoff_release
    signoff run signoff/trc_top.toml --record -j 6 --out build/top/signoff_record
    signoff run signoff/trc_top.toml --release -j 12 --out build/top/signoff_release

with these last lines::

    SIGNOFF PASS trc_channel: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS trc_channel: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS trc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is therefore the design of commit 0a539bb as built by this run.

Excerpts: ``runs/r14_flat_excerpt.txt`` (the last line of every flat
report, the cross-ratio report's ten worst clock pairs at each corner, and
the arrivals by level and region at SS), ``runs/r14_fourstate.txt`` (the
four-state run's summary lines) and ``runs/r14_handoff_sdc.txt``.

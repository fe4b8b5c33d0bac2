Run 13: the release run of ``make signoff``
============================================

``make signoff`` rebuilds both levels from the sources, runs the ``signoff``
command at each level and then the project's own checks across them, and
writes the hand-off. Each attempt below ran in a fresh clone of the
repository at the named commit, with an empty ``build/``, as::

    make signoff CORES=12 CHANNEL_SIGNOFF_CORES=12 NUM_CORES=12 FLAT_THREADS=4

on the 15-core machine. The partition flow ran at its pinned 6 threads and
the top flow at 12.

Attempt 13a (commit 2694ff4): partition views
---------------------------------------------

The partition flow ran at 12 threads, and its sign-off failed the
``rebuilt`` check::

    FAIL  rebuilt      1 of 2 items passed, 0 s
            fail views/trc_channel_*.lib: 3 files are committed and 2 built: trc_channel_TT.lib

``channel-signoff`` depended on the SS and FF views only, so the TT view was
not yet built when sign-off compared them, and a build at another thread
count than the committed views' (6) gives other views. The run was stopped by
hand after 26 minutes. Commit d0238d6 makes ``channel-signoff`` depend on all
three views and pins the partition flow to 6 threads.

Attempt 13b (commit d0238d6): the top's setup ECO
--------------------------------------------------

The partition rebuilt at 6 threads equalled the committed views (``rebuilt``
4 of 4), and its sign-off ended in ``SIGNOFF PASS trc_channel: 28 passed``,
with the partition's clock reports passing at SS and FF. The top ran through
detailed routing (0 markers); on its own extraction setup was -5.9 ps at SS.
The setup ECO then stopped 98 minutes into the run::

    [INFO RSZ-0094] Found 79 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: trc_top_eco.tcl, 58 GRT-0703

with its 20 ps margin, ``repair_timing``'s first move removes buffers, which
merges routed nets that the incremental global route then cannot follow. On
a copy of the same routed database, the repair without buffer removal went
from -20.2 ps to +20.0 ps (its own figures, with the margin) with 250 cells
resized, 212 of them Vt swaps, and one buffer. Commit d5cbaa4 drops buffer
removal from the ECO's repair.

A preview of the same top flow at 8 threads, on a copy of run 10's views,
had run ahead of 13b and stopped at the same place. Its clock tree stage gave
the same branch figures as 13b's, and its global route estimate gave a derated
skew of 105.2 ps for ``clk_core`` at SS (run 11: 114.0 ps at the same stage,
94.0 ps at the end) and 68.1 ps at FF (``make top-estimate-clock-report``).

Attempt 13c (commit d5cbaa4): resumed in the same checkout
------------------------------------------------------------

The checkout of 13b was moved to d5cbaa4, which changes only the ECO script,
and ``make signoff`` was run again there. Make kept every stage whose inputs
were unchanged, so it repeated the partition's sign-off and went on from the
top's setup ECO. A second, fresh clone of d5cbaa4 with an empty ``build/``
was started beside it as a check: its routed top (``detail_route.odb``) was
bit for bit the one of 13b and 13c (md5 b58a1bac30b0 for both), and it was
stopped by hand in its setup ECO to free the cores. A clean ``make signoff``
of d5cbaa4 would therefore give 13c's figures.

Setup ECO: the repair met its 20 ps margin, then the partial reroute stopped
on a holding register's pin (DRT-1231), and the second ``detailed_route`` in
the same session, from every net's guides, stayed at 1,571 markers from its
fourth to its 64th iteration (45 minutes). The hold ECO read those markers,
routed every net again from its guides in a session of its own, and ended
at 0 markers (11,648, 1,367, 617, 12, 3, 3, 0). Fill, final and GDS followed.

=============================== ======================================= ===================
item                            result                                  limit
=============================== ======================================= ===================
partition sign-off              SIGNOFF PASS, 28 checks                 pass
partition setup / hold          +136.8 ps SS / +12.5 ps FF               0
partition clock reports         pass at SS and FF                       pass
top sign-off                    SIGNOFF PASS, 29 checks                 pass
top setup (func, SS)            +1.2 ps                                  0
top hold (FF, func and shift)   +4.2 ps                                  0
top IR drop (bumps as sources)  1.32%                                   2.5%
top cells                       24,021 at synthesis, 34,429 placed       28,000 (synthesis)
cells of both levels            107,528 (top and four partitions)
flat timing, func / shift       setup +12.0 ps SS, hold +4.1 ps FF       0
flat insertion, SS (derated)    487.6 / 478.7 / 477.4 ps                 595 / 714 / 714 ps
flat skew, SS (derated)         **114.3** / **103.3** / 92.1 ps          100 ps
flat skew, FF (derated)         76.2 / 68.0 / 61.8 ps                    100 ps
cross-ratio difference          98.8 ps SS, 65.5 ps FF                   100 ps
=============================== ======================================= ===================

(skew and insertion for ``clk_core``, ``clk_h``, ``clk_q``; the shift mode
gives the same within 0.1 ps.) ``make signoff`` stopped at the flat clock
report, so the remaining targets ran with ``make -k flat-clock-report
scan-flush vt-share top-bank-current handoff`` in the same checkout.

The cross-ratio report passes now that the bank reader takes its reset from
a ``clk_core`` register: its worst pair is the register port's ``clk_h``
registers into the partitions' ``clk_h`` registers (hold, 98.8 ps). Flat
timing passes with the ECO's 20 ps margin (func SS +12.0 ps, against -0.1 ps
in run 11).

The skew miss, read from the SS report::

    clk_core: top     4013 sinks, nominal 403.7 to 440.1 ps (mean 421.9)
    clk_core: u_ch0   4926 sinks, nominal 425.5 to 451.8 ps (mean 435.8)
    clk_core: u_ch3   4926 sinks, nominal 419.5 to 445.9 ps (mean 429.8)
    clk_h: top      506 sinks, nominal 404.6 to 426.0 ps (mean 415.5)
    clk_h: u_ch0     36 sinks, nominal 442.3 to 444.6 ps (mean 443.6)

Two causes. The partitions' registers come 8 to 14 ps after the top's,
because the setup ECO's trunk balance has one step, a delay buffer worth
39 ps here (offset from +26.4 to -12.7 ps against a lead of 10 ps), and
stops once it has overshot. And the top's own leaves spread over 36 ps,
because the setup ECO trimmed them by Vt swaps on the routing that the hold
ECO then replaced with a full reroute. Run 11, whose hold ECO also rerouted
every net, ended at 94.0 ps. A trim after the last routing, by Vt swaps only
and with a hold check at FF, and a finer trunk step are the fixes left open.

The targets after the skew check, run with ``make -k`` in the same checkout:

- scan flush: partition 3 of 3 chains, top 15 of 15 (``make scan-flush``),
- Vt share: SLVT 8.2% of the partition's cell area, 0% of the top's
  (``make vt-share``),
- bank stacks: 18.5 mA a rail each, drop at their pins 0.9% at most
  (estimates, ``make top-bank-current``),
- ``make handoff``: both levels' databases, GDS, netlists, SPEF, LEF, Liberty
  views and pin orders; every hand-off SDC gave sign-off's worst slack within
  0.000 ps (``runs/r13_handoff_sdc.txt``).

Wall times: 13b 98 minutes to its stop, 13c 2 hours 20 minutes from the
resume to the skew check, and about 40 minutes for the ``make -k`` targets.

A trim tried outside the flow
-----------------------------

On a copy of run 13's final database, with its extraction (Vt swaps keep every
wire), a script that is not part of the flow swapped the single-load buffers
of the register leaves below the 90th percentile from LVT to RVT (54 swaps,
SRAM leaves left alone), then the two buffers on which the top's tree leaves
the root (top registers from 422.3 to 432.7 ps by the view's estimate, the
partitions at 428.4 ps). Flat reports on that netlist, same SPEF:

==================================== ===================== =====================
report                               run 13                trial
==================================== ===================== =====================
skew SS, derated (clk_core/h/q)      114.3 / 103.3 / 92.1  104.7 / 91.7 / 82.5
skew FF, derated (clk_core/h/q)      76.2 / 68.0 / 61.8    72.3 / 64.1 / 57.9
flat setup, func SS                  +12.0 ps              +0.2 ps
flat hold, func FF                   +4.1 ps               +3.0 ps
==================================== ===================== =====================

``clk_core`` still misses by 4.7 ps at SS: the earliest leaves (403.9 ps)
have no LVT buffer left to swap, so closing it takes delay cells on those
leaves before the last routing. The trial was not signed off and is not part
of any database in this record.

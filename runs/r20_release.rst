Run 20: the release run of release 1.2
======================================

Release 1.2 settles what ``main`` builds after release 1.1 (run 16). Attempt
2 at the top's power and area (a clock tree with gated branches delayed after
their gate and leaf delays shared up the tree) reached 6.285 mW of the top's
own power on run 17a's final database but failed sign-off, and run 18, with
the fixes that the causes of those failures justified, missed release 1.1's
skew, setup and hold (``runs/r17_clock_recovery.rst``). Release 1.2 therefore
has release 1.1's clock tree and ECO steps, and keeps one change of the top's
flow made since: the routing ECO's mend buffers halfway to the farthest load
of any driver over its slew or capacitance limit that is no buffer or
inverter, and leaves the pins of a net that it has mended in the same call.
On release 1.1's tree that mend took the same action as before (run 19). The
RTL, the testbench and the partition's flow are release 1.1's.

The run
-------

A fresh clone at commit ``535be24``, in a folder of its own with no
``build/`` and with the specification's locked files in place beside it, ran
``make signoff`` with the defaults (partition at 6 threads, top at 12), from
20:07 to 00:32 UTC, and ended with exit 0 after 15,934 s. Release 1.2 is
commit ``12d3ae8`` on ``main``: the same tree (``f6170ba``) as ``535be24``,
which was cut beside ``main`` so that the release run could start while run
18 was still running; ``main`` first carries run 18's flow (``d321712``),
then returns to this tree.

After ``make signoff``, in the same checkout:

- ``signoff run signoff/trc_channel.toml --record``: SIGNOFF PASS, 28 checks;
  it wrote the same partition figures as before.
- ``signoff run signoff/trc_top.toml --record``: SIGNOFF PASS, 29 checks; it
  wrote run 20's top figures to ``runs/signoff.csv`` (committed with this
  record: cell area 3,737.09 um2, hold 5.983 ps, setup 17.582 ps, power_mw
  127.084, wire 445,891 um).

- ``signoff run signoff/trc_channel.toml --release``: SIGNOFF PASS, 29
  checks, ``lock`` and ``record`` passing.
- ``signoff run signoff/trc_top.toml --release``: SIGNOFF PASS, 30 checks,
  ``lock`` and ``record`` passing.

Excerpts: ``runs/r20_signoff.txt`` (every verdict line of each run) and
``runs/r20_flat_excerpt.txt`` (flat reports).

Sign-off and own checks in ``make signoff``
-------------------------------------------

- Partition: SIGNOFF PASS, 29 checks; ``lock`` passes, ``rebuilt`` passes (the
  rebuild equals the committed views) and ``record`` passes.
- Top: SIGNOFF PASS, 30 checks, ``lock`` and ``record`` passing (the record
  held release 1.1's figures). Setup +17.6 ps at SS, hold +6.0 ps at FF
  (both modes), cell area 3,737.1 um2, 24,596 placed cells, power_mw 127.084
  of which 120.461 in the SRAMs and partitions: 6.623 mW in the top's own
  cells (clock 2.456, sequential 2.466, combinational 1.700 mW), IR drop
  1.32%, 0 DRC violations.
- Flat timing (both netlists and extractions): functional mode setup +11.9 ps
  at SS (output port ``eval_rsp_rdata[18]``, whose budget follows the mean
  register arrival over both levels; the top's own sign-off reads +17.6 ps)
  and hold +6.0 ps at FF; shift mode hold +29.7 ps at SS and +6.0 ps at FF;
  across the partition pins setup +41.5 ps at SS and hold +13.4 ps at FF.
- Clock reports across both levels: skew 90.7 / 81.5 / 81.0 ps at SS and
  66.2 / 47.9 / 50.3 ps at FF (``clk_core`` / ``clk_h`` / ``clk_q``),
  insertion 452.4 / 450.3 / 449.3 ps at SS; cross-ratio 86.1 ps at SS and
  57.7 ps at FF in the functional mode (86.1 and 57.4 ps in shift mode).
- Scan flush: 3 of 3 partition chains and 15 of 15 top chains.
- Vt share: partition SLVT 8.2% of cell area, top 0.0% (one cell).
- Four-state run: 4 of 4; model tests 14 of 14; generated cases: 43 files
  match.
- Hold buffers (``scripts/top_hold_buffers.tcl``): 1,043, of which 713 from
  input ports and 18 at scan inputs.
- Bank stacks: drop within 2.5% at every stack; current density not judged.
- Power breakdown: both levels within 0.5% of sign-off's figures.
- Hand-off SDCs: within the tolerance of 1.0 ps of sign-off's slack at both
  levels (36 figures each).

Against release 1.1
-------------------

Run 20's top is not run 16's database. Their placed databases are equal, and
the DEF after the scan chains' restitching (``scan_order.odb``) is equal too,
but from that stage on the databases differ in their binary layout, and the
detailed router's first iteration ended with 12,559 markers against 12,536:
the routing, and the ECOs and clock trim after it, differ. Run 19, which
started from run 16's own detailed route, rebuilt run 16's final database
exactly. So the flow does not repeat bit for bit from a fresh clone at the
same thread count; the figures of each release are those of its own release
run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 16)
     - release 1.2 (run 20)
   * - top setup at SS / hold at FF (ps)
     - +19.5 / +5.0
     - +17.6 / +6.0
   * - flat setup at SS / across partition pins (ps)
     - +19.5 / +40.5
     - +11.9 / +41.5
   * - flat skew at SS (ps)
     - 90.5 / 82.2 / 81.9
     - 90.7 / 81.5 / 81.0
   * - flat skew at FF (ps)
     - 65.6 / 47.9 / 51.1
     - 66.2 / 47.9 / 50.3
   * - cross-ratio SS / FF (ps)
     - 87.2 / 57.0
     - 86.1 / 57.7
   * - cell area (um2) / placed cells / hold buffers
     - 3,736.7 / 24,593 / 1,042
     - 3,737.1 / 24,596 / 1,043
   * - top's own power (mW)
     - 6.625
     - 6.623

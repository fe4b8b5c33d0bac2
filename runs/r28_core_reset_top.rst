Run 28: core_rst_n outcomes kept at the top, and the top laid out again
=====================================================================

Run 27's mend held a channel's partition out of ``core_rst_n`` while its
readback start waited or its readback ran, and kept the partition's
``overflow`` and ``mask_overflow`` through the reset. The locked four-state
testbench (its core run pulses ``core_rst_n`` alone from power-up) then read
the partitions' core outputs and flags as unknown: the hold register is
cleared only by ``rst_n``, so in that run it is unknown, and so is every
partition's reset pin. The testbench had been changed to pulse the host and
stream resets first; that change is undone, and the RTL meets the testbench
as it stands.

Design
------

- The partitions take ``core_rst_n`` as before run 27: one register after the
  pin, in every channel. The packer clears the capture's flags under it.
  The partition's sources are again those of run 22.
- The readback control keeps, for each channel, the step and word counts of
  a capture whose readback started. It takes the copy at the request's first
  ``clk_q`` edge (also while ``m_axis_aresetn`` holds the readback back) and
  drops it when the readback ends or a capture starts on the channel; only
  ``rst_n`` clears it. STATUS shows DONE from the copy once
  ``m_axis_aresetn`` abandons the readback, STEP_COUNT and WORD_COUNT read
  it, and a new readback starts from it. The window is the one the capture
  latched, which ``core_rst_n`` leaves in place since run 27.
- A start readback is refused (SLVERR) when ``core_rst_n`` is asserted at the
  ``clk_q`` edge D that would take it: D = H + 4 when the accepting ``clk_h``
  edge H is a ``clk_q`` edge, H + 6 otherwise. A first design without this
  condition answered OKAY to starts whose readback then began inside the
  reset, and the sweep of the ``core_reset`` run showed 18 or 19 of 20 beats
  and the readback still busy when it read READBACK.
- The register port keeps sticky STATUS copies of ``overflow`` and
  ``mask_overflow``: a partition flag that rises sets its copy, the start
  taken (the arm edge at which the partition shows CAPTURE) sets the copy to
  the partition's flag, and ``s_axil_aresetn`` clears it.
- The start capture's wait and resend around ``core_rst_n`` (run 27) stay.

Tests
-----

The ``core_reset`` run's sweep of start readbacks takes D from the bench
package (``READBACK_TAKE_EDGE_PHASE0`` = 4, ``READBACK_TAKE_EDGE_PHASE1`` = 6)
in place of H + 3; with H + 3 the sweep failed on this RTL at L = H + 3 (both
phases), H + 4 and H + 5 (phase 1), 20 mismatches. The partition bench's ``resets`` run now
checks that ``core_rst_n`` clears the partition's flags in DONE (after a
capture whose mask selects P + 9 bits, and after a lost step). The top's twelve
runs, the partition bench, coverage and mutants of both levels and the four
four-state runs pass on commit ``4331988``, and again in the CI run from a
fresh clone at commit ``be11524``.

Partition
---------

Rebuilt from synthesis at 6 threads: SIGNOFF PASS, 28 checks, then
``--record`` (``runs/r28_partition_signoff.txt``). Its figures equal run 22's:
22,485 cells at synthesis, setup +129.4 ps at SS, hold +13.0 ps at FF,
8.152 mW, cell area 4,032.2 um2, die 79.974 x 79.92 um.

Top: the global route's detours
-------------------------------

On run 27's partition views and the new RTL, the clock route stage read
setup -170.1 ps at global route against +14.3 ps on the placement estimate
of the same database. The worst paths were the evaluation port's read mux,
whose cells lie in rows that cross the bank stacks. Two-pin nets of it went
round a stack on M2 and M3 instead of crossing it on M6, the only horizontal
layer over the SRAMs (guides of ``_09676_``: from y = 147 um up to 184 um,
over the stack and down again, 136 um of wire for pins 47 um apart, 22 fF at
357 ps of slew). On the same database, ``global_route
-critical_nets_percentage 10`` alone changed nothing (-170.1 ps); with
``-resistance_aware`` as well those nets took their direct length (47.9 um)
and setup read -15.6 ps, with 510,612 um of wire against 524,043 and no
overflow. Every full global route of the top now takes both options (commit
``d1d5354``). The stage scripts run by hand on that database gave -15.6 ps
at the clock route stage and, after the global route stage's repairs,
+10.2 ps setup and +27.7 ps hold, where run 27 had stopped with GRT-0116.

Top layout
----------

Built from synthesis on run 28's partition views at 12 threads (commit
``d1d5354``, in a build folder of its own):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - clock route, global route estimate
     - -15.2
     - +11.3
   * - global route, after repair
     - +10.0
     - +43.4
   * - detailed route, extraction at SS, before the setup ECO
     - -22.4
     - +50.4 (SS)
   * - setup ECO stage, extraction at FF, before the hold repair
     - n/a
     - +9.3 (FF)
   * - hold ECO stage, extraction at SS
     - +17.6
     - +46.6 (SS)

The top synthesized to 20,848 cells (20,864 instances with the 16 macros; run 26: 20,274); the new RTL adds the
kept counts (23 bits a channel) and the STATUS flag copies. Global route used
11.8% of the derated resources with no overflow. Detailed routing took 50
minutes, and each ECO stage about 25.

Final database and sign-off
---------------------------

The final database and GDS were written at 01:58 (shift ECO stages, fill and
clock trim passed; setup +17.6 ps at SS on the final extraction). The top's
``signoff run`` on the final database, with ``--record``, passed every check;
it wrote the top's figures to ``runs/signoff.csv`` and reported FAIL only on
the four pending rows (drc, levels, goals, record) that had nothing left to
fail under them. With the rows removed, a second ``signoff run`` of the same
database ended in **SIGNOFF PASS** (30 checks, ``record`` comparing the new
figures; ``runs/r28_top_signoff.txt``). A first run of the same database at
the end of the layout session had been cut off by the session's end after
``routing``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 28
     - run 26
   * - setup, func SS
     - +17.6 ps (evaluation port read mux to ``eval_rsp_rdata``)
     - +22.4 ps
   * - hold, func FF / shift FF
     - +9.3 ps (``map_enable`` to a probe-map SRAM address) / +8.9 ps (``s_axil_wdata[22]``)
     - +10.4 / +7.2 ps
   * - cells at synthesis / own cells final
     - 20,848 / 25,712
     - 20,274 / 25,345
   * - cell area
     - 3,893.1 um2
     - 3,827.2 um2
   * - wire length
     - 453,421 um
     - 465,622 um
   * - IR drop (VDD / VSS)
     - 1.32% / 1.03%
     - 1.32%
   * - power, all / top's own cells (TT, workload)
     - 127.17 / 6.681 mW
     - 127.07 / 6.580 mW

Flat timing (both netlists and SPEFs; ``runs/r28_flat_excerpt.txt``): func SS
setup +17.6 / hold +15.8 ps, func FF setup +165.0 / hold +9.3 ps, shift SS
hold +15.8 ps, shift FF hold +9.3 ps, across the partition pins setup +27.1
ps at SS (run 26: +58.2; from the scan input port ``scan_in[14]`` into
the scan input of one ``clk_q`` flop of ``u_ch3``, timed in the functional
mode; the worst data path into a partition's ``clk_core`` flops reads +45.8
ps) and hold +11.9 ps at FF. Flat clock reports, all
passing: insertion 445.8 / 440.8 / 440.1 ps at SS (``clk_core``, ``clk_h``,
``clk_q``); skew 90.1 / 74.4 / 71.2 ps at SS and 62.6 / 48.8 / 42.9 ps at FF;
shift mode ``scan_clk`` 90.9 ps at SS, 63.1 at FF; cross-ratio 76.5 ps at SS
(shift 77.2), 51.5 ps at FF.

The project's own checks on both final databases pass
(``runs/r28_own_checks.txt``): scan flush 3 of 3 chains (partition) and 15 of
15 (top); floorplan checks (partition, and 62 of the top); spares 1.97% of
the partition's cell area within 11.4 um of every logic cell and 2.52% of the
top's within 24.3 um; SLVT 10.7% of the partition's cells (3,001 of 28,025)
and 1 of the top's 25,712; bank stacks at most 0.92% drop (18.55 mA each,
estimate); 778 top hold buffers, 22 of them at scan inputs (run 26: 982 and
24); the power breakdown reconciles with both reports within 0.5%.

Not run
-------

``--release`` of either level, and a build of both levels from a fresh clone
in one ``make signoff``: run 28's partition and top were built in one folder
from synthesis, but in separate make calls.

Chip integration
================

The chip carries 16 copies of ``trc_top``, one in front of each cluster of
emulation processors. Each copy is a hard block of 375.5 x 207.6 um (run 11)
that contains four copies of the channel partition ``trc_channel`` along its
south edge and 12 SRAMs in a row above them. You connect each copy to its
cluster's four result buses on the south edge, to the evaluation pipeline on
the west edge, and to the register master, the debug link, the clocks, the
resets and the scan controller on the north edge. Power comes in through
bumps on M9.

This guide gives what the chip must provide at the boundary of one copy. The
ports themselves, the register map and the reset behaviour are defined in the
interface description, and the data path and clocking in the specification.
Every figure below names its source: a constraint file, a run record in
``runs/`` or a section of the specification. Figures measured on a layout
come from the signed-off top of run 11 and the signed-off partition of run
10 (``runs/index.rst``) unless they name run 14, the release run of release
1.0, or run 16, the release run of release 1.1. Both rebuild run 10's
partition equal and keep run 11's floorplan, pins and grid at the top; run
16's top is mapped for area, with RVT flops and its scan chains in the order
of the clock tree. In runs 14 and 16 both levels pass their sign-off runs and
every one of the project's own checks across them (``runs/r14_release.rst``,
``runs/r16_release.rst``). Release 1.2 (run 20, ``runs/r20_release.rst``) has
release 1.1's flow but for one mend in the top's routing ECO, and its own
routing: its top passes the same checks with setup +17.6 ps at SS, hold
+6.0 ps at FF, flat skew 90.7 / 81.5 / 81.0 ps at SS and a cross-ratio of
86.1 ps. Its other layout figures are in that record; those below name the
run that gave them.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, one folder for each
level. It needs the sign-off runs of both levels, because the hand-off SDC is
checked against their figures.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``trc_top/trc_top.odb``
     - routed database (OpenROAD)
   * - ``trc_top/trc_top.gds``
     - layout of the block, with the partitions and the kit's cells as
       instances (the SRAMs are empty cells)
   * - ``trc_top/trc_top.v``, ``trc_top/trc_top.spef``
     - routed netlist and its parasitics, with the partitions as instances.
       The kit has one extraction set, so the one SPEF serves SS, TT and FF.
   * - ``trc_top/trc_top.lef``
     - abstract of the block (``flow/trc_top_abstract.tcl``)
   * - ``trc_top/trc_top_CORNER.lib``
     - timing view at SS, TT and FF, each written in a session that held its
       corner alone (``flow/trc_top_liberty.tcl``). The view declares no
       divided clock: every arc refers to ``clk_core``, so the register port
       (``clk_h``) and the stream port (``clk_q``) read one ``clk_core``
       cycle there. Time those ports with the hand-off SDC, which carries the
       divided clocks.
   * - ``trc_top/trc_top_pin_order.txt``
     - every pin by edge and position, written from the placed pins of the
       final database by ``scripts/pin_order.tcl``
   * - ``trc_top/trc_top_MODE_CORNER.sdc``
     - constraints for ``func`` and ``shift`` at SS, TT and FF, without any
       helper
   * - ``trc_top/sdc_check.txt``
     - worst slack of each SDC in plain OpenSTA against sign-off's figures
   * - ``trc_channel/``
     - the same for the partition (database, GDS, netlist, SPEF, LEF,
       Liberty views at SS, TT and FF, pin order and SDCs)

The project's own SDCs (``constraints/``) source the sign-off command's
helper, which resolves each port budget against the mean register clock
arrival of the routed layout. The hand-off SDCs are written from them by
``scripts/handoff_sdc.tcl`` on the hand-off netlist and SPEF, one for each
mode and corner, with every budget in ps and every reference resolved to the
clock pin of one register. Use the file of the corner that you time, because
the register nearest the mean differs between corners.
``scripts/check_handoff_sdc.py`` reads each file into plain OpenSTA with the
netlist, the SPEF and the corner's Liberty, and fails when its worst setup or
hold slack (over every endpoint, over paths from inputs and over paths to
outputs) differs from sign-off's by more than 1 ps. On the databases of run
11 and run 10 every figure agrees with sign-off's to 0.000 ps
(``runs/r12_handoff_sdc.txt``).

Time the block with on-chip variation analysis, recovery and removal checks
and clock gating checks, as sign-off does. Sign-off reads the kit's
sequential Liberty files without the ``when`` condition on the CLK to GCLK
fall arc of the ICGx clock gates, and so does the check. With the kit's files
as shipped, the partition's scan shift hold at SS read 38.0 ps instead of
28.5 ps on run 6 (``runs/r10_handoff_sdc.txt``). This comparison has not been
repeated on run 10.

Clocks
------

Both clock pins sit at the middle of the north edge on M5. ``clk_h`` and
``clk_q`` are not pins: each level divides ``clk_core`` in its own clock gates,
and the SDC defines them as generated clocks on the top divider's gate
outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 44

   * - pin
     - period
     - used in
     - source
   * - ``clk_core``
     - 941 ps
     - ``func``
     - ``constraints/trc_top_func.sdc``
   * - ``scan_clk``
     - 10,000 ps
     - ``shift`` (``clk_core`` is then ignored)
     - ``constraints/trc_top_shift.sdc``

The SDC assumes no source latency and a pin driven as by a
``BUFx8_ASAP7_75t_R`` (``constraints/trc_top_func.sdc``). The port budgets
count from the mean clock arrival at the block's registers, not from the pin.
To meet them, clock the chip registers that face a copy at the time of the
copy's clock pin plus its insertion below, and balance the 16 copies to the
chip's own registers in the same way. The insertion is the mean register
arrival from the pin, midway between early and late with 5% OCV, from
sign-off's ``clock_arrival`` figures of run 16 (``build/top/signoff/report.json``),
which the header of each hand-off SDC repeats. The requirements limit it to
595 ps for ``clk_core`` and 714 ps for ``clk_h`` and ``clk_q`` (section
Targets).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock at the registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - 407.7
     - 300.2
     - 238.6
   * - ``clk_h``
     - 411.8
     - 303.7
     - 242.1
   * - ``clk_q``
     - 407.1
     - 299.1
     - 238.1
   * - ``scan_clk`` (``shift``)
     - 406.0
     - 297.5
     - 235.4

Over the registers of the top and the four partitions, the latest
``clk_core`` register at SS is reached 451.7 ps after the pin (late, derated),
and the derated skew within ``clk_core`` is 90.5 ps against the 100 ps limit.
For ``clk_h`` and ``clk_q`` the figures are 449.6 and 449.7 ps of insertion
and 82.2 and 81.9 ps of skew (run 16, ``make flat-clock-report``,
``runs/r16_release.rst``; run 14: 96.2, 86.0 and 79.6 ps). The clock trim
after the fill sets the Vt of the partitions' trunk and of a few of the top's
clock branches; in run 16 one buffer of the trunk is SLVT (specification,
section Clock tree).

Your register master and debug link must run ``clk_h`` and ``clk_q`` divided
from the same ``clk_core`` and released by the same ``rst_n`` edge as every
copy, because the AXI4-Lite port is timed on the block's ``clk_h`` and the
AXI4-Stream port on its ``clk_q`` (interface description, section Clock phase
at the boundary).

Resets and clock phase
----------------------

The release of ``rst_n`` is the phase reference. Let edge 0 be the first
``clk_core`` edge at which ``rst_n`` is sampled high. The dividers leave reset
at edge 1, and ``clk_h`` and ``clk_q`` first rise at edge 2. From there
``clk_h`` rises every second edge and ``clk_q`` every fourth (specification,
section Clocks). The chip's clock controller must release ``rst_n`` on the
same ``clk_core`` edge at all 16 copies and at every other divider that it
feeds, so the chip must deliver ``rst_n`` to every copy within the budget
below, counted from that copy's mean register arrival.

.. list-table::
   :header-rows: 1
   :widths: 17 12 17 54

   * - reset
     - clock
     - minimum length
     - release rule
   * - ``rst_n``
     - ``clk_core``
     - 16 ``clk_core`` cycles
     - Assert it first after power-up, and later only together with the
       three below. Release it on one ``clk_core`` edge chip-wide.
   * - ``core_rst_n``
     - ``clk_core``
     - 16 ``clk_core`` cycles
     - Assert it alone at any time. A start capture that it meets waits
       for the release. A start readback ends with SLVERR when it is
       sampled low at the ``clk_core`` edge before the ``clk_q`` edge
       that takes the start (interface description, section Register
       map, CONTROL bits).
   * - ``s_axil_aresetn``
     - ``clk_h``
     - 4 ``clk_h`` cycles
     - Assert it alone at any time. With ``rst_n`` it may fall up to three
       ``clk_core`` cycles before it and rise up to three after it.
   * - ``m_axis_aresetn``
     - ``clk_q``
     - 4 ``clk_q`` cycles
     - The same as for ``s_axil_aresetn``.

The lengths and rules are those of the interface description (section
Resets). No reset but ``rst_n`` touches the dividers, so the phase of
``clk_h`` and ``clk_q`` survives the other three.

Port budgets
------------

An input budget is the latest time after the clock edge, counted at the
block's mean register arrival, at which the chip may settle the pin. The
earliest is the edge itself (minimum 0). An output budget is the time that
the chip needs from the pin to its capturing edge, and the block changes no
output before the edge. The functional budgets are these
(``constraints/trc_top_func.sdc``, limits in ``signoff/trc_top.limits.toml``).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - ports
     - edge
     - clock
     - input (ps)
     - output (ps)
   * - ``res0_*`` to ``res3_*``
     - south
     - ``clk_core``
     - 423.45 (45%)
     -
   * - ``eval_req_*``, ``eval_rsp_*``
     - west
     - ``clk_core``
     - 612
     - 612
   * - ``rst_n``, ``core_rst_n``
     - north
     - ``clk_core``
     - 470.5 (50%)
     -
   * - ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - north
     - ``clk_core``
     - 235.25 (25%)
     - 235.25 (25%)
   * - ``s_axil_*`` with ``s_axil_aresetn``
     - north
     - ``clk_h``
     - 752.8 (40%)
     - 752.8 (40%)
   * - ``m_axis_*`` with ``m_axis_aresetn``
     - north
     - ``clk_q``
     - 1,882 (50%)
     - 1,882 (50%)

In ``shift`` every port is timed on ``scan_clk`` with 4,000 ps (40%) for
inputs and outputs (``constraints/trc_top_shift.sdc``). Every input is
assumed to be driven as by a ``BUFx2_ASAP7_75t_R``, and every output to carry
5 fF.

The evaluation port's 612 ps (65% of the cycle) in each direction belong to
the chip's evaluation pipeline, so the block registers the request at the west
edge with no logic in front of it and drives the response straight from a
register (specification, section Banks and the evaluation port). On run 11
the response meets this budget at SS with 7.6 ps to spare on
``eval_rsp_rdata[20]`` when the top is timed on the partition's views
(``build/top/signoff/report.json``). In flat timing over both levels the same
output missed it by 0.1 ps in run 11 (``runs/r11_flat_excerpt.txt``); in run 13,
whose setup ECO keeps 20 ps, flat timing passes with +12.0 ps at SS. In run
14 the clock trim brought the partitions' registers to the top's, which moved
the mean arrival over both levels 14 ps earlier, and then sped the clock
branch of the worst response register: the response meets the budget with +8.9 ps on the
partition's views and +5.5 ps in flat timing at SS. In run 16 (release 1.1)
the worst output, ``eval_rsp_rdata[18]``, meets it with +22.3 ps in flat
timing at SS, and the worst path of the block, +19.5 ps, ends at the response
registers' data inputs (``runs/r16_flat_excerpt.txt``,
``build/top/reports/flat/flat_timing_func_SS.rpt``).

Pin placement
-------------

The result buses leave the south edge on M5, 0.576 um apart (12 M5 tracks),
each straight below the partition pin that it drives. In each channel the
order from west to east is ``resN_data[0]`` to ``resN_data[127]``, then
``resN_valid``. The partition's own order is in
``views/trc_channel_pin_order.txt``. The positions below are the pin centres
of run 11 from the die's lower left corner (``build/top/final.def``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - channel
     - partition
     - ``resN_data[0]`` x (um)
     - ``resN_data[127]`` x (um)
     - ``resN_valid`` x (um)
   * - 0
     - ``u_ch0``
     - 13.452
     - 86.604
     - 87.180
   * - 1
     - ``u_ch1``
     - 105.036
     - 178.188
     - 178.764
   * - 2
     - ``u_ch2``
     - 196.620
     - 269.772
     - 270.348
   * - 3
     - ``u_ch3``
     - 288.204
     - 361.356
     - 361.932

Each channel captures the results of one quarter of the cluster. Route the
result bus of quarter N to channel N with bit 0 at its west end, so that the
bus runs north into the block without crossing itself, and place the cluster
so that its four result buses leave it in the same order and at the same
91.584 um pitch. Channel N of the register map and the stream's
``m_axis_tuser`` value N then belong to quarter N.

The evaluation port's 142 pins lie on the west edge on M4, spread from
y = 97.5 um to 182.1 um at the height of the SRAM row. On the north edge (M5)
the register port and ``scan_in*`` lie west of the middle (x = 11.1 to
183.1 um), ``rst_n``, ``core_rst_n``, ``clk_core``, ``scan_clk``,
``test_mode`` and ``scan_en`` at the middle (x = 185.2 to 190.2 um), and the
stream port and ``scan_out*`` east of it (x = 192.7 to 364.1 um). These are
the pin centres of run 11, and the script is ``flow/trc_top_floorplan.tcl``.

Power
-----

The block's supply pins are its M8 and M9 straps, 1.6 um wide, with one
strap of each rail every 10 um and VDD and VSS alternating, over the whole die
(``flow/trc_top_pdn.tcl``). Bumps lie on a 50 um lattice for each rail on
M9, with the VSS lattice offset by 25 um in x and y from the VDD lattice, and
sign-off models each 16 um pad as four feed points on the strap under it
(``flow/trc_top_bumps.toml``, specification section Power grid). The pad
centres of run 11 are these.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - rail
     - pads
     - x (um)
     - y (um)
   * - VDD
     - 21
     - 37.731 + 50k, k = 0 to 6
     - 53.815, 103.815, 153.815
   * - VSS
     - 32
     - 12.731 + 50k, k = 0 to 7
     - 28.815, 78.815, 128.815, 178.815

The requirements allow a static IR drop of 3% per rail for the block (section
Targets), and the two levels share it out, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share
     - measured
   * - ``trc_top``
     - 2.5%
     - 1.32% VDD, 1.07% VSS, bumps as sources (run 11, estimate)
   * - ``trc_channel``
     - 0.5%
     - 0.264% (run 10)
   * - chip, ahead of the bumps
     - none
     -

The block's analysis holds the bumps at the nominal supply, so none of the 3%
is left to the chip. Any drop in the package, the bumps or the chip's own grid
comes on top of it and must be budgeted by the chip.

Scan
----

A copy has 15 scan chains, each on one clock tree and with no lockup latch.
Chains 0 to 2 are the top's, and chain ``3 + 3c + k`` is chain ``k`` of
partition ``c`` (interface description, section trc_top ports). From release
1.1 on, the top's chains run in the order of the clock tree: the registers of
one clock leaf follow each other, and the leaves follow their branches
(``flow/trc_top_scan_order.tcl``). The order is written to
``build/top/scan_chains.txt``, one register a line from ``scan_in`` to
``scan_out``, and it changes with every build of the top. The lengths and
inversions are those of ``make scan-flush`` on the final databases of run 16
(release 1.1), the same as run 14's: the restitching keeps each chain's
registers.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - ``scan_in`` / ``scan_out``
     - tree
     - flops
     - end to end
   * - 0
     - top ``clk_core``
     - 4,001
     - inverting
   * - 1
     - top ``clk_h``
     - 506
     - not inverting
   * - 2
     - top ``clk_q``
     - 351
     - inverting
   * - 3, 6, 9, 12
     - partition ``clk_core``
     - 4,926
     - not inverting
   * - 4, 7, 10, 13
     - partition ``clk_h``
     - 36
     - not inverting
   * - 5, 8, 11, 14
     - partition ``clk_q``
     - 24
     - not inverting

A load therefore takes 4,926 ``scan_clk`` cycles, 49.3 us at 100 MHz. Only
the two modes below are constrained. Change ``test_mode`` only while
``clk_core`` and ``scan_clk`` are both low.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` runs, ``scan_clk`` held low
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` runs through the root clock mux, ``clk_core`` held low,
       every clock gate open

Spare cells for metal-only fixes
--------------------------------

Both levels hold spare cells from release 1.3 on (specification, section
"Spare cells"), so that a late fix in logic can be made in metal only. The
partition's spares are in its GDS, so each of its four copies in the top
holds them, and a fix inside the partition changes all four copies alike.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - area
     - radius
   * - ``trc_channel``
     - 55 (18 over channel control, change coder and packer)
     - 660 and 55 tie cells
     - 79.4 um2
     - every logic cell within 15 um of a cluster
   * - ``trc_top``
     - 68 (13 over register port, readback control and decompressor)
     - 816 and 68 tie cells
     - 98.1 um2
     - every logic cell within 25 um of a cluster

Each cluster ``NN`` lies in one cell row: ``spare_NN_nand2_0`` and ``_1``
(NAND2x1), ``spare_NN_nor2_0`` and ``_1`` (NOR2x1), ``spare_NN_inv_0`` and
``_1`` (INVx1), ``spare_NN_aoi21_0``, ``spare_NN_oai21_0``,
``spare_NN_ao22_0`` (AO22x1: a 2:1 mux with one of the inverters, since the
kit's library has no mux cell), ``spare_NN_xor2_0`` (XOR2x2),
``spare_NN_buf_0`` (BUFx2) and ``spare_NN_sdfh_0`` (SDFHx1: LVT in the
partition, RVT at the top, as each level's registers), all RVT otherwise,
and the tie cell ``spare_NN_tie`` (TIELOx1), whose net ``spare_NN_low``
holds every spare input of the cluster low. Outputs are open. The spares are
FIRM and dont_touch, and no scan chain or clock tree reaches them.

A fix finds them by name: ``get_cells spare_*`` in OpenROAD or OpenSTA,
``get_cells spare_*_nand2_*`` for one kind, and the cluster nearest a point
by the cells' locations in the routed database. To use a spare, take the
dont_touch off the cell and its cluster's tie net, move its inputs from the
tie net to the fix's nets and connect its output, then route the changed
nets (global route incremental, the wires of each changed net destroyed,
detailed route) and stream the GDS again; the cell's place and the base
layers stay. A spare flop's clock pin must be moved from the tie to a clock
leaf of its clock, and it joins no scan chain unless the fix restitches one.
The floorplan checks (``scripts/check_floorplan.tcl``,
``scripts/top_check_floorplan.tcl``) count the spares by kind, and will
report a used spare as a fault of its cluster.

Routing over the block
----------------------

The top routes signals on M2 to M7 and the partitions on M2 to M6 (run 11 and
run 10, limits in ``signoff/trc_top.limits.toml``). The power grid has M5 and
M6 straps over the whole top region, M7 straps over the whole core and M8 and
M9 straps over the whole die (``flow/trc_top_pdn.tcl``). Route no chip signal
over the block on any layer, and connect to its supply only through the bumps.

Estimates
---------

The SRAMs have a typical-only Liberty view, which the SDC derates by 10% early
and late at every corner (``constraints/trc_top_func.sdc``). The figures that
rest on it are estimates:

* the slack of every path to or from an SRAM pin at SS and FF, among them the
  evaluation port's read in cycle 2 and the bank writes,
* the top's IR drop (1.32% VDD, 1.07% VSS) and the bank stacks' 18.6 mA a
  rail and 2.5 mA per um of strap width (run 11, ``make top-bank-current``,
  specification section Power grid),
* the top's power of 127.1 mW in the workload, of which 120.5 mW is in the
  partitions and SRAMs and 6.63 mW in the top's own cells (run 16,
  ``build/top/signoff/report.json``; run 14: 127.2 mW and 6.75 mW).

Open items
----------

* Margins in release 1.1 (run 16): the flat skew at SS is 9.5 ps under its
  limit, the top's hold at FF +5.0 ps and flat setup at SS +19.5 ps (run 14:
  3.8, +4.2 and +5.5 ps). The flat setup across the partition pins is +40.5 ps
  at SS (run 14: +46.8 ps), on paths from the evaluation-result input ports.
* Neither the kit nor the specification gives a current-density limit, so the
  strap current at the bank stacks is reported but not judged.
* Release 1.1's top has 1,042 hold buffers, 18 of them at scan inputs (run
  14: 8,509 and 6,362, ``scripts/top_hold_buffers.tcl``), and 3,736.7 um2 of
  cells (run 14: 4,417.1 um2).
* The ``trc_top`` Liberty views time the register and stream ports against
  one ``clk_core`` cycle, because a timing model carries no divided clock.
* The hand-off SDC fits one netlist. Write it again after every change of the
  layout, since the register nearest the mean arrival moves.
* No scan capture mode is constrained, only shift.

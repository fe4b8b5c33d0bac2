Amadora-TRC specification
=========================

Amadora-TRC is the trace sampler of one cluster of emulation processors. Each
of its four channels takes one 128-bit evaluation result per ``clk_core``
cycle, keeps the bits that the step's probe-map entry selects, codes them
against the previous step and packs the records into two on-block SRAM banks.
A host reads a stopped channel back over a 64-bit AXI4-Stream, on which the
block rebuilds every probed vector. The same banks serve the evaluation
pipeline as scratch memory through a fixed-latency port, which always wins.

The block has two levels. The channel partition ``trc_channel`` is hardened
once and placed four times (``u_ch0`` to ``u_ch3``). The top ``trc_top``
holds the 12 SRAMs, the bank arbiter, the evaluation port, the readback path
and the AXI4-Lite register port. Ports, registers and the outcome of every
meeting of requests are given in the interface description. This page
defines the data path, the formats and the clocking behind them.

Parameters
----------

========================= ============ ===============================================================
name                      value        meaning
========================= ============ ===============================================================
``PROBE_BITS`` (P)        64           probed bits per step and channel, 48 to 72 in steps of 8
map bits                  P/8          one bit for each byte of the probed vector
record                    P/8 to 9P/8  map, then the nonzero bytes
lane FIFO                 8 words      one for each lane, two lanes a channel
holding buffer            4 words      one for each bank, at the top
window                    2 to 512     words of one channel's bank pair
========================= ============ ===============================================================

``PROBE_BITS`` is set in ``trc_pkg`` and is the only sizing parameter.

Capture data path
-----------------

Steps and the probe map
~~~~~~~~~~~~~~~~~~~~~~~

The result bus is registered at the partition pins. A step is a cycle with
``res_valid`` at 1 while the channel captures. Steps are counted from the
start of the capture, and step ``s`` uses probe-map entry ``s mod
MAP_LENGTH``. For each step the partition reads its entry from the channel's
256x128 probe-map SRAM at the top (``map_addr``, ``map_read``) and gets it back
three cycles later (``map_data``). The result waits in a delay line until the
network controls derived from its mask are ready. Bit ``i`` of the mask
selects bit ``i`` of the result.

Mask compactor
~~~~~~~~~~~~~~

The compactor forms the probed vector ``v``. Bit ``j`` of ``v`` is the ``j``-th
selected result bit, counted from bit 0 upwards, for ``j`` below P. If the mask
selects fewer than P bits, the upper bits of ``v`` are 0. If it selects more,
the selected bits beyond the P-th are dropped and the sticky mask_overflow flag
is set. Only captured steps set the flag: the step that ends a capture on a full
window does not.

The network is a compress network of seven stages. A selected bit at position
``i`` must move down by ``z(i)``, the number of unselected bits below ``i``.
Stage ``k`` (``k`` = 0 to 6) moves every bit whose ``z`` has bit ``k`` set down
by ``2^k`` positions. Taking the stages lowest first, no two bits ever land on
one position. The shift counts ``z`` come from a parallel-prefix count of the
inverted mask, computed on the mask's own pipeline while the data waits.

Change coder
~~~~~~~~~~~~

The coder forms ``d = v XOR p``, where ``p`` is the vector of the previous step
of the same capture, and 0 for its first step. Bit ``b`` of the map (``b`` = 0
to P/8 - 1) is 1 when byte ``b`` of ``d`` (bits ``8b+7`` to ``8b``) is not
zero. The nonzero bytes are gathered to the low end, in ascending byte order.

Record format
~~~~~~~~~~~~~

A record is the map followed by the nonzero bytes of ``d``. Its length is
``L = P/8 + 8 n`` bits, where ``n`` is the number of nonzero bytes.

=============== =============================================================
record bits     contents
=============== =============================================================
0 to P/8 - 1    map, bit ``b`` for byte ``b``
P/8 + 8m to     the ``m``-th nonzero byte of ``d`` (``m`` = 0 to n - 1),
P/8 + 8m + 7    bit 0 of the byte first
=============== =============================================================

Packer and lanes
~~~~~~~~~~~~~~~~

The records of a capture form one bit stream without gaps, the first record's
bit 0 first. Stream bit ``64 w + j`` is bit ``j`` of word ``w``. The packer
emits a word as soon as its 64 bits are complete, so at most two words a cycle.
Word ``w`` goes to lane ``w mod 2``. At the end of a capture the packer flushes
the last partial word, padded with zeros.

Each lane has an 8-word FIFO in the partition. A lane sends a word to the top
when it holds one and has a credit. It starts with 4 credits (the depth of the
bank's holding buffer), spends one for each word sent, and gets one back for
each ``cap_credit`` pulse, which the top sends when a word leaves the holding
buffer for the bank. The credit round trip is 4 cycles, so a lane can send one
word every cycle.

Capture window
~~~~~~~~~~~~~~

WINDOW_BASE and WINDOW_LENGTH are even numbers of words and are latched at the
start of the capture. Word ``w`` of the capture is written to address
``WINDOW_BASE/2 + floor(w/2)`` of bank ``2c + (w mod 2)``. A start is refused
when ``WINDOW_BASE + WINDOW_LENGTH`` is above 512, so the window never wraps.

A step is admitted only if its record and the final flush still fit in the
window:

``B + L <= 64 x WINDOW_LENGTH``

where ``B`` is the number of stream bits written before the step. The first
step that fails this test ends the capture, and it is not captured. The last
word therefore never leaves the window, and the capture always ends on a whole
step. A record that fills the window exactly is admitted. Bank addresses inside
the window beyond the last written word keep whatever they held. For example,
at P = 64 with 24-bit records and a window of 512 words,
1,365 steps are captured (32,760 bits) in 512 words.

A step is lost when either lane FIFO lacks room for the words that the step
would complete. The step is not captured, overflow is set and the capture ends
on the previous step.

End of a capture
~~~~~~~~~~~~~~~~

A capture ends at a window-full step, a lost step, a stop command or
``s_axil_aresetn``. The packer then flushes its last partial word, the lanes
drain to the banks, and once every credit has come back the partition copies
the step count and the word count into its ``clk_q`` capture descriptor and
reports the state DONE. The flags reach STATUS through ``ctl_overflow`` and
``ctl_mask_overflow``.

Banks and the evaluation port
-----------------------------

Each channel has two 256x64 banks, lane 0 on bank ``2c`` and lane 1 on bank
``2c + 1``. The part of a bank pair outside a channel's window is evaluation
scratch. Each bank serves one access a cycle, in this order of priority:

1. the evaluation port,
2. a capture write from the bank's holding buffer,
3. a readback read.

The evaluation port has a fixed latency of four cycles.

===== ========== ===========================================================================
cycle place      action
===== ========== ===========================================================================
0     west pins  the request arrives 612 ps after the edge and is registered, with no logic in front
1     spine      bank decode and priority mux, to the macro pins before the next edge
2     bank       SRAM read, into the bank's output register
3     spine      bank select back to the response register at the west edge
4     west pins  ``eval_rsp_valid`` and ``eval_rsp_rdata`` leave the response register
===== ========== ===========================================================================

An evaluation write inside the latched window of a channel that holds an unread
capture sets that channel's collision flag. Because a capture word can wait up
to about 11 cycles in its lane, the order of an evaluation write and a capture
word on one address is free as seen from the ports.

Evaluation bound
~~~~~~~~~~~~~~~~

The worst record at P = 64 is 72 bits, so a channel needs 1.125 words a step,
or 0.5625 words a cycle for each bank (0.633 at P = 72). The bound of at most
12 evaluation accesses to one bank in any 36 consecutive cycles leaves a bank
24 free cycles in every 36. A burst of 12 adds at most 6.75 words to one lane
(7.6 at P = 72), and the 4-cycle credit round trip lets about 2 more gather
before the credits return. The bank's 4 holding words and the lane's 8 FIFO
words absorb them, and in the following 24 cycles the lane drains at one word a
cycle against 0.5625 in, which removes 10.5 words. Capture is therefore
lossless within the bound. The margin is small: with worst-case records and the
burst placed at each of the 36 phases, a lane FIFO held at most 7 of its 8 words
at P = 64, and all 8 at P = 72.

Readback
--------

A readback is started by a register write for a channel in DONE. At the start
the top latches the channel's descriptor (step count, word count) and the
window that the capture latched, so a later ``core_rst_n`` cannot change where
the readback ends. It keeps that copy until the readback ends or a capture
starts on the channel: once ``core_rst_n`` has cleared the partition's
descriptor, a readback that ``m_axis_aresetn`` abandons leaves the channel in
DONE, and it can be read again. The bank
reader (``clk_core``) fetches words ``0`` to ``WORD_COUNT - 1`` from the bank
pair into a prefetch buffer, giving way to evaluation traffic and to capture
writes of other channels. When ``core_rst_n`` clears reads in flight, the
reader issues them again after release.

The decompressor (``clk_q``) takes one record per ``clk_q`` cycle. It reads the
map, takes one byte for each map bit that is 1, places the bytes by the map,
XORs the result with the previous vector (0 for the first step) and sends the
vector on ``m_axis_tdata``, zero-extended to 64 bits, with ``m_axis_tuser`` set
to the channel. At P = 72 a vector takes two beats, bits 63 to 0 first. It
sends exactly STEP_COUNT steps and sets ``m_axis_tlast`` on the last beat. Bits
past word WORD_COUNT - 1 read as 0, and stored words after the last step are
not read. The decompressor needs at most 1.27 words a ``clk_q`` cycle and the
reader can supply far more, so with ``tready`` held at 1 the port sends one
beat each ``clk_q`` cycle.

Clocks
------

=========== =========== ========== =============================================================
clock       source      period     what runs on it
=========== =========== ========== =============================================================
clk_core    port        941 ps     capture pipeline, FIFOs, banks, arbiter, evaluation port,
                                   bank reader
clk_h       divider     1,882 ps   AXI4-Lite port, control and status registers
clk_q       divider     3,764 ps   decompressor, AXI4-Stream port, capture descriptors
scan_clk    port        10 ns      scan shift only
=========== =========== ========== =============================================================

There are five dividers, one in each partition and one at the top. Each is a
two-bit counter on ``clk_core`` and two clock gates fed from the level's
``clk_core`` root. ``clk_h`` is the gate opened when the count is even and
``clk_q`` the gate opened when it is 0, so a divided clock is a gated copy of
``clk_core`` and arrives one gate delay after it. The count is held at 0 by
``rst_n``, and both gates are held open while ``rst_n`` is asserted. All three
clocks then run at the ``clk_core`` rate during that reset, so every
synchronous reset acts.

Exactly two registers lie between the ``rst_n`` pin and each divider: the top's
input register, then either the partition's pin register or a second top
register. Let edge 0 be the first ``clk_core`` edge at which ``rst_n`` is
sampled high. The dividers leave reset at edge 1, and ``clk_h`` and ``clk_q``
first rise at edge 2. From there ``clk_h`` rises every second edge and
``clk_q`` every fourth. Because the chip's clock controller releases ``rst_n``
on one edge at every divider that it feeds, the block's divided clocks are in
phase with those of the register master and the debug link.

Each port reset is registered in its own clock (``s_axil_aresetn`` in
``clk_h``, ``m_axis_aresetn`` in ``clk_q``). The bank reader runs on
``clk_core`` and takes the stream reset from a ``clk_core`` register of the
``clk_q`` one, so the enables of its prefetch slot gates are launched by the
gates' own clock.

In scan shift (``test_mode`` at 1) a clock mux at the top root selects
``scan_clk``, and ``test_mode`` holds the test enable of every clock gate, so
every tree carries ``scan_clk``.

Floorplan
---------

The partition is a rectangle sized from its synthesized cell area for 52%
utilization, with the core 1.08 um inside the outline. At P = 64 this gives
80.2 x 80.2 um. It routes on M1 to M6. The result bus enters on the south
edge, ``res_data[0]`` to ``res_data[127]`` and then ``res_valid`` from west to
east, every 12 M5 tracks (0.576 um); this is the south-edge pin order that
chip integration receives (``views/trc_channel_pin_order.txt``). All
other pins are on the north edge every 4 M5 tracks, with ``clk_core`` at the
middle, the probe-map and control pins west of it (under the probe-map SRAM)
and the lane and descriptor pins east of it (under the bank stack).

The top's die width follows from the partition: four partition widths, three
channels and two side margins. The partitions sit on a 0.432 um grid, where
the placement site (0.054 um) and the M5 pitch (0.048 um) line up, so their
pins stay on the top's tracks. With a partition 80 um wide the pitch is 91.6 um
and each channel 11.6 um, within the 12 um limit. Above the partition row lies
a 10 um spine band, then the macro row (84 um, the height of a probe-map SRAM)
and a 25 um band for the register port and the readback. Above each partition
are its probe-map SRAM, mirrored so its pins face east, and its two banks,
stacked with their pins facing west, with 25 um of logic between them. The
evaluation request and response registers are held against the west edge at
the height of the macro row for global placement. The die is about 376 x
206 um.

Spare cells
-----------

Both levels hold spare cells, so that a late fix in logic can be made in
metal only and the base layers stand. They are planned from what a fix in
control logic takes: an inverted or gated condition, one more term in an
enable, a select, a compare or parity bit, a repeater and one more bit of
state. One cluster holds, in one cell row:

================ ===== ==========================================================
cell             count use in a fix
================ ===== ==========================================================
NAND2x1, NOR2x1  2, 2  gate or combine conditions
INVx1            2     invert a condition, or a select with the AO22x1
AOI21x1, OAI21x1 1, 1  add a term to an enable
AO22x1           1     a 2:1 mux with one of the inverters (the kit's library
                       has no mux cell)
XOR2x2           1     compare or parity bit
BUFx2            1     repeat or delay a signal
SDFHx1           1     a register of the level's own kind (LVT in the partition,
                       RVT at the top), with scan
TIELOx1          1     holds every spare input of the cluster low
================ ===== ==========================================================

The gates are RVT, which leak least. A cluster is 5.35 um wide and 1.443 um2,
of which 1.399 um2 are spares. Every input of a cluster's spares, the flop's
clock, data, scan input and scan enable included, is on its cluster's tie
cell, and every output is open, so no spare joins a scan chain or a clock
tree. The clusters cover the area where the level's logic lies, more densely
over the control logic, so that no logic cell is farther than a planned
radius from a cluster's centre:

=================== ============================ ============================
                    partition                    top
=================== ============================ ============================
clusters            55 (18 over the control      68 (13 over the control
                    logic)                       logic)
control logic       channel control, change      register port, readback
                    coder, packer                control, decompressor
spare area          79.4 um2, 2.0% of the        98.1 um2, 2.6% of the
                    3,946.5 um2 of release 1.2   3,737.1 um2 of release 1.2
radius              15 um (12 um at placement)   25 um (22 um at placement)
=================== ============================ ============================

The top needs more clusters than its area alone asks, because its logic lies
in bands and between the macros over the whole die: on release 1.2's
placement a greedy cover at 22 um took 68 clusters, and 60 clusters placed
farthest first left a cell 24.5 um from the nearest one. The share stays
between 1.5% and 3% of each level's standard-cell area.

A flow stage after repair at global placement and before detailed placement
(``flow/trc_spare_cells.tcl``) legalizes the logic, then chooses the
clusters' centres on it: first those over the control logic, each at the
control cell farthest from the centres so far; then a greedy cover of all
logic, each centre at the 2 um bin whose disc of the placement radius holds
the most logic not yet covered; then any left of the count farthest first.
Each cluster takes free legal sites in the row nearest its centre, and its
cells and tie net are set FIRM and dont_touch, so that detailed placement
legalizes the logic around them and no repair, resizing, Vt swap, power
recovery or buffer removal touches them. Every spare's name starts with
``spare_`` (cluster ``NN``: ``spare_NN_<cell>_<k>``, its tie cell
``spare_NN_tie`` on the net ``spare_NN_low``), so a fix finds them with
``get_cells spare_*``. The
floorplan check of each level measures the count, the mix, the area share,
the ties and the largest distance on the placed and the final database.

Clock tree
----------

Inside a partition the three trees start from one root buffer at the
``clk_core`` pin. The divider's gates hang on that root, so ``clk_h`` and
``clk_q`` reach their registers one gate delay after the ``clk_core`` tree's
first level, and the tree builder's own balancing chain in front of the gates
is removed because it clocked the divided clocks about 200 ps late. The
routed partition has a mean insertion of 178 ps (``clk_core``) and 185 ps
(``clk_h``, ``clk_q``) at SS. That leaves 417 ps and 529 ps of the limits for
the top's trunk, against a planned 130 ps. Clock nets use double spacing. ASAP7
takes only odd multiples of the minimum width on M4 to M6, so they keep the
minimum width.

At the top a trunk runs from the pins at the middle of the north edge, past the
scan mux and the top divider, south to the partition row, and branches to the
four partition clock pins. The top's registers and SRAMs are balanced to the
partitions' registers, so a partition pin is reached earlier than the top's
own sinks by the partition's insertion. The SRAM clock pins are taken off the
tree builder's macro tree and hung on the register tree.

The skew limit is judged on derated arrivals across both levels, and at SS
those come out at about 1.076 (late) and 0.923 (early) times the nominal
ones, so at an insertion near 430 ps the derating alone takes about 65 ps of
the 100 ps, and every register and SRAM of both levels must sit within about
33 ps nominal. After the last routing and the fill, a clock trim
(``flow/trc_top_clock_trim.tcl``) swaps the Vt flavour of clock buffers,
which keeps each footprint and pin, so the wires stand. On the filled
database's extraction it estimates each clock family's skew over both levels
from the top's own sinks and from each partition's clock pin, and swaps the
buffers above the earliest and the latest sink (RVT, LVT and SLVT, from slow
to fast) as long as a swap lowers the worst family's skew and setup stays
met. It then speeds the clock of the worst setup path's launching register
toward 8 ps of slack while the estimated skew stays within 97 ps: the
evaluation port's outputs take their budget from the mean register arrival,
which moves with the partitions once their registers meet the top's. The
SRAMs' branches, the registers that the constraints take as mean-arrival
references and, for a speed-up, the banks' holding registers (whose path to
the SRAM data inputs holds least at FF) are left as they are. In the
release run (run 14) it set five buffers to SLVT, the top's only SLVT cells:
three on the partitions' trunk and two top branches, one of them the
branch of 167 registers that clocks the evaluation port's worst output
register.

Power grid
----------

The 3% drop per rail is shared as 0.5% inside a partition and 2.5% at the top.
A partition has M1 and M2 follow-pin rails (0.018 um), M5 straps (0.12 um, in
pairs every 5.4 um) and M6 straps (0.288 um, every 5.4 um), which are its
supply pins. The top has M1 and M2 rails in its cell rows, M5 (0.12 um, every
2.16 um) and M6 (0.288 um, every 4.32 um) straps over the whole top region,
SRAMs included, M7 straps (0.544 um, every 10.8 um) over the whole core, and M8
and M9 straps (1.6 um, every 10 um) over the whole die. A macro grid joins the
SRAMs' M4 supply stripes to M5 and the partitions' M6 pins to M7. Bumps lie on
a 50 um lattice for each rail on M9, modelled as feed points on the strap under
each 16 um pad (``flow/trc_top_bumps.toml``). A bank stack draws about 10 mA a
rail along 84 um, which the M5 to M7 straps over it carry.

``make top-bank-current`` reads the current and voltage tables of the top's IR
analysis at each bank stack. On the routed top of run 11, each stack draws
18.6 mA a rail, the drop at its pins is at most 0.95% of the supply, and the
most heavily loaded strap segment over a stack carries 2.5 mA per um of width
(M7, VDD). Run 9 gave 18.6 mA, 1.0% and 2.2 mA per um. These figures are estimates, because the SRAM power behind them is
the typical-only Liberty view of the SRAM with the 3.5 mW per bank of the
requirements (section Targets) added, which is also why the current is above
the planned 10 mA. Neither the PDK nor this specification gives a
current-density limit, so the strap densities are reported but not judged.
The drop is held to the top's 2.5% share.

Amadora-TRC interface
=====================

This page gives everything that can be seen at the ports of ``trc_top`` and of
the channel partition ``trc_channel``: the signals, their timing, the register
map and the outcome wherever two requests can meet on one address or resource.
You can verify the block from it alone. The data formats behind the ports
(record, stream word) are defined in the specification (sections *Capture data
path* and *Readback*).

``P`` stands for ``PROBE_BITS``, the probed bits per step, set in ``trc_pkg``.
All resets are synchronous and active low. A signal is sampled at the rising
edge of the clock named in its row.

Clock phase at the boundary
---------------------------

Let edge 0 be the first rising edge of ``clk_core`` at which ``rst_n`` is
sampled high. During reset every divided clock runs at the ``clk_core`` rate.
From edge 2 on, ``clk_h`` rises on edges 2, 4, 6 and so on, and ``clk_q``
rises on edges 2, 6, 10 and so on. A register master and a stream sink that
are released by the same ``rst_n`` edge and divide in the same way are in phase
with the block. You must clock the AXI4-Lite port from such a ``clk_h`` and the
AXI4-Stream port from such a ``clk_q``.

trc_top ports
-------------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

================== ===== ========= ==============================================================
port               dir   clock     function
================== ===== ========= ==============================================================
clk_core           in              1.0625 GHz functional clock (941 ps)
scan_clk           in              100 MHz scan shift clock, selected while ``test_mode`` is 1
rst_n              in    clk_core  block reset and phase reference of ``clk_h`` and ``clk_q``
core_rst_n         in    clk_core  reset of the capture and evaluation logic
test_mode          in              1 in scan shift: selects ``scan_clk``, opens every clock gate
scan_en            in    scan_clk  1 in scan shift
scan_in[14:0]      in    scan_clk  scan chain inputs
scan_out[14:0]     out   scan_clk  scan chain outputs
================== ===== ========= ==============================================================

Chains 0 to 2 are the top's own chains on the ``clk_core``, ``clk_h`` and
``clk_q`` trees. Chain ``3 + 3c + k`` is chain ``k`` of channel ``c``, with
``k`` ordered the same way.

``test_mode`` changes only while ``clk_core`` and ``scan_clk`` are both low.
While it is 1, ``clk_core`` is ignored, and the block serves no request on any
port.

Result buses (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ========= ==============================================================
port               dir   clock     function
================== ===== ========= ==============================================================
res0_data[127:0]   in    clk_core  evaluation result of channel 0
res0_valid         in    clk_core  1 marks a step of channel 0
res1_* .. res3_*   in    clk_core  the same for channels 1 to 3
================== ===== ========= ==============================================================

A step is a ``clk_core`` cycle with ``resN_valid`` at 1. The bus has no
backpressure. Every step of a running capture is either captured or ends the
capture (window full or step lost), so a capture never has gaps.

Evaluation memory port (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ========= ==============================================================
port                 dir   clock     function
==================== ===== ========= ==============================================================
eval_req_valid       in    clk_core  1 for a request
eval_req_write       in    clk_core  1 for a write, 0 for a read
eval_req_addr[10:0]  in    clk_core  ``{bank[2:0], word[7:0]}``, bank = 2 x channel + lane
eval_req_wdata[63:0] in    clk_core  write data
eval_rsp_valid       out   clk_core  1 for the response to a read
eval_rsp_rdata[63:0] out   clk_core  read data
==================== ===== ========= ==============================================================

A request sampled at edge ``t`` is served with a fixed latency. A read's data
is driven from the response register after edge ``t + 3``, so it is sampled by
the pipeline at edge ``t + 4`` with ``eval_rsp_valid`` at 1. A write gives no
response. The port takes one request a cycle and never refuses one. A read
returns the word as written by every request sampled before it.

After ``rst_n``, requests sampled up to edge 0 are ignored, and the one sampled
at edge 1 is served when ``core_rst_n`` is high by edge 0.

Let edge L be the first edge at which ``core_rst_n`` is sampled low, and edge E
the first edge after it at which ``core_rst_n`` is sampled high. Requests
sampled from L to E are ignored (no write, no response). Reads sampled at
L - 2 and L - 1 give no response, and writes sampled there are done. Reads
sampled at L - 4 and L - 3 respond as usual. The request sampled at E + 1, the
first cycle after the reset, is served normally.

AXI4-Lite register port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axil_awaddr[15:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``,
``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``,
``bready``, ``araddr[15:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
``rresp[1:0]``, ``rvalid``, ``rready`` and ``s_axil_aresetn``, all on
``clk_h``, following AXI4-Lite. AW and W may come in either order or together.
The port takes one transaction at a time. When a read and a whole write (AW and
W both received) are waiting at one edge, the write is taken first. A read that
waits beside a write of which only AW or only W has arrived is taken, and the
write is taken once it is whole. AW, W and
AR each have a holding register for one transfer. Its ready is 0 from the edge
that accepts a transfer up to the edge that takes the response of that
transaction (``bvalid`` and ``bready`` for AW and W, ``rvalid`` and ``rready``
for AR), and 1 after that edge, so the next transfer on that channel can be
accepted at the following ``clk_h`` edge. Responses are OKAY (0) or SLVERR (2).
The port leaves reset on the first ``clk_h`` edge at which ``s_axil_aresetn``
is sampled high, and an AWVALID, WVALID or ARVALID driven after that edge is
accepted. ``bvalid`` and ``rvalid`` are 0 from the first edge at which
``s_axil_aresetn`` is sampled low.

AXI4-Stream readback port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ========= ==============================================================
port               dir   clock     function
================== ===== ========= ==============================================================
m_axis_tdata[63:0] out   clk_q     probed vector of one step, zero-extended (P = 72: two beats)
m_axis_tvalid      out   clk_q
m_axis_tready      in    clk_q
m_axis_tlast       out   clk_q     1 on the last beat of the readback
m_axis_tuser[1:0]  out   clk_q     the channel being read back
m_axis_aresetn     in    clk_q     reset of the readback path
================== ===== ========= ==============================================================

A readback sends exactly one beat for each captured step (two beats each when
P is above 64, low 64 bits first), in step order, and ends with ``tlast``. A
capture of zero steps sends nothing. Once ``tvalid`` is 1 the beat stays
unchanged until it is taken. ``tvalid`` is 0 from the first edge at which
``m_axis_aresetn`` is sampled low.

Register map
------------

Every register is 32 bits wide. Reserved bits read 0. A read of an address
that is not listed returns 0 with OKAY, and a write to one is ignored with OKAY.
Channel ``c`` has its registers at ``0x1000 + 0x100 c`` and its probe map at
``0x8000 + 0x1000 c``.

============ ================ ==== ======================================================================
offset       name             type description
============ ================ ==== ======================================================================
0x0000       ID               RO   0x54524301
0x0004       PARAMS           RO   [7:0] P, [11:8] channels (4), [23:16] FIFO words a lane (8)
0x0008       READBACK         RO   [0] busy, [2:1] channel being read back (valid while busy is 1)
ch + 0x00    CONTROL          WO   [0] start capture, [1] stop capture, [2] start readback
ch + 0x04    STATUS           RO   [1:0] state, [4] overflow, [5] mask_overflow, [6] collision,
                                   [7] window_error
ch + 0x08    MAP_LENGTH       RW   [8:0] probe-map entries in use, 1 to 256 (reset 256)
ch + 0x0C    WINDOW_BASE      RW   [9:0] first word of the capture window, bit 0 reads 0 (reset 0)
ch + 0x10    WINDOW_LENGTH    RW   [9:0] words in the window, bit 0 reads 0, 2 to 512 (reset 512)
ch + 0x14    STEP_COUNT       RO   [12:0] steps captured, valid in state DONE and READBACK
ch + 0x18    WORD_COUNT       RO   [9:0] words written (0 for a capture of no steps), valid in
                                   state DONE and READBACK
pm + 16e+4k  MAP entry e      RW   word k (bits 32k+31 to 32k) of probe-map entry e, 0 to 255
============ ================ ==== ======================================================================

A write to WINDOW_BASE or WINDOW_LENGTH stores bits [9:1] and clears bit 0.
``wstrb`` selects the bytes that a register write changes, and the range
checks apply to the merged value. A MAP_LENGTH write of 0 or above 256, and a
WINDOW_LENGTH write below 2 or above 512, ends with SLVERR and changes nothing.
Writes to read-only registers are ignored with OKAY, CONTROL reads 0, and
address bits [1:0] are ignored. While a readback runs, STEP_COUNT and
WORD_COUNT show the values it latched.

Channel states (STATUS[1:0]):

===== ========== ===============================================================================
value name       meaning
===== ========== ===============================================================================
0     IDLE       no unread capture
1     CAPTURE    a capture runs, or has stopped and its last words are still being written
2     DONE       the capture is complete and unread, STEP_COUNT and WORD_COUNT are valid
3     READBACK   the capture is being sent on the stream
===== ========== ===============================================================================

CONTROL bits act as follows. Only bits [2:0] are read, and only when
``wstrb[0]`` is 1, so bits [31:3] are ignored and a write with ``wstrb[0]`` at
0 gives no command, with OKAY (0x9 starts a capture, and 0x8 does nothing).
Only one of bits [2:0] may be set, and a write with more than one ends with
SLVERR and does nothing.

* Start capture is taken in IDLE and DONE when WINDOW_BASE + WINDOW_LENGTH is
  at most 512. It clears the channel's flags and counts, discards an unread
  capture, latches the window and MAP_LENGTH, and the state becomes CAPTURE
  before ``bvalid`` rises. The state is checked first: a start in CAPTURE or
  READBACK ends with SLVERR and does nothing, whatever the window. In IDLE or
  DONE, a start with a window past word 511 ends with SLVERR, sets
  window_error and leaves the state as it was. When ``core_rst_n`` is sampled
  low at any edge from the write's acceptance to the edge before the one that
  launches ``bvalid``, the start waits for the release and is then taken, so
  the state is CAPTURE when ``bvalid`` rises. A ``core_rst_n`` first sampled
  low at that edge or later ends the capture like any other.
* Stop capture in CAPTURE ends the capture on a whole step. In any other state
  it is ignored with OKAY.
* Start readback is taken in DONE while no other readback runs, and the state
  becomes READBACK before ``bvalid`` rises. In any other case it ends with
  SLVERR and does nothing. While ``m_axis_aresetn`` is asserted, ``bvalid`` of
  a start readback waits for its release. When the readback ends, the channel
  is IDLE.
* A start readback takes its channel's capture at the first ``clk_q`` edge D
  after edge H + 2, where H is the ``clk_h`` edge at which the port takes the
  write: the later of the edge that accepts it (the later of AW and W) and the
  R handshake of a read that the port is still answering. D is H + 4 when H is
  a ``clk_q`` edge, and H + 6 otherwise. When ``core_rst_n`` is sampled low at
  edge D - 1, the start ends with SLVERR and does nothing. A ``core_rst_n``
  first sampled low at D or later leaves the capture in place, and the
  readback runs to its end. A start that ``m_axis_aresetn`` holds back keeps
  the capture from D in the same way, and is decided at the first ``clk_q``
  edge R that samples ``m_axis_aresetn`` high, with R - 1 in place of D - 1.
  When it then ends with SLVERR, the capture stays in DONE.

Writes to MAP_LENGTH, WINDOW_BASE, WINDOW_LENGTH and to the probe map, and
reads of the probe map, end with SLVERR while the channel is in CAPTURE (a read
then returns 0). Probe-map writes go through one 128-bit staging register shared
by all channels. A write of word ``k`` places the bytes that ``wstrb`` selects
into bits ``32k+31`` to ``32k`` of the staging register, and a write of word 3
then writes all 128 bits to entry ``e`` of that channel's map. Load an entry by
writing words 0, 1, 2 and 3 in that order. A read returns the stored entry's
word ``k``.

Flags (STATUS[7:4]) are sticky and are cleared by the next start that is taken.
overflow is set when a step is lost because a lane of the write FIFO had no
room; the capture then ends on the previous step. mask_overflow is set when a
captured step's mask selects more than P bits; the capture keeps the lowest P
and goes on. A lost step, or the step that ends a capture on a full window,
does not set it. collision is set when an evaluation write lands inside the
window of the channel while it holds an unread capture (states CAPTURE, DONE
and READBACK). window_error is set by a start refused for its window.

Capture boundaries
------------------

A step sampled at or after the ``clk_core`` edge that launches ``bvalid`` of the
start write (the ``clk_h`` edge after which it is 1) belongs to the capture, as
long as it fits. A step
sampled before the start's AW and W handshakes does not. Whether a step sampled
in between belongs to it is free, so send none there if the first step must be
known. Likewise, no step sampled after the edge that launches ``bvalid`` of a stop
write is captured,
every step sampled before the stop's handshakes is (as long as it fits), and the
steps in between are free. STEP_COUNT always tells how many were taken, and
they are consecutive.

A capture ends at the first of these:

* a step whose record, with the final flush, would not fit in the window
  (the capture ends before that step; no flag),
* a stop command,
* a step that is lost because a FIFO lane is full (overflow),
* ``s_axil_aresetn`` (the capture stops as on a stop command).

Where requests meet
-------------------

========================================================== ===============================================================================
case                                                       outcome
========================================================== ===============================================================================
evaluation access and capture write on one bank, one cycle the evaluation access is served, the capture word waits in its holding buffer
evaluation access and readback read on one bank, one cycle the evaluation access is served, the readback read waits
capture write and readback read on one bank                cannot happen: a channel never captures and reads back at once
evaluation write and capture word on one address           order free, and collision is set (the word may be either value)
evaluation write inside a window with an unread capture    written, and collision is set; readback still ends after STEP_COUNT steps
evaluation read inside a window                            returns the word as stored at that time; no flag
probe-map access while the channel captures                SLVERR, no effect, read data 0
readback start while the channel captures                  SLVERR, no effect
capture start while the channel captures or reads back     SLVERR, no effect
capture start (IDLE or DONE) with window past word 511     SLVERR, window_error set
capture that reaches the end of its window                 ends on the last step that fits with its flush; the last word stays inside
second readback start while one runs (any channel)         SLVERR, no effect
read and write at one AXI4-Lite edge                       the write is taken first
========================================================== ===============================================================================

Readback always ends. It sends STEP_COUNT steps, as latched at its start, and
the last carries ``tlast``. If the stored words run out early (an evaluation
write has damaged a record), the missing bits read as 0. Words left over after
the last step are not read.

Resets
------

============== =========== ==================================================================== ======================
reset          clock       what it clears                                                       minimum length
============== =========== ==================================================================== ======================
rst_n          clk_core    everything, and the five dividers (assert with all three below)      16 clk_core cycles
core_rst_n     clk_core    capture pipelines, FIFOs, holding buffers, bank arbiter,             16 clk_core cycles
                           evaluation port, capture descriptors, collision flags; every
                           channel goes to IDLE except one whose readback has started,
                           which stays in READBACK, or in DONE once m_axis_aresetn has
                           abandoned the readback, until its readback ends or a capture
                           starts on it
s_axil_aresetn clk_h       register port, every clk_h register (MAP_LENGTH, window,             4 clk_h cycles
                           staging, flags); a running capture stops and ends in DONE, an
                           unread capture stays in DONE and a readback goes on
m_axis_aresetn clk_q       decompressor, stream port and bank reader; a readback in             4 clk_q cycles
                           progress is abandoned and its channel returns to DONE
============== =========== ==================================================================== ======================

After power-up the block must first go through ``rst_n``. Each of the other
three resets then clears only what its row names. A reset shorter than its
minimum leaves the block in an unknown state.
``s_axil_aresetn`` and ``m_axis_aresetn`` change only at edges of their own
clocks, so with ``rst_n`` they may fall up to three ``clk_core`` cycles before
it and rise up to three cycles after it. No
reset but ``rst_n`` touches the dividers, so the phase of ``clk_h`` and
``clk_q`` survives the other three. When ``core_rst_n`` is asserted alone
during a readback, the readback goes on: its bank reader drops the reads that
were in flight and issues them again after release, and the stream still ends
after the latched STEP_COUNT.

Evaluation bound
----------------

Capture is lossless while the evaluation port makes at most 12 accesses to any
one bank in any 36 consecutive ``clk_core`` cycles. Beyond that a step can be
lost, which sets overflow and ends the capture on a whole step.

trc_channel ports
-----------------

Every port except ``clk_core``, ``test_mode``, ``scan_en`` and the scan ports
is driven by, or goes only to, a flip-flop of the partition.

===================== ===== ========= ==============================================================
port                  dir   clock     function
===================== ===== ========= ==============================================================
clk_core              in              clk_core, or scan_clk in scan shift
rst_n                 in    clk_core  block reset, one register after the top pin
core_rst_n            in    clk_core  core reset, one register after the top pin
h_rst_n               in    clk_h     register port reset, one register after the top pin
test_mode             in
scan_en               in    clk_core
scan_in[2:0]          in    clk_core  chains on the clk_core, clk_h and clk_q trees
scan_out[2:0]         out   clk_core
res_data[127:0]       in    clk_core  result bus
res_valid             in    clk_core
map_addr[7:0]         out   clk_core  probe-map entry for the next step
map_read              out   clk_core  1 reads entry map_addr
map_data[127:0]       in    clk_core  the entry, sampled three edges after the edge that launches map_read
cap_data0[63:0]       out   clk_core  lane 0 capture word (even words)
cap_valid0            out   clk_core
cap_credit0           in    clk_core  one pulse a freed lane 0 holding slot
cap_data1[63:0]       out   clk_core  lane 1 capture word (odd words)
cap_valid1            out   clk_core
cap_credit1           in    clk_core
ctl_valid             in    clk_h     control write
ctl_addr[1:0]         in    clk_h     0 command, 1 map length, 2 window length
ctl_wdata[9:0]        in    clk_h     command: [0] start, [1] stop
ctl_state[1:0]        out   clk_h     0 idle, 1 capture, 2 done
ctl_overflow          out   clk_h
ctl_mask_overflow     out   clk_h
desc_valid            out   clk_q     the descriptor holds a finished capture
desc_step_count[12:0] out   clk_q
desc_word_count[9:0]  out   clk_q
===================== ===== ========= ==============================================================

The capture descriptor carries the counts that the readback needs and no
flags. ``ctl_overflow`` and ``ctl_mask_overflow`` are the flags of the running
or last capture, cleared by a start, ``h_rst_n`` and ``core_rst_n``. The
register port samples them in ``clk_h`` and keeps the sticky STATUS[4] and
STATUS[5]: a flag that rises sets its copy, and only a start taken and
``s_axil_aresetn`` clear it.

The partition's control and capture timing, as its own bench checks it:

* A start sampled on ``ctl_*`` at ``clk_h`` edge A takes steps from edge A+1.
  A stop, or ``h_rst_n``, sampled at edge S keeps the step sampled at S as the
  last one, if it fits.
* A step sampled at edge t launches ``map_read`` at edge t+1 for entry
  ``s mod MAP_LENGTH``, where s counts the steps of the capture. No other
  edge launches one, except that the steps behind one that a full window
  refuses may still read their entries, in order.
* ``ctl_state`` reads CAPTURE from the second ``clk_h`` edge after a start,
  and DONE only when every word has left on ``cap_data0`` and ``cap_data1``
  and the pipeline is empty. A start sent at the first ``clk_h`` edge after
  DONE therefore captures only its own steps.
* ``desc_valid`` is 1, with the capture's counts, from the second ``clk_q``
  edge after DONE, and 0 from the second ``clk_q`` edge after a start.
* A start with no map-length or window-length write before it reuses the
  stored values. The top never writes either length while the partition
  captures.

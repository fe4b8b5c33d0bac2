Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and read a second time later. Each row is a case
that failed on the plan as written, with the fix now in the specification and
what covers it: a run of the testbench of ``trc_top`` (named by its plusarg,
``test=NAME``, and run at both levels by the sign-off check ``bench``), a
check of the ``signoff`` command, one of the project's own scripts (by its
make target) or a run record in ``runs/``. Where nothing judges the fix, the
row says so.

The bench runs passed in the sign-off runs of both levels (run 10 and run 11).
At the routed top, ``grid`` and ``ir`` with the bumps as sources pass (R9, S3).
The flat timing and the clock reports across the levels pass on the release
run (run 14): skew, insertion and the cross-ratio difference at SS and FF
(R10).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 512-word capture of 72-bit records fills every address of both
       banks. A scratch write at cycle 300 to bank 0, address 100 overwrites
       capture word 200, and every later vector is rebuilt wrongly with no
       flag.
     - high
     - Each channel has a capture window (base and length). Scratch lies
       outside it. An evaluation write inside a window that holds an unread
       capture sets the sticky collision flag.
     - bench ``test=workload`` (scratch traffic beside a full-window
       capture, trace and scratch both checked) and ``test=collision`` (one
       write inside the window, flag checked)
   * - R2
     - Evaluation reads hold bank 0 for seven cycles while capture word 40
       waits. An evaluation write to the same address, later at the pins, is
       written first and then overwritten by the capture word.
     - medium
     - The order of an evaluation write and a capture word on one address is
       free as seen from the ports, and the collision flag reports it.
     - bench ``test=collision`` (an evaluation write on a waiting capture
       word, either value accepted, flag required)
   * - R3
     - A throughput figure on probed bits reads 272 at P = 64 for a design
       that takes one step a cycle, so it can never reach 544.
     - medium
     - capture_gbps counts 128 result bits for each step captured without
       loss.
     - bench ``test=workload`` prints ``FIGURE capture_gbps``, and the
       sign-off check ``goals`` holds bench_capture_gbps to 544 or more
       (544.1 in ``runs/r09_top_signoff.txt``)
   * - R4
     - Twenty-four back-to-back evaluation accesses to bank 0 and 48 idle
       cycles are a third of the cycles, yet put 13.5 words into an 11-word
       lane.
     - medium
     - The bound is at most 12 accesses to one bank in any 36 cycles. The
       holding buffer is as deep as the credit round trip (4). A step lost
       beyond the bound sets overflow and ends the capture on a whole step.
     - bench ``test=workload`` (worst-case records at the bound, no loss)
       and ``test=overload`` (beyond the bound, overflow and a clean end)
   * - R5
     - At P = 64 with 24-bit records, step 1,366 completes word 511 and leaves
       16 bits. The flush then writes word 512, which wraps to address 0 of
       bank 0 and destroys step 0.
     - high
     - A step is admitted only if its record and the final flush fit in the
       window.
     - bench ``test=window_end`` (word 0, 1,365 steps, 512 words)
   * - R6
     - The top had only clk_core and rst_n, so its clk_q phase was unrelated to
       the debug link's, and one cycle of offset breaks the stream's 50%
       budget.
     - high
     - The release of rst_n is the phase reference. Exactly two registers lie
       from the pin to each of the five dividers, and the specification gives
       the edge on which clk_h and clk_q first rise.
     - ``make fourstate`` (``tests/fourstate``: all five dividers in phase
       and the first edge of ``clk_h`` and ``clk_q``), bench
       ``test=block_reset`` (the bench's agents take their phase from
       ``rst_n``)
   * - R7
     - rst_n falls with BVALID due, so the write's response is never sent
       while s_axil_aresetn stays high. Keeping the ports out of rst_n fails
       too, because open divider gates sample AWVALID twice a host cycle.
     - high
     - rst_n is the block reset, asserted only with the resets of the register
       master and the debug link. core_rst_n resets the capture and
       evaluation logic alone, and no other reset touches the dividers.
     - bench ``test=core_reset``, ``test=axil_reset``, ``test=axis_reset``
       (each reset alone in mid-traffic, an access in the first cycle after)
       and ``test=block_reset`` (all four at minimum length from a random
       state, over the four ``clk_core`` offsets of a ``clk_q`` cycle)
   * - R8
     - A register behind a clock gate enabled by its load pulse gets no edge
       during reset and keeps its power-up value.
     - medium
     - Every clock gate wrapper holds its gate open while its domain's reset
       is asserted.
     - ``make fourstate`` (gated registers known after each reset) and the
       sign-off check ``gatesim`` (every bench run on both netlists from three
       random starts and from all ones)
   * - R9
     - A bank stack draws about 10 mA a rail along 84 um. Fed only on M5, the
       mid-stack drop is about 51 mV (7.4%), and with no M7 over the top's
       cell areas the grid never reaches M8.
     - high
     - M5, M6 and M7 straps over the whole top including the SRAMs, via
       stacks to M8 and M9, bumps modelled as pad-sized sources, and the 3%
       split as 0.5% in a partition and 2.5% at the top.
     - sign-off checks ``grid`` and ``ir`` at both levels (0.264% in run 10,
       1.32% VDD and 1.07% VSS in run 11). ``make top-bank-current`` reports
       the current at the bank stacks as estimates, and current density is
       not judged, because neither the PDK nor the specification gives a limit
   * - R10
     - One balanced tree for the top's sinks and the partition pins clocks
       the top about 300 ps before the partitions' registers. Even balanced,
       5% OCV on 440 ps of unshared path adds 44 ps to a planned 60 ps.
     - high
     - The top's sinks are balanced to the partitions' registers, insertion is
       planned at about 380 ps and nominal skew at 50 ps. After the last
       routing a clock trim swaps Vt flavours on the tree (specification,
       section Clock tree).
     - ``make flat-timing`` and ``make flat-clock-report`` (insertion,
       skew and cross-ratio at SS and FF, derated), recorded in
       ``runs/r11_flat_excerpt.txt``. On run 11, skew is 94.0 ps at SS and
       58.6 ps at FF and insertion 430 ps (derated); the cross-ratio
       difference was 148.6 ps at SS on the readback's slot clock gates.
       Run 13 missed skew at SS (114.3 ps). On the release run (run 14,
       ``runs/r14_flat_excerpt.txt``) skew is 96.2 ps at SS and 69.7 ps at
       FF, insertion 470.7 ps and the cross-ratio difference 92.2 ps at SS
       and 59.3 ps at FF, so the finding is met
   * - R11
     - The partition breakdown summed to 20,000, the die had no width for a
       partition above about 24,000 cells, and the top's hold buffers were
       not counted.
     - medium
     - Breakdown corrected, die width tied to the partition width, hold
       buffers in the top's estimate. The cells limit stays at twice each
       estimate, because synthesis settings alone move the count by half.
     - cell counts at the first synthesis in ``runs/r01_sizing.rst`` and
       ``runs/r02_top_first_placement.rst``, the sign-off check ``size``
       (cells limit), and ``make top-check`` (channels of 12 um at most, die
       width from the partition)
   * - S1
     - Ten zero steps at P = 64 fill two words. An evaluation write puts all
       ones into word 0, so step 1 decodes map FF and takes 72 bits, and
       steps 9 and 10 find no data. The decompressor waits forever and tlast
       is never sent.
     - high
     - A readback always sends exactly the latched step count, ending with
       tlast. Missing bits read as 0, and words after the last step are not
       read.
     - bench ``test=collision`` (readback of a damaged record) and
       ``make model-test`` (the model's damaged-word case)
   * - S2
     - core_rst_n alone during a readback clears the reads in flight and the
       descriptor, while the reader and decompressor keep running. The
       stream stalls or ends at the wrong step.
     - medium
     - The readback latches the descriptor at its start. The reader drops
       its reads in flight on core_rst_n and issues them again after release.
     - bench ``test=core_reset`` (``core_rst_n`` alone in mid-readback)
   * - S3
     - The top's IR analysis had power only for the SRAMs (52 mW), so the
       88,000 partition cells drew nothing in the top's grid.
     - medium
     - Each partition's power is taken from its own run with the workload's
       activity and applied at the top as a macro load on its supply pins.
       A partition with no power figure fails the top's run.
     - sign-off check ``ir`` at the top (run 9), with each partition loaded
       by its own run's power. No project run covers the case of a partition
       without a power figure
   * - S4
     - With base 5 the window starts in bank 1, and capture word 0 lands on
       scratch word 4. With base 448 and length 128, word 64 wraps to address
       0. No flag is set, and a model using the same formula agrees.
     - medium
     - Base and length are even (bit 0 reads 0), and a start with base plus
       length above 512 is refused with SLVERR and the window_error flag.
     - bench ``test=registers`` (bit 0 of base and length cleared, base 448
       with length 128 refused with SLVERR and window_error)

Run 27: core_rst_n against captures under readback and commands in flight
=========================================================================

``core_rst_n`` may come at any time, and it met the channels in six ways that
broke the interface description or the requirements. The cause was shared:
the reset cleared state that belongs to a capture being read back (window,
descriptor, state, flags), and the register port answered OKAY without
knowing whether its command had acted.

Cause and fix
-------------

- The capture window's base and end were cleared by ``core_rst_n``. A
  readback that started within a few edges of the reset latched base 0, and
  an evaluation write into the window of a capture under readback set no
  collision after a reset. The window now changes only at a start.
- The partition's state, descriptor and counts went to IDLE and 0 under
  ``core_rst_n`` also for the channel being read back, so ``m_axis_aresetn``
  afterwards returned it to IDLE and the capture was lost. The readback
  control now holds a channel's partition out of ``core_rst_n`` (its reset pin
  is the reset register OR a hold register) while its start readback waits or
  its readback runs. The hold begins only while the partition is out of
  reset and the reset is not already on its way, so a reset that has reached
  a partition always runs its full length there.
- Every start readback was answered OKAY once the readback control had seen
  it, whether it started or not. The control now starts only a held channel
  with a valid descriptor and returns SLVERR otherwise. A reset first sampled
  at H + 3 or later (H being the ``clk_h`` edge that accepts the write) leaves
  the capture in place, one up to H + 2 discards it.
- A start capture during the reset was answered OKAY and dropped. The port
  now holds a start while the core logic is in reset, checks at the arm edge
  that the partition shows CAPTURE, notes any reset from the start's first
  control write to the edge that would launch ``bvalid``, and sends the start
  again after the release in either case.
- ``overflow`` and ``mask_overflow`` were cleared by ``core_rst_n``; only a
  start taken and ``s_axil_aresetn`` clear them now.

Tests
-----

Each case has a test in the ``core_reset`` run of the top's bench (and the
flags in the partition bench's ``resets`` run). On the RTL before the mend
every new test fails (``runs/r27_bench_before.txt``: 44, 8, 38, 10, 24, 4 and
4 mismatches, and 5 in the partition bench). On the mended RTL the top's
twelve runs pass (bench 43 s wall on 3 cores), and ``--only
design,bench,coverage,mutants`` passes at both levels.

The first mended RTL answered OKAY to starts taken up to 14 edges before L
and then ended by the reset (STATUS IDLE after OKAY, ``bvalid`` launched after
L). The port's reset note came from that sweep. With it, the only OKAY that is
followed by IDLE is one whose ``bvalid`` is launched at L, where the reset
comes after the command has acted; the bench allows that edge and no later.

Partition
---------

The partition was rebuilt from synthesis with the committed flow at 6
threads and ended in SIGNOFF PASS, 28 checks (``runs/r27_partition_signoff.txt``),
then ``--record`` wrote its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 27
   * - cells at synthesis
     - 22,485
     - 22,429
   * - die (um)
     - 79.974 x 79.92
     - 79.866 x 79.92
   * - setup at SS / hold at FF (ps)
     - +129.4 / +13.0
     - +211.9 / +12.2
   * - power (mW) / cell area (um2)
     - 8.152 / 4,032.2
     - 8.146 / 4,023.0
   * - SLVT share by count / by area
     - not judged / 8.1%
     - 12.2% / 9.2%

Top: stopped at global route
----------------------------

The top was built from synthesis on run 27's partition views, at 12 threads.
After the tree's repair the placement estimate read setup +15.0 ps and hold
+10.4 ps; the clock route stage's global route read setup -117.3 ps. The
global route stage's first route had
no overflow (11.9% of the derated resources in use, M6 25%), with setup
-126.7 ps on the global route's parasitics, all on the evaluation port's read
data (``u_eval_port/bank_at_output[2]`` to ``eval_rsp_rdata[53]``, and the
request address to ``gen_bank[2].u_bank/u_sram``). ``repair_design`` then
inserted 267 buffers in 138 nets for 143 slew violations, and the incremental
reroute that follows stopped with GRT-0116 (congestion), without a
congestion report. A second session of the stage with ``-allow_congestion``
passed that reroute with a warning. The cause is not found. The worst path
loses 74 ps to clock skew (launch clock at 460.8 ps, capture at 386.5 ps)
and 183 ps in one ``AO21x1`` that drives 26.2 fF at 414 ps of slew::

    460.8 ^ u_eval_port/bank_at_output[2]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
    686.6 ^ _25608_/Y (INVx4_ASAP7_75t_R)         fanout 45, 40.0 fF
    814.6 ^ place7194/Y (BUFx2_ASAP7_75t_R)       fanout 23, 17.5 fF
   1140.4 ^ _25762_/Y (AO21x1_ASAP7_75t_R)        26.2 fF, slew 414.0
   1435.8 v u_eval_port/eval_rsp_rdata[53]$_DFFE_PP_/D
   -126.7   slack (capture clock 386.5 ps)

The location of the congestion has not been found, and the paths have not
been read against run 26, whose database is not at hand.

Not run
-------

The top's layout, its sign-off, flat timing, the clock reports, the scan
flush, the top's own checks and the SLVT share of the top were not run on the
mended RTL. Release 1.3's release run and its repeat were not run.

Runs
====

One row for each run of a flow stage that was kept or that decided something.
Slack is at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, in
the functional mode. Before the clock tree the clocks are ideal. Each run that
changed a decision has a record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 1
     - trc_channel
     - detailed placement
     - +231.3
     - 0
     - +11.2 (ideal)
     - n/a
     - n/a
     - 22,605
     - 3,609 cells, die 79.8 x 79.9
     - :doc:`r01_sizing`
   * - 2
     - trc_top
     - detailed placement (placeholder partition views)
     - +15.0
     - 0
     - -13.2 (ideal, placeholder arc)
     - n/a
     - n/a
     - 24,630
     - die 375.5 x 206.3
     - :doc:`r02_top_first_placement`
   * - 3
     - trc_channel
     - signoff (clock rule at double width and spacing)
     - +183.6 (global route)
     - 0
     - +10.0 (FF, global route)
     - 0
     - 78 (Rect Only, M4 and M5)
     - n/a
     - 3,771 cells, 62%
     - :doc:`r03_channel_back_end`
   * - 4
     - trc_channel
     - signoff 1: FAIL equiv, rtl, slack, record
     - +209
     - 0
     - -4.1 (shift, FF)
     - 0
     - 0
     - n/a
     - 3,742 cells, 62.5%
     - :doc:`r03_channel_back_end`
   * - 5
     - trc_channel
     - signoff 2: FAIL rtl
     - +210
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 27,138
     - 3,930 cells, 65.6%
     - :doc:`r03_channel_back_end`
   * - 6
     - trc_channel
     - signoff 3 and 4: SIGNOFF PASS
     - +175.2
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 22,884 at synthesis
     - 3,963 cells, 65.5%, die 80.2 x 80.2
     - :doc:`r03_channel_back_end`
   * - 7
     - trc_top
     - detailed placement on the partition's views
     - +16.4
     - 0
     - +27.7 (ideal)
     - n/a
     - n/a
     - 24,611
     - 3,547 cells, 12.8% of rows, 54.3% of core
     - :doc:`r02_top_first_placement`
   * - 8
     - trc_top
     - signoff 1: FAIL (netlist names, slack, slew, ports, routing)
     - -51.2
     - n/a
     - -8.1 (FF)
     - 0
     - 4 (M4 spacing)
     - 23,653 at synthesis
     - die 77,773 um2
     - :doc:`r04_top_back_end`
   * - 9
     - trc_top
     - signoff 2: FAIL slack, clocks, electrical, levels
     - -34.5
     - -267.6 (flat)
     - +4.1 (FF, flat)
     - 0
     - 0
     - 23,964 at synthesis
     - 4,822 um2 of cells, 15.8% of rows, die 377.0 x 207.6
     - :doc:`r04_top_back_end`
   * - 10
     - trc_channel
     - signoff with the partition bench: SIGNOFF PASS
     - +136.8
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 22,485 at synthesis
     - 3,947 um2 of cells, 65.2%, die 80.0 x 79.9
     - :doc:`r11_top_clock_tree`
   * - 11
     - trc_top
     - signoff: SIGNOFF PASS
     - +7.6
     - 0 (-0.1 flat)
     - +7.2 (FF, shift)
     - 0
     - 0
     - 23,964 at synthesis
     - 4,337 um2 of cells, 14.2% of rows, die 375.5 x 207.6
     - :doc:`r11_top_clock_tree`
   * - 13a
     - trc_channel
     - release run at 12 threads: FAIL rebuilt (views), stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r13_release`
   * - 13b
     - both
     - release run: partition SIGNOFF PASS; top stopped in the setup ECO (GRT-0703)
     - -5.9 (top, routed)
     - n/a
     - n/a
     - 0
     - 0 (routed)
     - 24,021 at synthesis
     - n/a
     - :doc:`r13_release`
   * - 13c
     - both
     - release run resumed: SIGNOFF PASS at both levels; flat skew FAIL at SS
     - +1.2 (top), +136.8 (partition)
     - 0 (+12.0 flat)
     - +4.2 (FF)
     - 0
     - 0
     - 24,021 at synthesis, 107,528 over both levels
     - 4,417 um2 of cells, die 375.5 x 207.6
     - :doc:`r13_release`
   * - 14
     - both
     - release run with the clock trim: SIGNOFF PASS at both levels, every own check passing; --record and --release PASS
     - +8.9 (top), +136.8 (partition)
     - 0 (+5.5 flat)
     - +4.2 (FF)
     - 0
     - 0
     - 24,021 at synthesis, 107,528 over both levels
     - 4,417 um2 of cells, die 375.5 x 207.6
     - :doc:`r14_release`
   * - 15a
     - trc_top
     - global route: area mapping, scan chains in clock tree order, LVT flops
     - +10.0 (global route)
     - 0
     - +15.1 (FF, global route)
     - 0
     - n/a
     - 20,274 at synthesis
     - 3,414 um2 of cells placed
     - :doc:`r15_recovery`
   * - 15b
     - trc_top
     - top sign-off of the second final (development run on the committed partition views): every check but record
     - +18.8 (top and flat)
     - 0
     - +5.7 (FF, top and flat)
     - 0
     - 0
     - 20,274 at synthesis, 24,593 placed
     - 3,736.9 um2 of cells
     - :doc:`r15_recovery`
   * - 16
     - both
     - release run of 1.1 (make signoff from a fresh clone): SIGNOFF PASS at both levels, every own check passing; --record and --release PASS at both levels
     - +19.5 (top and flat), +136.8 (partition)
     - 0
     - +5.0 (FF, top and flat)
     - 0
     - 0
     - 20,274 at synthesis, 24,593 placed
     - 3,736.7 um2 of cells, die 375.5 x 207.6
     - :doc:`r16_release`
   * - 17a
     - trc_top
     - final database from 15b's placed one: gated branch delays after the gate, leaf delays shared up the tree (attempt 2; global route at 8 threads, detailed route at 3, ECOs at 12); part of sign-off FAILS: shift hold at FF, one clock pin's slew, cross-ratio 101.3 ps
     - +12.4 (top)
     - 0
     - -4.8 (FF, shift)
     - 0
     - not run
     - 24,064 placed, 823 hold buffers
     - 3,686.7 um2 of cells, own power 6.285 mW
     - :doc:`r17_clock_recovery`
   * - 17b
     - trc_top
     - global route: 17a and the gated subtrees sized to BUFx4 (attempt 3, 8 threads; not taken)
     - -21.9 (global route)
     - n/a
     - +15.1 (FF, shift, global route)
     - 0
     - n/a
     - 24,715 cells at global route, 1,533 hold buffers
     - 3,654.3 um2 of cells, 6.38 mW estimated
     - :doc:`r17_clock_recovery`
   * - 18
     - trc_top
     - final database from 17a's detailed route with the fixes of 17a's failures (shift hold ECO, slew rule in the Vt trims, trim of every clock): part of sign-off FAILS (one clock pin's slew 72.6 ps at TT), flat skew 104.6 ps at SS; not taken
     - +12.3 (top)
     - 0
     - +4.7 (FF, shift)
     - 0
     - not run
     - 850 hold buffers
     - 3,688.7 um2 of cells, own power 6.291 mW
     - :doc:`r17_clock_recovery`
   * - 19
     - trc_top
     - ECOs to sign-off from run 16's detailed route with release 1.2's flow: final database equal to run 16's; SIGNOFF PASS
     - +19.5 (top)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 24,593 placed
     - 3,736.7 um2 of cells
     - :doc:`r17_clock_recovery`
   * - 20
     - both
     - release run of 1.2 (make signoff from a fresh clone): SIGNOFF PASS at both levels, every own check passing
     - +17.6 (top), +11.9 (flat), +136.8 (partition)
     - 0
     - +6.0 (FF, top and flat)
     - 0
     - 0
     - 20,274 at synthesis, 24,596 placed
     - 3,737.1 um2 of cells, own power 6.623 mW
     - :doc:`r20_release`
   * - 21 (study)
     - trc_top
     - the top's stages from the scan restitching through detailed routing, each twice from one input at 12 threads (release 1.2's cts.odb)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - every database byte for byte the same once the restitching orders by name; the old stage differs run to run
     - :doc:`r21_reproducibility`
   * - 21a
     - trc_channel
     - sign-off, with spare cells: FAIL (tie cell and net of one name; locked case README changed; hold)
     - +129.3
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 22,485 at synthesis
     - 4,031.9
     - :doc:`r21_spares`
   * - 21b
     - trc_channel
     - sign-off, with the hold ECO: 27 passed, rebuilt and record failing as listed; one gated subtree 9 ps late
     - +128.9
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 22,485 at synthesis
     - 4,032.2, power 8.150 mW
     - :doc:`r21_spares`
   * - 21c
     - trc_top
     - global route on 21b's views (preview, stopped in detailed routing)
     - +10.3
     - 0
     - +14.7 (GR, FF)
     - 0
     - n/a
     - 1,382 hold buffers
     - n/a
     - :doc:`r21_spares`
   * - 21d
     - trc_channel
     - sign-off, with the clock trim: SIGNOFF PASS at --record (28 checks); views committed
     - +129.2
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 22,485 at synthesis
     - 4,032.1, power 8.150 mW
     - :doc:`r21_spares`
   * - 21e
     - trc_top
     - sign-off on 21d's views: 28 passed (record open, levels on a stale partition report); flat skew 102.0 / 101.8 ps and cross-ratio 116.5 ps at SS fail
     - +13.3 (top), +7.7 (flat)
     - 0
     - +10.5 (FF, top), +10.4 (FF, flat)
     - 0
     - 0
     - 20,274 at synthesis, 25,285 placed
     - 3,825.7 um2 of cells, own power 6.683 mW
     - :doc:`r21_spares`
   * - 22
     - trc_channel
     - sign-off with the clock trim at FF: SIGNOFF PASS (29 checks); views committed
     - +129.4
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 22,485 at synthesis
     - 4,032.2, power 8.152 mW
     - :doc:`r22_clock_layers`
   * - 22
     - trc_top
     - sign-off on run 22's views: SIGNOFF OPEN (29 passed, record pending); flat skew and cross-ratio pass; flat shift hold at SS -1.6 ps and the spare radius (26.1 um) fail
     - +16.0 (top), +16.0 (flat)
     - 0
     - +2.2 (FF shift, top), +7.7 (FF shift, flat), -1.6 (SS shift, flat)
     - 0
     - 0
     - 20,274 at synthesis, 25,324 final
     - 3,829.5 um2 of cells, own power 6.568 mW
     - :doc:`r22_clock_layers`
   * - 24
     - trc_top
     - final database from run 22's spares stage with the spare clusters over long nets and the shift-mode hold ECO; sign-off stopped with the session after ``routing``; 1,189 hold buffers
     - +6.1 (trim estimate)
     - 0
     - n/a
     - 0
     - 0
     - 20,274 at synthesis
     - n/a
     - :doc:`r25_leaf_balance`
   * - 25
     - trc_top
     - sign-off with the leaf balance at global route: SIGNOFF OPEN (29 passed, record pending); every own check passes; top shift hold at FF +4.5 ps
     - +22.4 (top), +22.3 (flat)
     - 0
     - +6.4 (FF, top), +4.5 (FF shift, top), +9.2 (FF, flat)
     - 0
     - 0
     - 20,274 at synthesis, 25,338 final
     - 3,826.7 um2 of cells, own power 6.579 mW
     - :doc:`r25_leaf_balance`
   * - 26
     - trc_top
     - sign-off with the shift-mode hold ECO at FF to 8 ps: SIGNOFF OPEN (29 passed, record pending), then recorded; every own check passes
     - +22.4 (top), +22.3 (flat)
     - 0
     - +10.4 (FF, top), +7.2 (FF shift, top), +10.0 (FF shift, flat)
     - 0
     - 0
     - 20,274 at synthesis, 25,345 final
     - 3,827.2 um2 of cells, own power 6.580 mW
     - :doc:`r25_leaf_balance`
   * - 27
     - trc_channel
     - signoff on the mended RTL (core_rst_n faults): SIGNOFF PASS (28 checks), then recorded
     - +211.9
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 22,429
     - 4,023.0 um2 of cells, die 79.866 x 79.92, 8.146 mW
     - :doc:`r27_core_reset`
   * - 27
     - trc_top
     - global route: stopped with GRT-0116 in the reroute after repair_design
     - -126.7 (global route, before repair)
     - n/a
     - n/a
     - 0 at the first route
     - n/a
     - n/a
     - n/a
     - :doc:`r27_core_reset`
   * - 28
     - trc_channel
     - sign-off with core_rst_n resetting every partition again (sources as in run 22): SIGNOFF PASS (28 checks), then recorded
     - +129.4
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 22,485
     - 4,032.2 um2 of cells, die 79.974 x 79.92, 8.152 mW
     - :doc:`r28_core_reset_top`
   * - 28
     - trc_top
     - from synthesis with resistance-aware global routes, on run 28's partition: SIGNOFF PASS (30 checks) after --record; every own check passes
     - +17.6 (top), +17.6 (flat)
     - 0
     - +9.3 (FF, top), +8.9 (FF shift, top), +9.3 (FF, flat)
     - 0
     - 0
     - 20,848 at synthesis, 25,712 final
     - 3,893.1 um2 of cells, own power 6.681 mW
     - :doc:`r28_core_reset_top`

Runs
====

Each row is one run of the flow that decided something. Slack figures are at the slow corner with 5% OCV and
30 ps of setup uncertainty, as the flow's own timer reads them, unless the row names the sign-off command. In the rows of the outline
recovery (release 1.2), hold WNS is at FF, n/r marks a figure that was not read for that run, a power
figure is the sign-off command's at TT on the workload (an estimate), and "+ change" marks a run of the
named commit with the change that the row names, which a later commit kept or dropped.
Placement rows have ideal clocks. The commit is the one whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - Trial synthesis, NUM_ACC 64
     - 4c6d301
     - dac_channel
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,957
     - 5,915
   * - Trial synthesis, NUM_ACC 32
     - 4c6d301
     - dac_channel
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,176
     - 4,559
   * - First placement
     - 1c29b78
     - dac_channel
     - detailed placement
     - -53.5
     - -948.9
     - 23.3
     - n/a
     - n/a
     - 36,128
     - 5,399
   * - First placement
     - 1c29b78
     - dac_backend
     - detailed placement
     - -24.3
     - -36.9
     - -6.1
     - n/a
     - n/a
     - 30,929
     - 50,716
   * - Placement after the lap check
     - 3ccec04
     - dac_channel
     - detailed placement
     - -9.7
     - -24.3
     - 24.3
     - n/a
     - n/a
     - 36,214
     - 5,399
   * - Routed, whole sign-off run (slack and areas from the sign-off command)
     - 0fc7f9d
     - dac_channel
     - GDS
     - +56.3
     - 0
     - +11.6
     - 0
     - 0
     - 38,345
     - 5,679
   * - Routed with M8 and M9 pairs every 7.2 um, whole sign-off run (sign-off command)
     - fb6c582
     - dac_backend
     - GDS
     - +22.2
     - 0
     - +14.7
     - 0
     - 0
     - 38,807
     - 4,766
   * - Outline at RTL freeze, port band at 55%
     - aa7fe0e
     - dac_channel
     - global routing (overflow, stopped)
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
     - n/a
     - n/a
   * - Port band at 50%, whole sign-off run (sign-off command)
     - 0a7d672
     - dac_channel
     - GDS
     - +49.2
     - 0
     - +16.5
     - 0
     - 0
     - 38,028
     - 5,668
   * - M5 pairs every 2.16 um (not kept)
     - 0841ba8
     - dac_channel
     - global routing (overflow, stopped)
     - n/a
     - n/a
     - n/a
     - 5
     - n/a
     - n/a
     - n/a
   * - M6 pairs every 2.7 um (not kept)
     - 0841ba8
     - dac_channel
     - global routing (overflow, stopped)
     - n/a
     - n/a
     - n/a
     - 2
     - n/a
     - n/a
     - n/a
   * - M6 pairs every 2.7 um, a fifth of the tracks kept, whole sign-off run (sign-off command)
     - 958308c
     - dac_channel
     - GDS
     - +26.7
     - 0
     - +13.5
     - 0
     - 0
     - 38,632
     - 5,708
   * - Outline at RTL freeze, straps ending at the partitions
     - aa7fe0e
     - dac_backend
     - detailed routing (76 violations, stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - 76
     - n/a
     - n/a
   * - Straps 1.08 um short of the partitions
     - caaef37
     - dac_backend
     - GDS
     - +28.9
     - 0
     - +13.7
     - 0
     - 0
     - 39,155
     - 5,033
   * - On the partition of 958308c, builder's cclk tree, whole sign-off run (sign-off command)
     - 958308c
     - dac_backend
     - GDS
     - +14.7
     - 0
     - +17.0
     - 0
     - 0
     - 38,929
     - n/a
   * - cclk trunk, whole sign-off run on the earlier testbench (sign-off command)
     - 4ebd6f1
     - dac_backend
     - GDS
     - +14.5
     - 0
     - +9.7
     - 0
     - 0
     - 39,117
     - 4,818
   * - Hold margin of 12 ps, whole sign-off run, SIGNOFF PASS (sign-off command)
     - fb60c78
     - dac_channel
     - GDS
     - +54.1
     - 0
     - +9.3
     - 0
     - 0
     - 36,996
     - 5,583
   * - Reserved M7 stripes open in the abstract, whole sign-off run, SIGNOFF PASS (sign-off command)
     - 3e47c37
     - dac_backend
     - GDS
     - +15.2
     - 0
     - +15.0
     - 0
     - 0
     - 39,536
     - 4,859
   * - Ingress registers on taps of their own
     - 9b494ae
     - dac_backend
     - GDS
     - +8.4
     - 0
     - +13.9
     - 0
     - 0
     - n/a
     - n/a
   * - Release 1.0, make signoff and --release, SIGNOFF PASS (sign-off command)
     - 5bb68c2
     - dac_channel
     - GDS
     - +54.1
     - 0
     - +9.3
     - 0
     - 0
     - 36,996
     - 5,583
   * - Release 1.0, make signoff and --release (sign-off command)
     - 5bb68c2
     - dac_backend
     - GDS
     - +15.2
     - 0
     - +13.1
     - 0
     - 0
     - 39,965
     - 4,908
   * - Scan chains by the clock tree, scan_en unconstrained in the layout reading (1,680 to 535 hold buffers)
     - 41212b8, before the hold cells
     - dac_channel
     - GDS
     - +28.3
     - 0
     - +7.9
     - 0
     - 0
     - n/a
     - n/a
   * - The same at the top: hold repaired after the tree and again on global routes (4,700 to 4,139 hold buffers, 1,715 + 2,425 added)
     - 41212b8, before the hold cells
     - dac_backend
     - GDS
     - -8.0
     - -20.5
     - +14.4
     - 0
     - 0
     - n/a
     - n/a
   * - Hold cells freed in the platform's list (1,633 HB cells, 378 of them hold buffers), dropped
     - 41212b8, list narrowed
     - dac_channel
     - GDS
     - +5.7
     - 0
     - +11.6
     - 0
     - 0
     - n/a
     - n/a
   * - Hold cells for hold repair alone, at both repairs (363 hold buffers)
     - 41212b8
     - dac_channel
     - GDS
     - +21.8
     - 0
     - +7.7
     - 0
     - 0
     - n/a
     - n/a
   * - The partition's hold on global routes only, stopped at 2 and then 3 gcell edges over the adjusted capacity (M3 and M4 at 15%)
     - 41212b8
     - dac_channel
     - global route
     - n/a
     - n/a
     - n/a
     - 2, 3
     - n/a
     - n/a
     - n/a
   * - Hold cells at the top, hold on global routes only (1,908 hold buffers); sign-off setup 14.7 ps short at u_ch2/scan_out[3] and 6.8 ps at dac3_sysref
     - 41212b8
     - dac_backend
     - GDS
     - -15.2
     - -67.0
     - -0.2
     - 0
     - 0
     - n/a
     - n/a
   * - Hold cells barred in the partition, chains end at their scan outputs (545 hold buffers); sign-off run of the release candidate
     - 8d2a77a
     - dac_channel
     - GDS
     - +31.3 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 2 over the adjusted capacity, 0 short of tracks
     - 0
     - 36,085
     - 5,480
   * - Hold cells at the top, no setup in hand (2,404 hold buffers); sign-off setup 0.3 ps short on two ingress endpoints
     - 8d2a77a
     - dac_backend
     - GDS
     - -2.6
     - -18.7
     - +13.4
     - 0
     - 0
     - n/a
     - n/a
   * - The top without hold cells (3,549 hold buffers), dropped
     - 8d2a77a, HOLD_CELLS empty
     - dac_backend
     - GDS
     - -0.7
     - -0.7
     - +8.9
     - 0
     - 0
     - n/a
     - n/a
   * - Hold cells at the top with 10 ps of setup in hand (1,752 hold buffers); release candidate
     - 689c51a
     - dac_backend
     - GDS
     - +13.6
     - 0
     - +8.3
     - 0
     - 0
     - n/a
     - n/a
   * - A repeater between the trunk's root and each branch (2,270 hold buffers, mean cclk insertion 377.5 against 372.3 ps at SS), dropped
     - fe90c2e + repeaters
     - dac_backend
     - GDS
     - +13.6
     - 0
     - +4.8
     - 0
     - 0
     - n/a
     - n/a
   * - The same with the top's clock wires estimated on M6: the same layout, since the tool prices clock trunks by their layers; dropped
     - fe90c2e + repeaters + M6
     - dac_backend
     - GDS
     - +13.6
     - 0
     - +4.8
     - 0
     - 0
     - n/a
     - n/a
   * - Release 1.1, first attempt: the partition's --release run beside the top's sign-off step of make signoff; that step was stopped by the out-of-memory killer
     - fe90c2e
     - dac_backend
     - GDS
     - +14.0 (candidate)
     - 0
     - +6.7 (candidate)
     - 0
     - 0
     - 36,998
     - 4,617
   * - Release 1.1, make signoff and --release (sign-off command)
     - fe90c2e
     - dac_channel
     - GDS
     - +31.3
     - 0
     - +10.8
     - 2 over the adjusted capacity, 0 short of tracks
     - 0
     - 36,085
     - 5,480
   * - Release 1.1, make signoff and --release (sign-off command)
     - fe90c2e
     - dac_backend
     - GDS
     - +14.0
     - 0
     - +6.7
     - 0
     - 0
     - 36,998
     - 4,617
   * - Outline 1.2, first partition
     - 328c4cb
     - dac_channel
     - GDS
     - +35.6
     - 0
     - +7.9
     - 2 edges over, none short
     - 0
     - 36,283
     - 5,529
   * - Outline 1.2, first top (M7 reserve 33.1%, level counts fail)
     - 328c4cb
     - dac_backend
     - GDS
     - +17.4
     - 0
     - +7.7
     - 0
     - 0
     - 37,239
     - n/r
   * - Top with the M7 stripes widened to a third
     - e6c21aa
     - dac_backend
     - GDS
     - -8.1
     - -8.1
     - -1.2
     - 0
     - 0
     - n/r
     - n/r
   * - Partition with the completed sample FIFO crossing group
     - 1f9e61e
     - dac_channel
     - GDS
     - -5.2
     - -6.2
     - +6.5
     - 0
     - 0
     - n/r
     - n/r
   * - Top on that partition: stopped at the global route gate
     - 1f9e61e
     - dac_backend
     - global route
     - -116.8
     - -1,679.5
     - n/r
     - 0
     - n/a
     - n/r
     - n/r
   * - Partition with the hold trim and chains ending at their scan outputs
     - 5e11807
     - dac_channel
     - GDS
     - +31.6
     - 0
     - +7.2
     - 2 edges over, none short
     - 0
     - n/r
     - n/r
   * - Top on that partition (scan outputs of chain 2 short)
     - 5e11807
     - dac_backend
     - GDS
     - -22.0
     - n/r
     - +2.9
     - 0
     - 0
     - n/r
     - n/r
   * - Partition with the strongest scan flop at each chain's end
     - fa13954
     - dac_channel
     - GDS
     - +33.5
     - 0
     - +5.6
     - n/r
     - 0
     - n/r
     - n/r
   * - Top on that partition (hold short after the trim)
     - fa13954
     - dac_backend
     - GDS
     - +16.7
     - 0
     - -5.5
     - 0
     - 0
     - n/r
     - n/r
   * - Release 1.2 candidate layouts: hold repaired again after the trim
     - f8b25d8
     - both
     - GDS
     - +33.5 / +16.7
     - 0 / 0
     - +5.6 / +5.7
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, OpenROAD's power recovery after the repairs (no cell changed)
     - f8b25d8 + change
     - dac_channel
     - GDS
     - +33.5
     - 0
     - +5.6
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, clock tree without BUFx16f and BUFx24 (16.668 mW)
     - f8b25d8 + change
     - dac_channel
     - GDS
     - +19.6
     - 0
     - +9.7
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, setup repair giving spare slack to power (16.599 mW)
     - f8b25d8 + change
     - dac_channel
     - GDS
     - +20.6
     - 0
     - +7.8
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, threshold voltage recovery at 15 ps alone (16.592 mW)
     - f8b25d8 + change
     - dac_channel
     - GDS
     - +14.6
     - 0
     - +9.2
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, both power steps on every cell (16.557 mW)
     - f8b25d8 + change
     - dac_channel
     - GDS
     - +16.3
     - 0
     - +8.2
     - 0
     - 0
     - n/r
     - n/r
   * - Top on that partition (obs_phase 20 ps short)
     - f8b25d8 + change
     - dac_backend
     - GDS
     - -20.7
     - n/r
     - +6.7
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, both power steps with input and output paths held (16.638 mW)
     - f8b25d8 + change
     - dac_channel
     - GDS
     - +15.8
     - 0
     - +7.7
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, both power steps with output paths held (16.590 mW)
     - f8b25d8 + change
     - dac_channel
     - GDS
     - +15.3
     - 0
     - +9.8
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, output paths back to RVT where they keep 50 ps (16.580 mW)
     - f8b25d8 + change
     - dac_channel
     - GDS
     - +12.3
     - 0
     - +8.7
     - 0
     - 0
     - n/r
     - n/r
   * - Top on that partition
     - f8b25d8 + change
     - dac_backend
     - GDS
     - +16.6
     - 0
     - +3.5
     - 0
     - 0
     - n/r
     - n/r
   * - Partition, output paths at 70 ps (16.576 mW)
     - e5b8ede
     - dac_channel
     - GDS
     - +15.8
     - 0
     - +8.8
     - 0
     - 0
     - n/r
     - n/r
   * - Top on that partition
     - e5b8ede
     - dac_backend
     - GDS
     - +15.3
     - 0
     - +6.4
     - 0
     - 0
     - n/r
     - n/r
   * - Release 1.2, first run: make signoff (exit status 1) and --release (sign-off command)
     - bd199eb
     - dac_channel
     - GDS
     - +24.7
     - 0
     - +10.9
     - 1 over the adjusted capacity, 0 short of tracks
     - 0
     - 35,854
     - 5,465
   * - Release 1.2, first run: make signoff (exit status 1) and --release (sign-off command)
     - bd199eb
     - dac_backend
     - GDS
     - +15.5
     - 0
     - +6.2
     - 1 over the adjusted capacity, 0 short of tracks
     - 0
     - 37,259
     - 4,606
   * - Release 1.2: make signoff (exit status 0) and --release (sign-off command)
     - 7b14e8e
     - dac_channel
     - GDS
     - +24.7
     - 0
     - +10.9
     - 1 over the adjusted capacity, 0 short of tracks
     - 0
     - 35,854
     - 5,465
   * - Release 1.2: make signoff (exit status 0) and --release (sign-off command)
     - 7b14e8e
     - dac_backend
     - GDS
     - +15.5
     - 0
     - +6.2
     - 1 over the adjusted capacity, 0 short of tracks
     - 0
     - 37,259
     - 4,606

   * - Pair mask ECO, first layout (new cells' names lost their escapes; 57 base cells moved by repair)
     - d598efb
     - dac_backend_pair_mask
     - GDS
     - +15.3
     - 0
     - +5.6
     - n/r
     - 0
     - n/r
     - n/r
   * - Pair mask ECO: layout and sign-off command without the function group (23 checks passed)
     - ea89ff4
     - dac_backend_pair_mask
     - GDS
     - +15.5
     - 0
     - +6.3
     - n/r
     - 0
     - 39,462
     - 4,889

   * - Release 1.3 candidate: make signoff (exit status 1, the ECO's record check alone) (sign-off command)
     - 05de44f
     - dac_backend_pair_mask
     - GDS
     - +15.5
     - 0
     - +6.3
     - n/r
     - 0
     - 39,462
     - 4,889
   * - Release 1.3: make signoff (exit status 0) and --release on the three configurations, all SIGNOFF PASS (sign-off command)
     - e5643bf
     - dac_backend_pair_mask
     - GDS
     - +15.5
     - 0
     - +6.3
     - n/r
     - 0
     - 39,462
     - 4,889
   * - Release 1.4 rebuild, partition with spares and the scan enable tree: SIGNOFF PASS, 16.570 mW (sign-off command)
     - 9b42285
     - dac_channel
     - GDS
     - +24.1
     - 0
     - +9.8
     - 0
     - 0
     - n/r
     - 5,521
   * - Release 1.4 rebuild, base top: SIGNOFF PASS, 157.37 mW, 1,280 hold buffers (sign-off command)
     - 9b42285
     - dac_backend
     - GDS
     - +37.5
     - 0
     - +4.9
     - 0
     - 0
     - n/r
     - 4,595
   * - Release 1.4 rebuild, gated pair mask ECO: SIGNOFF FAIL on the power goal alone, 157.46 mW (sign-off command)
     - b2657f9
     - dac_backend_pair_mask
     - GDS
     - +37.5
     - 0
     - +6.1
     - n/r
     - 0
     - n/r
     - 4,826
   * - Release 1.4: make signoff (exit status 0), partition SIGNOFF PASS, 16.570 mW; --release SIGNOFF PASS (sign-off command)
     - 266bcbc
     - dac_channel
     - GDS
     - +24.1
     - 0
     - +9.8
     - 0
     - 0
     - 36,209
     - 5,521
   * - Release 1.4: make signoff (exit status 0), base top SIGNOFF PASS, 157.37 mW; --release SIGNOFF PASS, 1,280 hold buffers (sign-off command)
     - 266bcbc
     - dac_backend
     - GDS
     - +37.5
     - 0
     - +4.9
     - 0
     - 0
     - 36,351
     - 4,595
   * - Release 1.4: make signoff (exit status 0), the ECO's top SIGNOFF OPEN on the power goal, 157.46 mW; --release SIGNOFF FAIL on that goal alone (sign-off command)
     - 266bcbc
     - dac_backend_pair_mask
     - GDS
     - +37.5
     - 0
     - +6.1
     - n/r
     - 0
     - 38,177
     - 4,826

Records:

- `Trial synthesis and the choice of NUM_ACC <trial-synthesis.rst>`_
- `Static IR drop at the top and the bump array <top-ir-drop.rst>`_
- `Gate-level simulation from random starts <gate-simulation.rst>`_
- `Whole sign-off runs of both levels <whole-signoff.rst>`_
- `Outline at RTL freeze <outline-at-freeze.rst>`_
- `Mutants at both levels <mutants.rst>`_
- `Hold repair of the partition and its margin <hold-repair.rst>`_
- `Flat timing of the hierarchy <flat-timing.rst>`_
- `Abstract against flat timing of the partition's boundary <abstract-vs-flat.rst>`_
- `Release 1.0 <release-1.0.rst>`_
- `Hold and scan recovery (release 1.1) <hold-recovery.rst>`_
- `Release 1.1 <release-1.1.rst>`_
- `Sample FIFO crossing group <clock-crossings.rst>`_
- `Outline recovery (release 1.2) <outline-recovery.rst>`_
- `Release 1.2 <release-1.2.rst>`_
- `Pair mask ECO (release 1.3) <eco-pair-mask.rst>`_
- `Release 1.3 <release-1.3.rst>`_
- `Release 1.4 <release-1.4.rst>`_

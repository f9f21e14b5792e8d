Outline recovery (release 1.2)
==============================

Release 1.1 (commit fe90c2e) gave SIGNOFF PASS at both levels, but its ``make signoff`` ended with status 2.
The level counts found the partition's routed utilization at 55.97%, under the project's window of 56 to 60%
around the specification's 58%. The outline at RTL freeze had been sized from release 1.0's routed cell area,
with 1,680 hold buffers in each partition, and release 1.1 took 1,135 of them out. Release 1.2 gives that area
back. Both outlines are derived again from the routed areas of release 1.1 (specification, Outline after the hold
recovery), and the locked limits moved their die area goals to 9,800 to 10,100 um2 for the partition and 97,500
to 100,500 um2 for the top. The RTL, the testbench and the constraint budgets are those of release 1.1. The
sample FIFO's crossing group was completed in the same release (run record Sample FIFO crossing group), and the
integration notes now give the settling time of ``scan_en`` (section Scan enable settling).

Outline
-------

The partition is 136.944 x 72.63 um (core 134.784 x 70.47 um, 9,946 um2 of die), and the top 589.68 x 167.94 um
(core 572.4 x 165.78 um, 99,031 um2, 3.51:1). Everything that follows the outline reads the die by query or
takes a derived figure. The changes that the new outline needed were these:

- The layout settings of both levels carry the new die and core. The hand-off view reader took the outline from
  numbers of its own, and now reads it from the layout settings.
- The bump feed points of the top's IR drop analysis were written again for the new die, 80 bumps where the old
  die had 85, with rows and columns centred on the die. ``make bump-sources`` compares them with the routed DEF
  on every sign-off run and refuses the old outline's points.
- The M7 stripes kept for the chip's routes came to 33.1% of the width at 3.6 um, since 589.68 um is no whole
  number of 10.8 um pitches. The stripes are widened to whole tracks until they cover a third (54 stripes of
  3.648 um, 33.4%).
- The narrow core test case of the floorplan check, the specification's north band and pin text, and the
  integration notes' geometry follow the new outline.

Pins, regions, the port register band, slices, SRAM places, the power grid, the cclk trunk and its taps, and the
scan chains needed no change: each already read the die or the core. The review of the outline change is in
the design review, section Outline after the hold recovery (rows O1 to O6).

Layouts
-------

The first partition on the new outline routed with 58% utilization. The top's global routes on it missed setup
by 117 ps, on the DAC side input arcs of the partition's timing view and on its scan outputs. One hold repair
had padded ``obs_data[23]`` from 2.7 ps short at FF to 87 ps over, and the chains that the clock tree stitched
ended 54 to 60 um from their scan outputs. A hold trim after each hold repair now takes back each hold buffer
that its path can spare, chains end on their flop nearest the scan output, and each chain's last flop is the
strongest scan flop of its flavour (design review rows O1 and O2). Where the trim leaves the worst hold slack
under the margin, hold is repaired once more.

The layouts of commit f8b25d8 then met timing at both levels, but the partition drew 16.667 mW at TT on the
workload, 0.083 mW over release 1.1's 16.584 mW. The rise was spread: repair buffers of the narrower core
+0.07 mW (27 more BUFx6f, 8 more BUFx10, 13 more on slew), the five strongest chain ends +0.015 mW, the clock
tree +0.012 mW, and the hold buffers -0.017 mW. Leakage is 0.03 mW of the total, and the registers' clock pins
take 10.06 mW and the clock tree 3.89 mW, which neither outline changes.

Power
-----

Two steps now give the partition's spare setup slack to power. A second setup repair after the first trades
slack beyond its target for area and power (the layout tool's setting is in the tools folder), and after the
repair on the global routes, cells that setup repair left in LVT or SLVT go back to RVT where every path through
them keeps 15 ps. The top spends the slack of the partition's output paths on its own wires and buffers, so the
second repair leaves them as the first set them, and they go back to RVT only where they keep 70 ps. With the
output paths sized down too, the partition drew 16.557 mW, but the top missed setup by 20.7 ps from ``u_chN``
to ``obsN_phase[0]``::

   u_ch0/obs_phase[0] (dac_channel)       456.2  476.2 ^
   wire11085/Y (BUFx6f_ASAP7_75t_SL)       22.4  498.6 ^
   obs0_phase_0_buffer/Y (BUFx2_ASAP7_75t_R)  41.3  540.0 ^
   output external delay                  -450.0  520.0
   slack (VIOLATED)                               -20.5

The runs below are partition layouts from the candidate of commit f8b25d8 with one change each; power is the
sign-off command's at TT on the workload (``--only power``, an estimate), and setup and hold are the flow's own
at SS and FF.

.. list-table::
   :header-rows: 1

   * - Change
     - Partition power
     - Partition setup SS / hold FF
     - Top setup SS / hold FF
   * - none (commit f8b25d8)
     - 16.667 mW
     - +33.5 / +5.6 ps
     - +16.7 / +5.7 ps
   * - OpenROAD's power recovery after the repairs
     - no cell changed
     - unchanged
     - not built
   * - clock tree without BUFx16f and BUFx24
     - 16.668 mW
     - +19.6 / +9.7 ps
     - not built
   * - second setup repair for power
     - 16.599 mW
     - +20.6 / +7.8 ps
     - not built
   * - threshold voltage recovery at 15 ps
     - 16.592 mW
     - +14.6 / +9.2 ps
     - not built
   * - both, on every cell
     - 16.557 mW
     - +16.3 / +8.2 ps
     - -20.7 / +6.7 ps
   * - both, input and output paths held
     - 16.638 mW
     - +15.8 / +7.7 ps
     - +11.8 ps / not read
   * - both, output paths held
     - 16.590 mW
     - +15.3 / +9.8 ps
     - +11.5 ps / not read
   * - both, output paths back to RVT where they keep 50 ps
     - 16.580 mW
     - +12.3 / +8.7 ps
     - +16.6 / +3.5 ps
   * - both, output paths at 70 ps (commit e5b8ede)
     - 16.576 mW
     - +15.8 / +8.8 ps
     - +15.3 / +6.4 ps

Holding the input paths as well kept 0.08 mW of LVT and SLVT logic behind the partition's inputs, where the
top showed no need. The last row is release 1.2. It lies 0.008 mW under release 1.1, which is less than the
spread between these runs, so a later change to the partition can take it back over.

Top clock power
---------------

Release 1.1's top drew 0.33 mW more clock power than release 1.0 (302 tree buffers against 285). Read by tree in
the instance power of both sign-off runs, 0.235 mW of it came from the four port register trees
(``cclk_drop0_ports`` to ``cclk_drop3_ports``), where the tree builder chose BUFx16f for 44 cells against 30. The
gated trees of ``u_learn0`` to ``u_learn3`` added 0.068 mW, the SRAM clock buffers 0.037 mW, ``cclk_balance``
0.027 mW and wires 0.008 mW, and the slice drops and centre took back 0.036 mW. No step of the flow changed
between those releases in the tree. The placement had moved a little, with the false path on ``scan_en`` and the
partition's new views, and the builder's choice of buffer size followed the clusters. Runs of the same commit
repeat the same database exactly, so the rise is the builder's response to that placement, not noise.

The tree of release 1.2 reads the other way. The sign-off command gives the top's own clock power as 4.23 mW at
TT, against 4.44 mW in release 1.1. Grouped by tree from the instance power of the two sign-off runs, the tree
buffers (331 against 339) draw 3.92 mW against 4.10 mW:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers, 1.1 / 1.2
     - BUFx16f, 1.1 / 1.2
     - Power, 1.1 / 1.2
   * - port register trees, ``cclk_drop0_ports`` to ``cclk_drop3_ports``
     - 60 / 51
     - 27 / 15
     - 0.669 / 0.478 mW
   * - slice drops and centre
     - 180 / 184
     - 12 / 8
     - 1.880 / 1.908 mW
   * - gated trees of ``u_learn0`` to ``u_learn3``
     - 91 / 89
     - 2 / 5
     - 1.438 / 1.429 mW
   * - delay cells on the partitions' cclk, and the three trunk buffers
     - 8 / 7
     - 3 / 3
     - 0.107 / 0.104 mW

The port register trees are again where the change lies. The shorter slices bring their registers closer to
the drops, so the builder needs fewer of the large buffers there. Nothing in the flow steers that choice, so a
later placement change can move it back by a few tenths of a milliwatt.

Before and after
----------------

From the sign-off runs of release 1.1 (commit fe90c2e, built again from that commit; every figure equals its
release record) and the release runs of 1.2 (commits bd199eb and 7b14e8e, which gave the same figures), the level counts and the region table that each
``make signoff`` wrote. Power and IR drop are estimates, since they rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - dac_channel 1.1
     - dac_channel 1.2
     - dac_backend 1.1
     - dac_backend 1.2
   * - die
     - 140.4 x 73.44 um, 10,311 um2
     - 136.944 x 72.63 um, 9,946 um2
     - 603.504 x 169.29 um, 102,167 um2
     - 589.68 x 167.94 um, 99,031 um2
   * - core
     - 138.24 x 71.28 um, 9,854 um2
     - 134.784 x 70.47 um, 9,498 um2
     - 586.224 x 167.13 um, 97,976 um2
     - 572.4 x 165.78 um, 94,892 um2
   * - aspect of the top
     - 
     - 
     - 3.56:1
     - 3.51:1
   * - utilization (level counts, routed)
     - 55.97% (window 56 to 60%, not met)
     - 57.9%
     - 51.8%
     - 52.0%
   * - placed instances
     - 36,085
     - 35,854
     - 36,998
     - 37,259
   * - cell area
     - 5,480.1 um2
     - 5,465.1 um2
     - 4,616.7 um2
     - 4,605.8 um2
   * - hold buffers (make hold-buffers, FF)
     - 545 (other input ports 483, scan 47, functional 15)
     - 499 (other input ports 424, scan 59, functional 16)
     - 1,752 (ingress 958, functional 473, scan 265, outputs 56)
     - 2,258 (ingress 1,157, functional 751, scan 297, outputs 53)
   * - worst setup, SS / FF
     - +31.3 / +193.9 ps
     - +24.7 / +183.7 ps
     - +14.0 / +266.1 ps
     - +15.5 / +254.2 ps
   * - worst hold, SS / FF
     - +29.8 / +10.8 ps
     - +31.0 / +10.9 ps
     - +24.7 / +6.7 ps
     - +25.1 / +6.2 ps
   * - clock power at TT on the workload
     - 3.88 mW
     - 3.89 mW
     - 4.44 mW (top's own)
     - 4.23 mW (top's own)
   * - total power at TT on the workload
     - 16.584 mW
     - 16.576 mW
     - 157.60 mW with four partitions
     - 157.32 mW with four partitions
   * - static IR drop, VDD / VSS
     - 0.41% / 0.39%
     - 0.39% / 0.33%
     - 1.04% / 1.04% (85 bumps)
     - 1.06% / 1.15% (80 bumps)
   * - all dclk sinks, insertion / skew, SS
     - 291.4 / 37.0 ps
     - 279.6 / 17.5 ps
     - 
     - 
   * - write side from the partition pin, insertion / skew, SS
     - 160.6 / 10.1 ps
     - 164.7 / 10.5 ps
     - 
     - 
   * - dclk port registers from the mean, SS / FF
     - 6.7 / 8.9 ps
     - 5.9 / 3.4 ps
     - 
     - 
   * - all cclk sinks, insertion / skew, SS
     - 
     - 
     - 452.3 / 68.5 ps
     - 449.8 / 77.3 ps
   * - cclk port registers from the mean, SS / FF
     - 
     - 
     - 23.2 / 17.3 ps
     - 19.6 / 12.3 ps
   * - channels between partitions
     - 
     - 
     - 8.208 um
     - 8.208 um
   * - M7 kept for the chip
     - 
     - 
     - 56 stripes, 33.5%
     - 54 stripes, 33.4%

The 1.1 region table rows are those of its release run (commit 64cbbd4 recorded them). The worst setup at FF in
1.1 is read from its sign-off report of the same build.

Five worst paths of release 1.2, from ``scripts/worst_paths.py`` on its sign-off runs (release 1.1's are in the run
record Hold and scan recovery (release 1.1)):

.. list-table::
   :header-rows: 1

   * - Level, check
     - Slack
     - Start
     - End
   * - dac_channel setup, func SS
     - +24.7 ps
     - ``u_residual.gain[2]``
     - ``u_residual.product[0][18]``
   * - 
     - +28.9 ps
     - ``u_residual.residual[0][0]``
     - ``u_residual.abs_sum[6]``
   * - 
     - +29.1 ps
     - ``smp_sysref``
     - ``u_fifo.wr_lap``
   * - 
     - +29.3 ps
     - ``u_residual.residual[0][1]``
     - ``u_residual.offset_up``
   * - 
     - +29.4 ps
     - ``u_residual.residual[1][0]``
     - ``u_residual.abs_sum[3]``
   * - dac_channel hold, func FF
     - +10.9 ps
     - ``smp_live[23]``
     - ``u_fifo.entry_live[5][23]``
   * - 
     - +10.9 ps
     - ``smp_live[23]``
     - ``u_fifo.entry_live[7][23]``
   * - 
     - +11.9 ps
     - ``smp_live[23]``
     - ``u_fifo.entry_live[4][23]``
   * - 
     - +11.9 ps
     - ``u_corr.select_first[0]``
     - ``u_corr.select_negate[1]`` (scan input)
   * - 
     - +12.3 ps
     - ``smp_live[44]``
     - ``u_fifo.entry_live[7][44]``
   * - dac_backend setup, func SS
     - +15.5 ps
     - ``u_ch2/obs_phase[0]``
     - ``obs2_phase[0]``
   * - 
     - +15.6 ps
     - ``u_ch3/obs_phase[0]``
     - ``obs3_phase[0]``
   * - 
     - +15.6 ps
     - ``u_ch1/obs_phase[0]``
     - ``obs1_phase[0]``
   * - 
     - +15.7 ps
     - ``u_ch0/obs_phase[0]``
     - ``obs0_phase[0]``
   * - 
     - +16.2 ps
     - ``u_ch1/obs_phase[1]``
     - ``obs1_phase[1]``
   * - dac_backend hold, func FF
     - +6.2 ps
     - ``u_learn1.word_sum[47]``
     - ``u_pkt.queue[3][19]`` (scan input)
   * - 
     - +10.7 ps
     - ``u_learn0.flags[60]``
     - ``u_pkt.read_addr[3]`` (scan input)
   * - 
     - +13.6 ps
     - ``ing_data[39]``
     - ``u_ing0.live[39]``
   * - 
     - +13.8 ps
     - ``ing_data[40]``
     - ``u_ing0.live[40]``
   * - 
     - +13.9 ps
     - ``ing_data[38]``
     - ``u_ing0.live[38]``

The top's worst setup moved from the partitions' scan outputs (release 1.1, +14.0 ps from ``u_ch3/scan_out[3]``)
to ``obs_phase``, whose output paths the power steps hold. Flat timing's informational ``all_setup_ps`` row now
reads -7.0 ps at SS, from ``scan_in[19]`` to the scan input of ``u_ch3/u_ctrl.rsp_mem[6][37]``, a shift path that
the functional mode's flat timing times in one 1 ns cycle; the shift mode gives it 10 ns. The row was -4.5 ps in
release 1.1 on the sample FIFO path that the completed crossing group now bounds.

Not run or not met
------------------

- The first ``make signoff`` of release 1.2 (commit bd199eb) ended with exit status 1: the abstract-against-flat
  check failed at the partitions' dclk pins, 5.7 ps at SS and 5.4 ps at FF against its 5 ps limit. The flat run
  reads a clock pin at the first cells behind it, so the partition's dclk port wire (3.7 ps at SS) counted into
  the pin there and into the insertion in the view. Judged by the arrival at the sinks, the view and flat timing
  agree within 2.0 ps at SS and 1.9 ps at FF. The check was corrected (commit 14ea394), and the second release
  run, of commit 7b14e8e, built the same layouts and ended with exit status 0 (run record Release 1.2).
- The hold buffers of the 1.2 layouts were counted by class after the release run (``make hold-buffers`` in
  the release build of commit 7b14e8e). The partition has 46 fewer than in release 1.1, but the top has 506 more
  (2,258 against 1,752): 199 more on the ingress inputs (1,155 from ``ing_data`` to the ingress registers,
  three a bit) and 278 more on paths between registers (325 of the top's buffers lie between the packet lane's
  command register and the channel interfaces). 1,988 of the top's buffers sit on paths with more than 30 ps of
  hold slack at FF in this reading, so FF did not set them there; which corner or estimate did was not examined.
  The cause of the rise was not traced; the top's power stayed under release 1.1's.
- The partition's power lies 0.008 mW under release 1.1's, less than the spread between layout runs.
- The dclk tree of the new partition is 22 ps longer at SS than release 1.1's (249.7 ps against 227.1 ps mean),
  with less skew. Its cause was not traced.
- The top's ``scan_en`` reaches the partitions through chains of repair buffers (14 to 25 in series), not a
  balanced tree, so the partitions differ by up to 540 ps at SS (integration notes, Scan enable settling).
- The FF corner's library list loads two versions of the SIMPLE RVT library (211120 and 250407) in the checks
  that read it; which one wins was not examined.
- Shift-mode power was not measured, and every power, IR drop and SRAM-related timing figure rests on the SRAMs'
  typical-only views, so they are estimates.

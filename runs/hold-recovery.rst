Hold and scan recovery (release 1.1)
====================================

Release 1.0 (commit 5bb68c2) carried 1,680 hold buffers in each partition and 4,700 at the top, 11,420 over the
hierarchy; release 1.1 (commit fe90c2e) carries 545 and 1,752, 3,932 in all. Most of them had a cause in the flow rather than in the timing that sign-off asks for.
Release 1.1 removes those causes with the RTL, the outline, the limits, the testbench and the constraints'
budgets, minimum delays and uncertainties unchanged. This record says what was changed, what each change
gained, what was tried and dropped, and what limits the buffers that remain.

Hold buffers are counted by ``make hold-buffers HOLD_LEVEL=LEVEL`` (``scripts/hold_buffers.tcl`` and
``scripts/hold_classes.py``): one session at FF on the routed database with the flow's extraction and the
layout reading of the constraints, the worst hold path through each buffer, classed by where it starts and
ends. The 1.0 figures come from the routed databases of release 1.0 (commit 5bb68c2, as its release run
built them) read the same way, with the constraints of 1.1: their layout reading gives ``scan_en`` no timing,
so a buffer that only the scan enable tree reaches is counted as untimed on that tree.

Causes and changes
------------------

1. **Scan chains ordered by the clock tree** (``flow/common/scan_order.tcl``, run after the tree is built,
   before timing repair). Each chain keeps its flops, ports and domain; it is stitched again in falling
   order of the fast corner's clock arrival, leaf by leaf, in bins of 3 ps, nearest leaf and nearest flop
   first, and its last bin is walked back from the scan output so that the chain ends next to its port.
   A scan input is then fed from a flop on the same or a later leaf, or from one of the same bin at most
   3 ps earlier. From the tree step's log of the release layouts: the partition's chains are 36 to 57% shorter (the cclk chain 3,100 um, was 5,397), and the
   rises of arrival from one flop to the next fell from 229 to 400 a chain (up to 19.5 ps) to 23 to 95 (at
   most 5.1 ps); the top's two chains are 31 to 34% shorter, with 53 and 45 rises (at most 4.0 ps, was up to
   12.7). Scan inputs behind hold buffers: partition 1,175 to 31, top 1,800 to 231.
2. **The scan enable tree.** The layout reading of each functional SDC now sets a false path from
   ``scan_en``, with its reason: sign-off holds ``scan_en`` constant in both modes, so no mode times a path
   from it. The tree's slew and fanout are still repaired. Buffers on the tree: 32 to 0 in the partition,
   166 to 0 at the top.
3. **The top's hold repaired on global routes only.** The top's clock arrivals on placement estimates come
   out unlike those on its global routes, where the trunk and the upper tree levels run on M6 and M7 (the
   cause within the estimate was not traced). In the first layout of this work the repair
   after the tree padded every endpoint to the 20 ps margin, the global routes then showed 671 endpoints up
   to 31 ps short, and the second repair added 2,425 buffers on top of the first 1,715: the ingress inputs
   ended with 83 ps of hold slack at FF. The top now repairs only setup after the tree and hold after global
   routing. The partition, whose estimate is close (53 endpoints short on the global routes against 810
   after the tree), repairs hold at both steps.
4. **The kit's hold buffers at the top.** The platform bars every ``*xp*`` cell, and with them HB1xp67 to
   HB4xp67. ``flow/common/hold_repair.tcl`` repairs setup first and frees the cells that ``HOLD_CELLS`` lists
   for the hold repair alone. One of them gives 13 to 36 ps at FF (light load, fast input) against about 15 ps for a
   BUFx2. On the layouts' paths they took about three times their FF delay at SS (an HB4xp67 106 to 113 ps
   against 33 ps), where a BUFx2 takes about twice (22 against 12 ps), so a path padded for FF loses more setup
   at SS; the top keeps 10 ps of setup in hand that hold repair may not spend (see the attempts
   below).
5. **Hold margins** (section Margins).

Hold buffers by class
---------------------

.. list-table::
   :header-rows: 1

   * - Class
     - dac_channel, 1.0
     - dac_channel, 1.1
     - dac_backend, 1.0
     - dac_backend, 1.1
   * - scan chain, register to the next scan input
     - 1,175
     - 31
     - 1,800
     - 231
   * - scan chain, from a scan_in port
     - 13
     - 16
     - 6
     - 2
   * - scan chain, into a partition's scan_in pin
     - 0
     - 0
     - 107
     - 32
   * - scan_en tree
     - 32
     - 0
     - 166
     - 0
   * - ingress inputs (ing_data, ing_sysref)
     - 0
     - 0
     - 1,966
     - 958
   * - other input ports
     - 434
     - 483
     - 55
     - 0
   * - output ports
     - 0
     - 0
     - 4
     - 56
   * - functional, register or pin to register
     - 26
     - 15
     - 596
     - 473
   * - untimed, other
     - 0
     - 0
     - 0
     - 0
   * - in all
     - 1,680
     - 545
     - 4,700
     - 1,752

The remaining classes: the partition's 483 buffers on input ports sit behind ``obs_data`` (258) and
``dac_sysref`` (14), which count from the dclk pin edge with 0 ps of minimum delay and so need the FF insertion,
and behind ``smp_live``, ``smp_ref`` (171), ``cmd_data`` and ``cmd_valid`` (40), whose 0 ps minimum counts from the
cclk mean.
At the top, the 231 scan input buffers sit in the chains' own units (57 in the packet lanes, 24 to 40 in
each learning engine); the transitions between leaves were not traced one by one, and the likely cause, the
derates of two clock paths that part high in the tree, is not shown here. The 32 into the partitions'
``scan_in`` pins and the 473 functional buffers were not traced further than their start and end units: the
largest groups of the latter run from the packet lanes (centre tap) to the channel interfaces of slices 2
and 3 (61 and 60), from the ingress to the reference delay logic of slice 1 (53), and from a channel
interface to its learning engine (39, 23).

Figures of the sign-off runs
----------------------------

Release 1.0's sign-off runs (its release record) against the sign-off runs of ``make signoff`` in the release
run of 1.1, each layout's region table (``make region-table-result``), and the hold buffer counts above, as
``scripts/compare_runs.py`` prints them. Power is the sign-off command's, at TT on the testbench's workload; the
top's includes its four partitions and twelve SRAMs as macros. Slack is the worst over the functional and
shift modes.

.. list-table::
   :header-rows: 1

   * - dac_channel
     - release 1.0
     - release 1.1
   * - hold buffers, in all
     - 1,680
     - 545
   * - placed instances
     - 36,996
     - 36,085
   * - cell area
     - 5,583.4 um2
     - 5,480.1 um2
   * - utilization
     - 57.02%
     - 55.97%
   * - clock power at TT on the workload (estimate)
     - 3.89 mW
     - 3.88 mW
   * - combinational power at TT on the workload (estimate)
     - 2.78 mW
     - 2.62 mW
   * - macro power at TT: partitions and SRAMs (estimate)
     - 0.00 mW
     - 0.00 mW
   * - total power at TT on the workload (estimate)
     - 16.79 mW
     - 16.58 mW
   * - worst setup slack, SS
     - +54.1 ps
     - +31.3 ps
   * - worst setup slack, FF
     - +199.7 ps
     - +193.9 ps
   * - worst hold slack, SS
     - +29.3 ps
     - +29.8 ps
   * - worst hold slack, FF
     - +9.3 ps
     - +10.8 ps
   * - all dclk sinks, insertion / skew, SS
     - 291.4 / 37.0 ps
     - 264.5 / 34.0 ps
   * - all dclk sinks, insertion / skew, FF
     - 166.7 / 34.9 ps
     - 148.1 / 27.9 ps
   * - write side, from the partition pin, insertion / skew, SS
     - 160.6 / 10.1 ps
     - 159.3 / 7.4 ps
   * - write side, from the partition pin, insertion / skew, FF
     - 91.3 / 9.8 ps
     - 91.8 / 10.7 ps

.. list-table::
   :header-rows: 1

   * - dac_backend
     - release 1.0
     - release 1.1
   * - hold buffers, in all
     - 4,700
     - 1,752
   * - placed instances
     - 39,965
     - 36,998
   * - cell area
     - 4,907.7 um2
     - 4,616.7 um2
   * - utilization
     - 52.12%
     - 51.82%
   * - clock power at TT on the workload (estimate)
     - 4.11 mW
     - 4.44 mW
   * - combinational power at TT on the workload (estimate)
     - 6.77 mW
     - 5.88 mW
   * - macro power at TT: partitions and SRAMs (estimate)
     - 140.60 mW
     - 139.82 mW
   * - total power at TT on the workload (estimate)
     - 158.92 mW
     - 157.60 mW
   * - worst setup slack, SS
     - +15.2 ps
     - +14.0 ps
   * - worst setup slack, FF
     - +260.6 ps
     - +266.1 ps
   * - worst hold slack, SS
     - +26.3 ps
     - +24.7 ps
   * - worst hold slack, FF
     - +13.1 ps
     - +6.7 ps
   * - all cclk sinks, insertion / skew, SS
     - 452.3 / 68.5 ps
     - 453.4 / 67.0 ps
   * - all cclk sinks, insertion / skew, FF
     - 285.6 / 49.4 ps
     - 290.3 / 56.3 ps
   * - cclk port registers, largest distance from the mean, SS / FF
     - 23.2 / 17.3 ps
     - 19.3 / 13.9 ps

Power fell at both levels: 0.20 mW (1.2%) in each partition, 1.32 mW at the top, of which 0.78 mW is the four
partitions and 0.54 mW the top's own cells (its combinational power fell by 0.89 mW). The top's clock power
rose by 0.33 mW: its tree has 302 buffers against 285 and more of them are BUFx16f, on a placement that
differs from 1.0's; this was not traced further. Setup slack at SS fell from +54.1 to +31.3 ps in the
partition, on a different worst path (``u_residual``, 25 cells, 35 ps of clock skew against it), and hold at FF
fell from +13.1 to +6.7 ps at the top, within the margin study's prediction (section Margins). The partition's
static IR drop rose from 0.36% to 0.41% (limit 0.5%), at cclk leaf buffers under the FIFO; not traced further.

The partition's utilization fell from 57.0% to 55.97%, below the window of 56 to 60% that the project's level
counts check holds a routed partition to around the specification's 58%. The outline is that of release 1.0,
as this release keeps it, and its cell area fell by 103 um2 (from 5,583 to 5,480 um2) with the hold buffers. The check
fails in ``make signoff``; see the release record.

Five worst paths
~~~~~~~~~~~~~~~~

From ``make worst-paths`` on the sign-off runs of ``make signoff`` in the release run (release 1.0's are in
its release record).

dac_channel:

Five worst setup paths

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode, corner
     - Start
     - End
     - Launch, capture clock (ps)
     - Cells, wires (ps)
     - Limited by
   * - +31.3
     - func, SS
     - u_residual.residual[1][0]$_DFF_P_/QN
     - u_residual.gain_up$_DFFE_PP_/D
     - 239.8, 204.8
     - 908.3 (25), 0.0
     - data path cells, 25 cells of 908 ps, skew -35
   * - +33.9
     - func, SS
     - u_trim.part_a[1][2]$_DFF_P_/QN
     - u_trim.hold_down$_DFF_P_/D
     - 235.7, 195.8
     - 880.4 (24), 0.0
     - data path cells, 24 cells of 880 ps, skew -40
   * - +36.9
     - func, SS
     - u_trim.code[58][1]$_SDFFE_PP0P_/QN
     - u_trim.part_a[3][7]$_DFF_P_/D
     - 244.7, 195.4
     - 858.9 (17), 0.0
     - data path cells, 17 cells of 859 ps, skew -49
   * - +41.2
     - func, SS
     - u_residual.gain[2]$_SDFFE_PP0P_/QN
     - u_residual.product[0][18]$_DFF_P_/D
     - 240.2, 204.3
     - 886.5 (25), 0.0
     - data path cells, 25 cells of 886 ps, skew -36
   * - +42.8
     - func, SS
     - u_trim.part_b[2][1]$_DFF_P_/QN
     - u_trim.hold_up$_DFF_P_/D
     - 235.5, 195.8
     - 882.6 (20), 0.0
     - data path cells, 20 cells of 883 ps, skew -40

Five worst hold paths

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode, corner
     - Start
     - End
     - Launch, capture clock (ps)
     - Cells, wires (ps)
     - Limited by
   * - +10.8
     - func, FF
     - u_residual.residual_copy_second[23]$_DFF_P_/QN
     - u_corr.select_negate[5]$_SDFF_PP0_/SI
     - 110.3, 131.4
     - 42.7 (1), 0.5
     - clock skew: skew 21, uncertainty 8, hold time 6 against 43 ps of data path (1 cells)
   * - +10.9
     - func, FF
     - u_corr.load[1]$_DFF_P_/QN
     - u_fifo.rd_ref[68]$_SDFF_PP0_/SI
     - 101.6, 121.7
     - 34.1 (1), 0.4
     - clock skew: skew 20, uncertainty 8, hold time 7 against 34 ps of data path (1 cells)
   * - +11.4
     - func, FF
     - smp_live[36]
     - u_fifo.entry_live[1][36]$_DFFE_PP_/D
     - 72.9, 85.0
     - 33.4 (2), 0.0
     - clock skew: skew 12, uncertainty 8, hold time 8 against 40 ps of data path (2 cells), input delay 0 ps
   * - +12.3
     - func, FF
     - smp_live[36]
     - u_fifo.entry_live[7][36]$_DFFE_PP_/D
     - 72.9, 83.5
     - 32.6 (2), 0.0
     - clock skew: skew 11, uncertainty 8, hold time 8 against 39 ps of data path (2 cells), input delay 0 ps
   * - +12.4
     - func, FF
     - smp_live[36]
     - u_fifo.entry_live[3][36]$_DFFE_PP_/D
     - 72.9, 83.0
     - 32.1 (2), 0.0
     - clock skew: skew 10, uncertainty 8, hold time 8 against 38 ps of data path (2 cells), input delay 0 ps

dac_backend:

Five worst setup paths

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode, corner
     - Start
     - End
     - Launch, capture clock (ps)
     - Cells, wires (ps)
     - Limited by
   * - +14.0
     - func, SS
     - u_ch3/scan_out[3]
     - scan_out[18]
     - 8.0, 0.0
     - 544.7 (4), 3.3
     - data path cells, 4 cells of 545 ps, skew -8
   * - +15.6
     - func, SS
     - u_ch0/scan_out[3]
     - scan_out[3]
     - 8.3, 0.0
     - 540.8 (3), 5.4
     - data path cells, 3 cells of 541 ps, skew -8
   * - +23.7
     - func, SS
     - u_ch2/scan_out[3]
     - scan_out[13]
     - 8.0, 0.0
     - 531.8 (3), 6.4
     - data path cells, 3 cells of 532 ps, skew -8
   * - +24.3
     - func, SS
     - u_ch1/scan_out[3]
     - scan_out[8]
     - 8.1, 0.0
     - 530.8 (3), 6.8
     - data path cells, 3 cells of 531 ps, skew -8
   * - +32.3
     - func, SS
     - u_ch0/obs_phase[0]
     - obs0_phase[0]
     - 8.3, 0.0
     - 478.9 (3), 0.5
     - data path cells, 3 cells of 479 ps, skew -8

Five worst hold paths

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode, corner
     - Start
     - End
     - Launch, capture clock (ps)
     - Cells, wires (ps)
     - Limited by
   * - +6.7
     - func, FF
     - pkt_data[31]
     - u_pkt.queue[0][31]$_DFFE_PP_/D
     - 233.3, 256.6
     - 35.5 (2), 0.0
     - clock skew: skew 23, uncertainty 8, hold time 6 against 44 ps of data path (2 cells), input delay 0 ps
   * - +6.8
     - func, FF
     - pkt_data[31]
     - u_pkt.queue[1][31]$_DFFE_PP_/D
     - 233.3, 256.6
     - 35.5 (2), 0.0
     - clock skew: skew 23, uncertainty 8, hold time 6 against 44 ps of data path (2 cells), input delay 0 ps
   * - +7.6
     - func, FF
     - pkt_data[31]
     - u_pkt.queue[2][31]$_DFFE_PP_/D
     - 233.3, 256.5
     - 36.1 (2), 0.1
     - clock skew: skew 23, uncertainty 8, hold time 6 against 45 ps of data path (2 cells), input delay 0 ps
   * - +8.4
     - func, FF
     - pkt_data[30]
     - u_pkt.queue[3][30]$_DFFE_PP_/D
     - 233.3, 256.5
     - 36.7 (2), 0.0
     - clock skew: skew 23, uncertainty 8, hold time 6 against 46 ps of data path (2 cells), input delay 0 ps
   * - +8.6
     - func, FF
     - pkt_data[31]
     - u_pkt.queue[3][31]$_DFFE_PP_/D
     - 233.3, 256.5
     - 36.8 (2), 0.1
     - clock skew: skew 23, uncertainty 8, hold time 6 against 46 ps of data path (2 cells), input delay 0 ps


The ingress inputs
------------------

The 958 hold buffers behind the ingress inputs (2.5 a register, 54 ps of buffer delay at FF on average) are
what the constraints ask for. An ingress input's minimum delay is 0 ps against the cclk register nearest the
mean arrival (the upconverter gives no better figure), and its capture register lies within the 25 ps that
port registers may lie from that mean. Read on the release candidate with the sign-off command's extraction
at FF, the path from ``ing_data[264]`` to ``u_ing2.live[72]`` has the reference register at 243.1 ps (early)
and the capture register at 280.9 ps (late):

- about 26 ps of that gap is on-chip variation: the 5% early and late derates apply to the whole of both
  clock paths, which share no common point that the timer credits, and each path is some 260 ps long;
- about 12 ps is the capture register's own offset from the reference at nominal delay;
- 8 ps of hold uncertainty, less a library hold time of -6.1 ps, and the repair's 20 ps margin.

Without buffers the path would miss by 27 ps at FF; it has four (76 ps) and ends at +48.7 ps, because SS binds
here: at SS the clock paths are about 400 ps long and the derates alone take about 40 ps.

The tree between the pin and these registers is the planned trunk (pin, root at the pin, a branch between
each pair of drops, a drop over each partition's pin), then a tap of its own for each slice's port
registers, two to four balancing buffers and a two-level tree. Its length is set by the mean that it must
meet: each partition's ``cclk`` pin is tapped early by the partition's own insertion (91 ps at FF from the
pin), so the top's registers can come no earlier than the latest drop plus that insertion, and the port
registers' balancing buffers bring them to the same mean. The trunk's branch stage alone takes 104 to 118 ps at
FF on the sign-off extraction (the root drives one net of some 60 fF to both branches and the centre).
Every picosecond taken off the whole insertion saves about 0.1 ps of the derate share at each corner, so a
trunk 60 ps faster at FF would save about 6 ps a path, about a quarter of a hold buffer. A repeater on each
root-to-branch wire was tried and did not shorten the insertion (section Attempts that were dropped). What
limits the ingress buffers is the budget itself (0 ps against the mean), the on-chip variation of two
unshared clock paths, and the hold margin. Repairing hold after global routing only, with the kit's hold buffers, took them
from 1,966 to 958.

Attempts that were dropped
--------------------------

- **Hold buffers of the kit in the partition.** With HB cells freed there, the partition took 378 hold
  buffers in place of 545, but the DAC core side inputs, whose hold needs the FF insertion (about 150 ps),
  took 590 ps at SS through seven of them: the setup constraint of ``dac_sysref`` in the partition's timing
  view rose from 243 to 450 ps, and the top missed setup by 6.8 ps at ``dac3_sysref``. The partition keeps
  them barred.
- **Hold cells freed for every step.** With the platform's list simply narrowed, setup repair and
  slew repair took 1,255 HB cells as well, and the partition's setup at SS fell from +28 to +6 ps in the flow.
- **The partition's hold repaired on global routes only.** Its global routes then came out with two or three
  gcell edges over the capacity kept for the detailed router, and a routing adjustment of 15% on M3 and M4
  moved the spot rather than clearing it. It repairs hold after the tree as well (item 3).
- **The top without the kit's hold buffers** (BUFx2 and BUFx4 only, hold on global routes): 3,549 hold
  buffers (2,503 on the ingress), and setup 0.7 ps short at SS in the flow's report.
- **A repeater halfway between the trunk's root and each branch** (release candidate otherwise). On the
  candidate the root drove some 250 um of trunk wire to each branch on one net of about 60 fF, the branch
  buffers saw a 240 ps transition, and the stage from root to branch took 164 ps at SS (sign-off
  extraction). With the repeaters the flow's extraction put the drop of slice 2 about 27 ps earlier at SS,
  but the taps were balanced to a later latest tap (394.7 against 377.4 ps SS on the placement estimate, since
  the tap trees came out deeper), the mean cclk insertion of the top's registers rose from 372.3 to 377.5 ps
  at SS in the flow's report, and the top took 2,270 hold buffers against 1,752. The trunk stays as planned in
  1.0. A second run that also took M6 for the placement estimate of the top's clock wires came out the same,
  since the layout tool already prices clock trunks by their routing layers.
- **The top with the kit's hold buffers and no setup kept in hand:** 2,404 hold buffers, and sign-off setup
  0.3 ps short at SS on two ingress endpoints (``ing_data[282]`` to ``u_ing2.live[90]``).

Margins
-------

The margins were set again from the measured error of the repair's estimate against sign-off, as the run
record Hold repair of the partition and its margin did for 1.0, with ``make hold-margin HOLD_LEVEL=LEVEL``
(sessions at SS and FF on the routed database, compared endpoint by endpoint with a sign-off run of the same
layout by ``scripts/hold_margin.py``).

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Partition, predicted worst sign-off hold at FF (ps)
     - Partition, hold buffers, about
     - Top, predicted worst sign-off hold at FF (ps)
     - Top, hold buffers, about
   * - 8
     - +0.2
     - 336
     - -3.2
     - 1,083
   * - 10
     - +2.2
     - 360
     - -1.2
     - 1,175
   * - 12
     - +4.2 (measured +10.8)
     - 378
     - -3.3
     - 1,237
   * - 16
     - +8.2
     - 590
     - +0.7
     - 1,508
   * - 20
     - +11.8
     - 1,095
     - +3.8 (measured +7.5)
     - 1,726

The partition's study ran on the release candidate (margin 12) and its sign-off run; the top's ran on the
layout with the kit's hold buffers and no setup in hand (margin 20) and its sign-off timing run, since the
top's repair is otherwise the release's. The prediction errs on the safe side by 3 to 7 ps. The partition
keeps 12 ps: 10 would save about 18 buffers for 2 ps of the predicted slack. The top keeps 20 ps: 16 is the
least margin whose prediction stays above 0 (+0.7 ps), which is within the prediction's own error of a miss,
for about 220 buffers. At the top the global route estimate misses sign-off by up to 25 ps on register paths
and 31 ps on port paths at FF, against 24 ps in the partition.

What went unchecked
-------------------

- Shift-mode power was not measured, as for 1.0.
- The ingress port registers' tap was not moved early within the 25 ps that the port registers may lie from
  the clock's mean, which would shorten their hold need; the 1.0 layout already had them 23.2 ps from it at SS.
- The cclk trunk was not rebuilt: one attempt (above) did not shorten the insertion, and none other was tried.

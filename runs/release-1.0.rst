Release 1.0
===========

Release 1.0 is commit 5bb68c2. On a clean checkout of that commit, ``make signoff`` found every layout stage
up to date (its inputs' content had not changed since the layouts of this session were built), ran the
sign-off command on both levels and then every project check and every check's bad-input case. Then
``signoff run signoff/LEVEL.toml --release`` ran at each level. Both levels are signed off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``make signoff``, dac_backend
     - stopped by the kernel's out-of-memory killer after 229 s (corners, slack and 15 other checks had
       passed), because a landing test and the partition's release run shared the machine; the same command
       was run again alone from the same checkout: SIGNOFF PASS dac_backend: 30 passed; not applicable:
       frozen, antenna, rebuilt, faults
   * - ``make signoff``, project checks
     - scan flush (5 and 22 chains), four-state reset, flat timing at SS and FF, region table, level counts,
       abstract against flat at SS and FF, hand-off views: all PASS; every bad-input case refused
   * - ``--release``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``--release``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dac_channel
     - dac_backend
   * - setup slack, SS with OCV
     - +54.1 ps
     - +15.2 ps
   * - hold slack, SS / FF
     - +29.3 / +9.3 ps
     - +26.3 / +13.1 ps
   * - static IR drop, VDD / VSS (estimates)
     - 0.32% / 0.36%
     - 1.04% / 1.22%
   * - power at TT on the workload (estimates)
     - 16.79 mW
     - 158.9 mW with four partitions
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.0% / 96.1%
     - 99.0% / 97.2%
   * - gate simulation
     - 22 of 22
     - 20 of 20
   * - placed instances
     - 36,996
     - 39,965
   * - utilization
     - 57.0%
     - 52.1%
   * - die
     - 140.4 x 73.44 um = 10,311 um2
     - 603.504 x 169.29 um = 102,167 um2, 3.56:1
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass

The clock figures of both levels are in the region table (``runs/region-table.txt``) and the flat timing
result (``runs/flat-timing.txt``), which this ``make signoff`` wrote. Over every cclk sink of the hierarchy,
the SRAMs included, insertion is 452.3 ps and skew 68.5 ps at SS; the cclk port registers lie within 23.2 ps
of the clock's mean at SS and 17.3 ps at FF, against 25 ps.

Worst paths of dac_channel
--------------------------

From ``make worst-paths WORST_LEVEL=dac_channel`` on the sign-off run of ``make signoff``.

Five worst setup paths
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode, corner
     - Start
     - End
     - Launch, capture clock (ps)
     - Cells, wires (ps)
     - Limited by
   * - +54.1
     - func, SS
     - u_trim.code[35][1]$_SDFFE_PP0P_/QN
     - u_trim.part_b[2][7]$_DFF_P_/D
     - 264.7, 224.0
     - 843.3 (15), 0.0
     - data path cells, 15 cells of 843 ps, skew -41
   * - +55.7
     - func, SS
     - u_trim.dac_trim[29]$_DFF_P_/QN
     - dac_trim[29]
     - 259.8, 0.0
     - 202.7 (3), 1.7
     - port budget, 450 ps outside the pin, skew -260
   * - +61.9
     - func, SS
     - u_trim.part_b[2][1]$_DFF_P_/QN
     - u_trim.hold_up$_DFF_P_/D
     - 263.9, 221.6
     - 864.7 (21), 0.1
     - data path cells, 21 cells of 865 ps, skew -42
   * - +62.0
     - func, SS
     - u_residual.negative_stage10[1]$_DFF_P_/QN
     - u_residual.gain_up$_DFFE_PP_/D
     - 256.7, 216.5
     - 887.3 (24), 0.0
     - data path cells, 24 cells of 887 ps, skew -40
   * - +65.6
     - func, SS
     - u_residual.residual[1][0]$_DFF_P_/QN
     - u_residual.offset_up$_DFFE_PP_/D
     - 257.3, 215.5
     - 870.6 (26), 0.0
     - data path cells, 26 cells of 871 ps, skew -42

Five worst hold paths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode, corner
     - Start
     - End
     - Launch, capture clock (ps)
     - Cells, wires (ps)
     - Limited by
   * - +9.3
     - func, FF
     - smp_live[5]
     - u_fifo.entry_live[7][5]$_DFFE_PP_/D
     - 73.5, 88.5
     - 33.5 (2), 0.0
     - clock skew: skew 15, uncertainty 8, hold time 8 against 40 ps of data path (2 cells), input delay 0 ps
   * - +9.5
     - func, FF
     - smp_live[5]
     - u_fifo.entry_live[5][5]$_DFFE_PP_/D
     - 73.5, 88.5
     - 33.6 (2), 0.0
     - clock skew: skew 15, uncertainty 8, hold time 8 against 40 ps of data path (2 cells), input delay 0 ps
   * - +10.3
     - func, FF
     - smp_live[5]
     - u_fifo.entry_live[6][5]$_DFFE_PP_/D
     - 73.5, 87.6
     - 33.4 (2), 0.0
     - clock skew: skew 14, uncertainty 8, hold time 8 against 40 ps of data path (2 cells), input delay 0 ps
   * - +10.5
     - func, FF
     - smp_live[5]
     - u_fifo.entry_live[4][5]$_DFFE_PP_/D
     - 73.5, 87.6
     - 33.5 (2), 0.0
     - clock skew: skew 14, uncertainty 8, hold time 8 against 40 ps of data path (2 cells), input delay 0 ps
   * - +10.9
     - func, FF
     - smp_live[5]
     - u_fifo.entry_live[3][5]$_DFFE_PP_/D
     - 73.5, 86.7
     - 33.0 (2), 0.0
     - clock skew: skew 13, uncertainty 8, hold time 8 against 40 ps of data path (2 cells), input delay 0 ps

Worst paths of dac_backend
--------------------------

From ``make worst-paths WORST_LEVEL=dac_backend`` on the top's sign-off run of the same checkout.

Five worst setup paths
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode, corner
     - Start
     - End
     - Launch, capture clock (ps)
     - Cells, wires (ps)
     - Limited by
   * - +15.2
     - func, SS
     - u_ch0/dac_trim[29]
     - dac0_trim[29]
     - 11.5, 0.0
     - 492.8 (2), 0.5
     - data path cells, 2 cells of 493 ps, skew -12
   * - +15.4
     - func, SS
     - u_ch1/dac_trim[29]
     - dac1_trim[29]
     - 11.3, 0.0
     - 492.8 (2), 0.5
     - data path cells, 2 cells of 493 ps, skew -11
   * - +15.5
     - func, SS
     - u_ch2/dac_trim[29]
     - dac2_trim[29]
     - 11.2, 0.0
     - 492.8 (2), 0.6
     - data path cells, 2 cells of 493 ps, skew -11
   * - +15.5
     - func, SS
     - u_ch3/dac_trim[29]
     - dac3_trim[29]
     - 11.2, 0.0
     - 492.7 (2), 0.6
     - data path cells, 2 cells of 493 ps, skew -11
   * - +20.1
     - func, SS
     - u_ch0/obs_phase[1]
     - obs0_phase[1]
     - 11.5, 0.0
     - 487.9 (3), 0.5
     - data path cells, 3 cells of 488 ps, skew -12

Five worst hold paths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode, corner
     - Start
     - End
     - Launch, capture clock (ps)
     - Cells, wires (ps)
     - Limited by
   * - +13.1
     - func, FF
     - scan_in[1]
     - u_ch0/scan_in[1]
     - 0.0, 5.6
     - 106.0 (7, 6 hold buffers), 0.4
     - hold time at the dac_channel pin: skew 6, uncertainty 8, hold time 85 against 112 ps of data path (7 cells), input delay 0 ps
   * - +13.3
     - func, FF
     - scan_in[17]
     - u_ch3/scan_in[2]
     - 0.0, 5.5
     - 107.0 (7, 6 hold buffers), 0.5
     - hold time at the dac_channel pin: skew 6, uncertainty 8, hold time 86 against 113 ps of data path (7 cells), input delay 0 ps
   * - +14.7
     - func, FF
     - scan_in[3]
     - u_ch0/scan_in[3]
     - 0.0, 5.6
     - 113.5 (7, 6 hold buffers), 0.4
     - hold time at the dac_channel pin: skew 6, uncertainty 8, hold time 91 against 119 ps of data path (7 cells), input delay 0 ps
   * - +15.8
     - func, FF
     - u_learn3.word_index[1]$_DFFE_PP_/QN
     - u_chif3.rsp_word[33]$_DFFE_PP_/SI
     - 246.2, 272.5
     - 32.8 (1), 0.2
     - clock skew: skew 26, uncertainty 8, hold time 6 against 33 ps of data path (1 cells)
   * - +16.3
     - func, FF
     - scan_in[7]
     - u_ch1/scan_in[2]
     - 0.0, 5.5
     - 109.2 (7, 6 hold buffers), 0.6
     - hold time at the dac_channel pin: skew 6, uncertainty 8, hold time 86 against 116 ps of data path (7 cells), input delay 0 ps

What went unchecked
-------------------

- The SRAMs have typical-only views, so every timing, power and IR figure that touches them is an estimate.
- Shift-mode power was not measured.
- The top's sign-off step inside ``make signoff`` did not finish (see above); its rerun used the same
  checkout, build and command.
- ``signoff`` has no LVS deck for ASAP7: it traced the GDS's metal and vias to the cells' pins and extracted
  no device.

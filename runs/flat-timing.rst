Flat timing of the hierarchy
============================

Neither level's sign-off sees a path that crosses the partition's edge whole. ``make flat-timing-result`` times
the top with all four partitions flat, at SS and FF, with the netlists and extracted parasitics of both levels'
whole sign-off runs (each partition's parasitics read at its instance path), the top's functional constraints
and the partition's own exceptions inside every instance. It writes ``runs/flat-timing.txt`` and, through the
same measurement, the cclk rows of ``runs/region-table.txt``. The table and the notes below come from the layouts of
commit 3e47c37 (the outline at RTL freeze, the cclk trunk at the top, the partition's 12 ps hold margin). The
section Release layouts gives the same figures for commit 5bb68c2.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - top into the partitions (``smp_*``, ``cmd_*``, ``rsp_ready``)
     - +149.4
     - +114.0
     - +56.0
   * - partitions to the top (``cmd_ready``, ``rsp_*``)
     - +218.8
     - +167.7
     - +60.1
   * - ``obsN_data`` and ``dacN_sysref`` in, worst channel
     - +122.0
     - +130.2
     - +57.7
   * - ``dacN_data``, ``dacN_trim`` and ``obsN_phase`` out, worst channel
     - +18.7
     - +363.2
     - +178.0
   * - cclk insertion and skew over 12,540 registers (limits 595 and 100)
     - 414.3, 53.4
     -
     - 268.2, 42.3

All four channels agree within about 1 ps. The boundary paths keep far more hold slack flat than in the
partition's own run (+9.3 ps at FF from ``smp_live`` with its 0 ps minimum input delay), because the top's
boundary register launches the real path a clock-to-output and a wire after the cclk mean. The tightest
crossing is the ``dacN_trim`` output at SS, +18.7 ps, where the partition's 450 ps budget meets the top's route
from the partition pin to the die edge::

   dac0_out_setup_ps                  18.7    260.9  >= 0     pass   info    SS: u_ch0/u_trim.dac_trim[29]$_DFF_P_/QN to dac0_trim[29]
   boundary_in_hold_ps               114.0     56.0  >= 0     pass   pass    SS: u_bnd0.smp_live[5]$_DFF_P_/QN to u_ch0/u_fifo.entry_live[7][5]$_DFFE_PP_/D

This output path is also the worst setup of the whole flat design. Its worst hold, +11.0 ps at FF on a scan
input inside partition 0, is judged by the partition's own sign-off.

The write sides of the four partitions land within 4 ps of the mean of all cclk registers at SS and within 6 ps
at FF, so each partition pin is tapped early enough through the trunk. The top's own registers spread wider, from
332.8 to 386.2 ps at SS. The slice 2 tree is the late one (insertion 414.3 ps, skew 30.6 ps behind its drop), and
its ingress registers (``u_ing2.live``) stand 27.0 ps after the mean at SS and 28.8 ps at FF. The region table
fails on that against the specification's 25 ps for port registers, although the sign-off command's own window
(30 ps in ASAP7) passes. The same skew puts the ``ing_data`` inputs of slice 2 among the top's worst hold
paths, +16.9 ps at FF with its registers 36 ps after the reference.

Not checked: the shift mode and the typical corner. The SRAMs have typical views only, so paths into and out of
them, and the cclk rows that hold their clock pins, are estimates.

Release layouts
---------------

In the release layouts (commit 5bb68c2) each slice's ingress registers hang on a tap of their own, which the
balance step brings to the clock's mean. ``make signoff`` on that commit wrote ``runs/flat-timing.txt`` and
``runs/region-table.txt``, and both pass.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - top into the partitions
     - +83.8
     - +124.3
     - +54.1
   * - partitions to the top
     - +297.1
     - +162.8
     - +56.8
   * - ``obsN_data`` and ``dacN_sysref`` in, worst channel
     - +122.0
     - +130.2
     - +57.7
   * - ``dacN_data``, ``dacN_trim`` and ``obsN_phase`` out, worst channel
     - +18.7
     - +363.2
     - +178.0
   * - cclk insertion and skew over 12,540 registers (limits 595 and 100)
     - 446.5, 41.7
     -
     - 285.6, 41.1

The cclk port registers now lie within 23.2 ps of the mean at SS and 17.3 ps at FF, against 25 ps. The worst
setup into the partitions is a reset register's path into a response FIFO pointer (+83.8 ps at SS).


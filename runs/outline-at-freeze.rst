Outline at RTL freeze
=====================

Both levels were laid out again on the outline that the specification derives at RTL freeze (section Outline at
RTL freeze): a partition of 140.4 x 73.44 um and a top of 603.504 x 169.29 um, 3.56 times as wide as tall. The
earlier outlines were a partition of 134.784 x 78.3 um and a top of 581.04 x 174.96 um (3.32:1). Each run below
is `make route-LEVEL` from the commit named, and the flow's slack is its own report at the slow corner (setup) and
the fast corner (hold).

Partition
---------

The first run (commit aa7fe0e) stopped after global routing with one track too many on M3 at the east end of the
port band, where the trim code drivers meet the 384 trim pins::

   [INFO GRT-0096] M3  351567  126550  36.00%  0 / 1 / 1
   violation type: Vertical congestion  bbox = (132.8100, 5.7000) - (133.3800, 6.2700)

The port band is lower on the wide outline, so it was filled to 50% in place of 55% (commit 0a7d672). That
layout routed clean, and its whole sign-off run passed all but one check besides mutants: the static drop on VSS
was 0.516% against 0.5%. The drop was above 2.5 mV along the whole width between y = 50 and 60 um, under the
FIFO's south rows, and nowhere else above 2.3 mV.

Denser M5 straps (a pair every 2.16 um) overflowed M5 at the trim end of the south edge by five tracks, since
the 1,021 south pins need nearly every M5 track, so they were not kept. Denser M6 straps (a pair every 2.7 um)
left two tracks too many on M4 at the residual's copies. With the M6 pairs and a fifth of the tracks kept for
the detailed router in place of a quarter (commit 958308c), the partition routed clean and its drop fell to
0.36%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0a7d672 (M6 pair every 5.4 um)
     - 958308c (M6 pair every 2.7 um)
   * - setup slack, sign-off
     - +49.2 ps
     - +26.7 ps
   * - hold slack, sign-off
     - +16.5 ps
     - +13.5 ps
   * - static drop VDD / VSS
     - 0.417% / 0.516%
     - 0.353% / 0.361%
   * - power at TT on the workload
     - 16.89 mW
     - 16.96 mW
   * - placed instances
     - 38,028
     - 38,632
   * - utilization (sign-off)
     - 57.9%
     - 58.3%

Top
---

The first top run on the new outline (partitions of commit 0a7d672) left 76 violations after detailed routing,
all within 0.2 um of the partitions' north edge: 56 shorts with the partitions' closed M3 to M6, 16 spacing
faults and 4 end-of-line faults against the band's VSS straps::

   violation type: Short  srcs: net:net945 inst:u_ch0  bbox = (61.7490, 77.6960) - (61.8180, 77.7280) on Layer M6
   [WARNING DRT-9910] 76 violations are left after 4 rounds; this layout does not close.

The band's M5 straps ended at the partitions' edge, so where one stood right above a north pin, the route into
that pin had to step aside inside the partition. With the partitions' macro grid given a halo of 1.08 um
(commit caaef37), the straps end 1.08 um short, and the top routed with no violation: setup +28.9 ps, hold
+13.7 ps in the flow's report. On the partition of commit 958308c the top routed clean again with setup
+14.6 ps and hold +16.9 ps, and its utilization is 52.0% at 3.56:1.

Not checked in these runs: the planned cclk trunk (the tree builder's own tree still serves), and mutants at
either level.

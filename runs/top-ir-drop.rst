Static IR drop at the top and the bump array
============================================

The top's drop is measured by ``signoff run signoff/dac_backend.toml --only power,ir``, fed at points on the
M9 straps under the chip's bumps. The points are written by ``scripts/bump_sources.py`` from the routed DEF.
The power is that of the testbench's workload run at TT, 158.5 mW with each partition counted at the 16.9 mW of
its own run. The SRAM views are typical only, so every figure here is an estimate.

The first run fed the grid of the earlier layout, with M8 and M9 pairs every 21.6 um, from bumps on a 43.2 by
43.7 um grid. The drop led at the SRAMs of the north band. A second run fed every M9 strap at points 4 um apart,
which leaves only the drop below M9, and that halved it. So the spread of the current from each bump through
thin M9 and M8 straps was half of the drop. Both layers carry nothing but supply, so the pairs were placed every
7.2 um, which gives each supply three times the metal.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - Drop VDD
     - Drop VSS
     - Worst place
   * - M8 and M9 every 21.6 um
     - bumps 43.2 x 43.7 um
     - 2.83%
     - 2.58%
     - 64x64 SRAM of channel 0, 256x64 SRAM of channel 3
   * - M8 and M9 every 21.6 um
     - every M9 strap
     - 1.25%
     - 1.28%
     - 64x64 SRAMs of channels 1 and 2
   * - M8 and M9 every 7.2 um
     - bumps 43.2 x 43.7 um
     - 1.59%
     - under 1.5%
     - pins of partition 3
   * - M8 and M9 every 7.2 um
     - bumps 36 x 35 um
     - 1.36%
     - 1.41%
     - pins of partition 2

The first and second rows were partial runs on the layout of commit 0fc7f9d, before the partitions had a run of
their own that gave their power. The third row is from the whole sign-off run of the top at commit fb6c582, the
fourth from a partial run on the same layout with the feed points now in the sign-off configuration. With
bumps 36 by 35 um apart, the nearest bumps of one supply lie about 50 um apart. The integration notes give this
array as the feed that the chip must provide.

Not checked: current density, which the sign-off command leaves to the project, and the drop at the fast corner.

Integration notes
=================

``dac_backend`` is delivered as a hardened block for the chip's top level. It is a rectangle of 581.04 by
174.96 um with its four channel partitions along the south edge, each facing its DAC core, and the
ingress, packet and status lanes on the north edge. This note gives what you need to place it, feed it,
route over it and time it. The ports, formats and registers are in the interface document, and the reasons
for the floorplan and the clocking are in the specification.

Hand-off views
--------------

``make handoff`` builds both levels to GDS if needed and collects the views in ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout with the standard cells merged, SRAMs as their kit abstracts
   * - ``LEVEL.lef``
     - abstract with pins, M1 to M6 closed over the core, M7 as drawn
   * - ``LEVEL.def``
     - routed database, with the M7 routing blockages of the reserved stripes
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing models, one corner each
   * - ``LEVEL.v``
     - final netlist with scan
   * - ``LEVEL.spef``
     - parasitics extracted from the routed layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes

Each timing model is written in a session that loads only its own corner, because with several corners
loaded the fast model takes the slow clock-to-output delays and hides hold misses. The models are written
from the SDC without driving cells, since a driver on a clock port would add its delay to every arc. The
SRAMs have a typical view only, so every arc that passes through one is an estimate at the slow and fast
corners.

The SDC files read ``at_mean_arrival`` from the sign-off command's SDC library to place the cclk port
budgets against the mean arrival of the cclk registers. If your timer lacks it, replace the call by the
cclk insertion delay that the block's report gives.

Placement and layers
--------------------

The block may be placed R0 or MX only, so that its partitions keep facing the DAC cores on the south. The
DAC ports of channel N (``dacN_*``, ``obsN_*``, ``dclkN`` and ``dclkN_rst_n``) lie on M5 on the south edge,
directly under the partition pins they drive. The ingress word of channel N lies on the north edge above
its partition, and the packet and status lanes and ``cclk`` are at the center of the north edge.

The block routes signals on M1 to M7. One third of the M7 tracks is kept free for the chip's routes over
the block: a stripe 3.6 um wide every 10.8 um, midway between the M7 supply strap pairs, over the whole
die. The abstract shows these stripes open and the DEF carries them as routing blockages. M8 and M9 carry
only the block's supply mesh.

Power
-----

VDD and VSS are pins on the M9 straps, a pair every 7.2 um. The chip's bumps, or its grid above M9, must
feed these straps at least as densely as the bump array that the block was signed off with:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump pad
     - 16 um square, centered on an M9 strap pair
   * - bump grid
     - 36 um in x by 35 um in y, five rows at y = 17.5, 52.5, 87.5, 122.5 and 157.5 um
   * - supply of each bump
     - VDD and VSS alternate along each row and each column, so the nearest bumps of one supply lie
       about 50 um apart
   * - feed points in sign-off
     - five points on each strap of the bump's supply under its pad

The block's sign-off configuration lists these feed points, written by ``scripts/bump_sources.py`` from the
routed DEF. A sparser feed raises the drop, because M9 and M8 spread the current from each bump. The
static drop is shared as 0.5% of the supply inside a partition, from its M6 pins, and 1.5% in the top,
from the bumps, so the two add up to the chip's budget of 2%. With this array the top's drop is 1.36% on
VDD and 1.41% on VSS, both at a partition's pins, and a partition's own drop is 0.45%.

Clocks and resets
-----------------

``cclk`` and ``dclk0`` to ``dclk3`` run at 1.0 GHz in the functional mode and at 100 MHz in the shift mode.
Every dclk is unrelated to cclk and to each other. The DAC core times its side against dclkN at its own
pin, so the budgets of the ``dacN_*`` and ``obsN_*`` ports count from the dclkN pin edge, and the
partition's dclk insertion delay is inside the block's timing model. The lanes on the north edge count
from the mean arrival of the cclk registers.

Each reset pin is asynchronous to every clock and is synchronized inside. What a reset of one domain does
is given in the specification, section Resets.

Test
----

Scan uses 22 chains: ``scan_in[5N]`` to ``scan_in[5N+4]`` for partition N (one cclk chain and four dclkN
chains) and ``scan_in[20]``, ``scan_in[21]`` for the top's own cclk chains, with ``scan_en`` common to all.
Each chain ends on the matching ``scan_out`` bit. In the shift mode the tester drives every clock at
100 MHz.

Integration notes
=================

``dac_backend`` is delivered as a hardened block for the chip's top level. It is a rectangle of 589.68 by
167.94 um. Its four channel partitions, ``u_ch0`` to ``u_ch3``, stand in a row along the south edge, each
facing its DAC core, and the north band above them holds the ingress registers, the reference and
accumulator SRAMs, the learning engines, the packet and status lanes and the cclk distribution. This note
gives what you need to place the block, feed it, route over it, clock it, bring it up and time it. The
ports, word formats and registers are in the interface specification, and the reasons for the floorplan and
the clocking are in the specification.

Every figure comes from the release run of release 1.4 (commit 266bcbc), on the top with the pair mask ECO,
which is the top that is handed off (``build/handoff/dac_backend_pair_mask`` after ``make handoff``): its
layouts, the sign-off command's runs of the three configurations and the project's checks in that run's ``make
signoff``, unless a section names another run. Every power, IR drop and timing figure that includes the SRAMs
rests on their typical-only views, and every figure taken through a timing view rather than the layout is an
abstract's. Both kinds are marked as estimates.

Release 1.4
-----------

Release 1.4 rebuilds both levels from the frozen RTL with spare cell clusters and a planned scan enable tree,
and applies the pair mask ECO again to the rebuilt top, with clock gates for its mask registers (specification,
sections Spare cells, Scan enable distribution (release 1.4) and Release 1.4). The outline, pins, ports,
partition placement, SRAM placement, power grid and bump array are unchanged. Its top with the ECO is SIGNOFF
OPEN on one goal of the release, its power at TT (157.46 mW against 157.32 mW), and is not signed off; its
partition and base top are signed off (run record Release 1.4). For the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - power at TT on the workload, with partitions (estimate)
     - 157.78 mW
     - 157.46 mW
   * - setup and hold at the top, SS and FF
     - +15.5 ps, +6.3 ps
     - +37.5 ps, +6.1 ps
   * - ``scan_in[20]``, ``scan_in[21]`` chain length
     - 2,659 and 2,697 registers
     - 2,623 and 2,733 registers, each shifting inverted
   * - scan enable settling at SS, the top's own pins, all pins
     - 853.1 ps, 1,295.0 ps
     - 122.3 ps, 410.5 ps
   * - cclk insertion and skew over every sink, SS
     - 451.7 ps, 78.4 ps
     - 472.0 ps, 81.1 ps
   * - spare cells
     - none
     - 29 clusters (377 cells) at the top and 28 (364 cells) in each partition, outputs open, inputs tied low
   * - utilization (level counts)
     - 52.2%
     - 52.2%

The spare cells are for a later fix in metal alone: each cluster holds gates, buffers, inverters and scan
flops, placed near the unit that a fix could touch, with every input tied low through a tie cell and every
output open (specification, section Spare cells). They are kept ``dont_touch`` and count in utilization. The
chip's LVS sees them as cells with open outputs.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um, block coordinates)
   * - die
     - (0, 0) to (589.68, 167.94)
   * - core
     - (8.64, 1.08) to (581.04, 166.86)
   * - port buffer rows along the south core edge
     - 3.24 tall, y = 1.08 to 4.32
   * - partition ``u_chN``, 136.944 x 72.63, R0
     - lower left at x = 8.64 + 145.152 N, y = 4.32 (x = 8.64, 153.792, 298.944 and 444.096)
   * - channels between partitions
     - 8.208 wide
   * - north band
     - y = 76.95 to 166.86, 89.91 tall, cut into four slices of 145.152 above the partitions

Place the block R0. A mirror about the y axis (MY) keeps the partitions on the south edge but reverses the
order of the channels and of every partition's DAC pins, so it can be used only with DAC cores mirrored to
match. Any other orientation turns the partitions away from their DAC cores.

Pins
----

Every signal pin lies on M5, on the north or the south edge. The south pins of channel N stand directly
below the partition pins that they drive or that drive them, in the DAC core's cell order, so each DAC net
crosses only the 4.32 um strip of port buffers between the die edge and the partition. The ingress word of
channel N stands above its partition, bit i of the channel over the partition's ``smp_live`` bit i, and each
partition's scan ports stand above the partition's own.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Ports
     - Pins
   * - south
     - under partition N, x = 9.804 to 144.444 um for channel 0 and 145.152 um further for each channel
     - ``dacN_data`` (608), ``dacN_trim`` (384), ``obsN_phase`` (2), ``obsN_data`` (24), ``dacN_sysref``,
       ``dclkN``, ``dclkN_rst_n``
     - 1,021 per channel, 4,084 in all
   * - north
     - above partition N, x = 9.948 to 127.932 um for channel 0 and 145.152 um further for each channel
     - ``ing_data[96N+95:96N]``, ``scan_in[5N+4:5N]``, ``scan_out[5N+4:5N]``
     - 106 per channel, 424 in all
   * - north
     - center, x = 246.684 to 297.9 um, ``cclk`` at x = 272.268 um
     - ``pkt_data`` (32), ``pkt_valid``, ``pkt_ready``, ``ing_sysref``, ``cclk``, ``cclk_rst_n``, ``scan_en``,
       ``scan_in[21:20]``, ``scan_out[21:20]``, ``sts_valid``, ``sts_data`` (32)
     - 75
   * - M9 straps over the whole die
     - a VDD and VSS pair every 7.2 um
     - ``VDD``, ``VSS``
     - see Power

The block has 4,583 signal pins, 551 inputs and 4,032 outputs. The positions above are read from the
abstract of release 1.2; release 1.4's abstract has the same pins on the same layer and edges (``make
handoff-views`` in its release run).

Routing over the block
----------------------

The block routes its signals on M1 to M7, and its abstract is closed on M1 to M6 over the core. M7 carries the
block's supply strap pairs (0.544 um wide, a pair every 10.8 um) and the block's signals, except in stripes
kept free for the chip: a stripe 3.648 um wide (57 M7 tracks) in every 10.8 um, midway between two strap
pairs, over the whole height of the die. That is a third of the M7 tracks. The abstract is to show M7 as
drawn, with the stripes open, and the DEF carries them as routing blockages. M8 and M9 carry only the block's
supply mesh, so the chip can route nothing over the block above M7.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - reserved M7 stripes in the DEF
     - 54 stripes, 3.648 um every 10.8 um, the first from x = 3.736 to 7.384 um
   * - share of the die width
     - 33.4%
   * - stripes open in the abstract
     - 54 of 54

Inside a partition every layer up to M6 is closed and M7 is free, so the block's own M7 signals and the
chip's M7 stripes both pass over the partitions.

Power
-----

The block has one supply, VDD and VSS at the kit's 0.7 V. Its supply pins are the M9 straps, 1.6 um wide, a
VDD and VSS pair every 7.2 um over the whole die. The chip's bumps, or its grid above M9, must feed these
straps at least as densely as the bump array that the block is signed off with.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump pad
     - 16 um square, centered on an M9 strap pair
   * - bump pitch
     - 36 um in x (every fifth strap pair) by 35 um in y
   * - rows and columns
     - 5 rows at y = 13.97, 48.97, 83.97, 118.97 and 153.97 um, 16 columns at x = 26.64 to 566.64 um,
       80 bumps
   * - supply of each bump
     - VDD and VSS alternate along each row and each column, so the nearest bumps of one supply lie about
       50 um apart
   * - feed points in sign-off
     - five points on each strap of the bump's supply under its pad

The sign-off configuration of the top lists these feed points, written by ``scripts/bump_sources.py`` from
the routed DEF. A sparser feed raises the drop, because thin M9 and M8 straps spread the current from each
bump. The static drop is shared between the levels: 0.5% of the supply inside a partition, from its M6 pins,
and 1.5% in the top, from the bumps, so that the two stay within the chip's 2% per rail. The worst places are
given in the coordinates of each level.

.. list-table::
   :header-rows: 1

   * - Static IR drop (estimates)
     - Limit
     - VDD
     - VSS
     - Worst place
   * - partition, from its M6 pins
     - 0.5%
     - 0.42%
     - 0.40%
     - the cclk root buffer ``clkbuf_0_cclk``, at (60.3, 57.5) um for VDD and (60.3, 57.2) um for VSS
   * - top, from the bumps
     - 1.5%
     - 1.06%
     - 1.15%
     - the reference SRAMs of slice 0, at (12.8, 102.5) um for VDD and (12.8, 134.9) um for VSS

The drop is taken at TT on the power of the testbench's workload. The power below is the sign-off
command's, at TT and 1.0 GHz on the same workload, with each partition counted at the power of its own run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Conditions
     - One partition
     - Top with four partitions
   * - functional (estimates)
     - TT, 1.0 GHz, the testbench's workload
     - 16.57 mW
     - 157.46 mW
   * - scan shift (estimates)
     - 100 MHz on every clock, every flop shifting
     - 4.36 mW
     - 31.72 mW

The SRAMs count about 35 mW for the four 256x64 and about 43 mW for the eight 64x64 (specification, Power
grid and IR drop).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, functional and shift
     - Reaches
   * - ``cclk``
     - north edge, center
     - 1.0 ns, 10 ns
     - the top's registers and SRAMs, and through ``u_chN/cclk`` each partition's write side
   * - ``dclkN``
     - south edge, next to partition N's DAC port bank
     - 1.0 ns, 10 ns
     - partition N's read side, through ``u_chN/dclk``

Each dclk is mesochronous with cclk and with the other dclks, and the block times them as unrelated. The DAC
core times its side against dclkN at its own pin, so the budgets of the ``dacN_*`` and ``obsN_*`` ports
count from the dclkN pin edge, and the partition's dclk insertion is inside the block's timing view. The
lanes on the north edge count from the mean arrival of the cclk registers (interface specification, Top
ports).

The insertion that the chip sees at each clock pin is given below, from the pin to the latest register that
it clocks. The flat figures time the top with each partition's netlist and parasitics at its instance, with
on-chip variation, and take each register's arrival midway between early and late for the skew; they count
the 12,540 cclk registers of the top and the four partitions, and the 5,831 dclk registers of each partition,
but no SRAM clock pin. The view figures are the clock tree paths of the top's own timing view at a 20 ps
transition, which is what a tree builder at the chip reads. They carry no on-chip variation, so they lie about
5% inside the flat range on each side.

.. list-table::
   :header-rows: 1

   * - Pin
     - Corner
     - Latest, flat
     - Skew, flat
     - Clock tree path, top's view (estimate)
   * - ``cclk``
     - SS
     - 472.0 ps
     - 81.1 ps
     - 331.4 to 420.3 ps
   * - ``cclk``
     - FF
     - 297.3 ps
     - 55.8 ps
     - 188.8 to 245.1 ps
   * - ``dclkN``
     - SS
     - 255.8 ps
     - 21.1 ps
     - 200.7 to 233.7 ps
   * - ``dclkN``
     - FF
     - 140.9 ps
     - 15.7 ps
     - 111.1 to 132.0 ps

These figures come from the release run of commit 266bcbc: the flat timing result on the ECO's top for cclk, the
region table for dclk (whose dclk rows time the partition from its pin) and ``make handoff-views`` for the views
of the ECO's top. The latest cclk sinks are the pair mask's registers behind their 16 clock gates in the packet unit
(region table); the base top, without them, reaches 424.9 ps with 41.0 ps of skew at SS. The specification's limits are 595 ps of insertion and 100 ps of skew for cclk over every
sink, and 350 ps and 80 ps for each dclk inside its partition. cclk runs on an M6 trunk along the north band
with one drop into each slice, and each partition's write side lands among the top's own registers at both
corners.

Resets and sysref
-----------------

Every reset pin (``cclk_rst_n`` and ``dclk0_rst_n`` to ``dclk3_rst_n``) is active low, asynchronous to
every clock, and synchronized inside. Hold a reset for at least 8 cycles of the slowest clock that it
reaches. A reset of either domain resets the whole partition of its channel, and ``cclk_rst_n`` resets
all four channels and the top. What each reset leaves in the design is given in the specification, section
Resets, and what the ports show during it in the interface specification, section Resets.

Bring each channel up in this order.

1. Hold every reset for at least 8 cycles and release it. Read STATUS until bits 1 and 2 (write side and read
   side waiting) are both set.
2. Send one sysref event to ``ing_sysref`` and to every ``dacN_sysref``. Whatever the phase between the clocks,
   channel N's ``dacN_sysref`` must be captured by dclkN from 1 cycle before to 3 cycles after the cclk capture of
   ``ing_sysref``. STATUS bit 0 then shows the channel aligned, and the latency from ``ing_data`` to
   ``dacN_data`` is 9 cycles in every channel. From 2 to 1 cycles before, the channel may align or stay waiting.
   Outside these limits the outcome is not defined (interface specification, section Latency). If bit 0 stays
   clear, write ARM and start again.
3. Every later sysref must fall on a multiple of 8 cycles of the count. One that does not is reported and
   changes nothing.
4. Continue with the alignment search and the learning set-up of the specification, section Bring-up.

Test
----

Scan uses 22 chains with ``scan_en`` common to all. No chain crosses a clock domain, so no lockup latch is
needed, and every clock gate takes ``scan_en`` as its test enable, so every gated register shifts. In the
shift mode the tester drives every clock pin at 100 MHz and holds ``scan_en`` at 1. There are no other test
pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - ``scan_in[5N]`` to ``scan_out[5N]``
     - cclk
     - partition N's write side
   * - ``scan_in[5N+1]`` to ``scan_in[5N+4]``, out on the same bits of ``scan_out``
     - dclkN
     - partition N's read side, in four strips
   * - ``scan_in[20]``, ``scan_in[21]``
     - cclk
     - the top's own registers

``scan_out`` is 0 in the RTL, since the chains are stitched in layout: by location after placement, then
again in order of the clock tree, so the order of the registers along a chain follows the tree and not
the floorplan. A project script shifts a pattern through every chain of the routed netlist.

Scan enable settling
~~~~~~~~~~~~~~~~~~~~

No mode times the ``scan_en`` tree. The functional constraints hold ``scan_en`` at 0 and the shift
constraints hold it at 1, so sign-off never sees it change, and the layout reading gives its paths no
timing. ``make scan-en-arrival`` therefore times ``scan_en`` on its own, from its pin to the SE pin of
every scan flop and the test enable of every clock gate, with the clocks propagated from their pins and
no other constraint. The ``scan_en`` and clock pins are driven by the SDC's driving cell
(``BUFx4_ASAP7_75t_R``, whose own 1 to 12 ps are included) with its input at time 0, the delays carry the 5% on-chip variation, and clock
uncertainty is not added. The check fails if any scan enable pin is not reached from ``scan_en``, and from
release 1.4 also if the four partitions' ``scan_en`` pins are reached more than 100 ps apart or any scan
enable pin of the flat design later than 600 ps at SS.

Release 1.4 builds a planned tree from the ``scan_en`` pin (specification, section Scan enable distribution
(release 1.4)): one branch of two levels of LVT buffers to the four partitions' pins and a tree of up to five
levels over the top's own pins, each partition with its own tree of four levels behind its pin.

Change ``scan_en`` at least the settling time below before the first shift edge (after it rises) or the
first capture edge (after it falls) at the clock pins. The settling time is the arrival at the SE pin
plus its setup time, less the clock's own insertion to that register, and the worst over both edges.
The latest arrival alone, counted from the ``scan_en`` pin, is given beside it.

.. list-table::
   :header-rows: 1

   * - Scan enable pins
     - Pins
     - Latest arrival, SS
     - Latest arrival, FF
     - Settling time, SS
     - Settling time, FF
   * - the top's own registers and clock gates
     - 5,380
     - 371.6 ps
     - 239.1 ps
     - 122.3 ps
     - 69.0 ps
   * - inside ``u_ch0``
     - 7,694
     - 378.1 ps
     - 245.3 ps
     - 406.8 ps
     - 249.6 ps
   * - inside ``u_ch1``
     - 7,694
     - 379.0 ps
     - 246.1 ps
     - 407.6 ps
     - 250.4 ps
   * - inside ``u_ch2``
     - 7,694
     - 382.2 ps
     - 249.0 ps
     - 410.5 ps
     - 253.3 ps
   * - inside ``u_ch3``
     - 7,694
     - 380.8 ps
     - 247.7 ps
     - 409.3 ps
     - 251.9 ps
   * - ``dac_channel`` alone, from its own ``scan_en`` pin
     - 7,694
     - 221.4 ps
     - 137.5 ps
     - 255.2 ps
     - 144.9 ps

For the block, allow 0.41 ns at SS and 0.25 ns at FF, both set inside ``u_ch2`` by a trim code register. The
partitions' ``scan_en`` pins are reached within 3.7 ps of each other at SS (limit 100 ps), and the latest scan
enable pin at 382.2 ps (limit 600 ps). The latest pin of the top's own is a pair mask register, which the ECO
joined to a leaf of the kept tree. The shift constraints give the ``scan_en`` pin 40% of the 10 ns shift
period, which leaves 6 ns for these paths. Release 1.3's ``scan_en`` passed 14 to 25 repair buffers in series
and needed 1.30 ns at SS.

Keep ``scan_en`` stable for at least 252 ps at SS and 156 ps at FF after the last edge at the clock pins
before it changes. Its earliest arrival at the top's own registers (191.3 ps at SS, 117.5 ps at FF) comes
before their clock, while inside the partitions it arrives after their clock at both corners.

These figures come from the release 1.4 layouts with the ECO, read as their sign-off netlists and extracted
parasitics, and were measured by ``make scan-en-arrival`` on the ECO's top in the ``make signoff`` of the
release run of commit 266bcbc. On the base top the figures differ by at most 3 ps inside the partitions, and its
own pins settle in 116.6 ps at SS.
Per pin figures are in ``build/checks/pair_mask/scan_en/LEVEL_CORNER/pins.tsv`` (the base top's in
``build/checks/scan_en/``).

Shift mode power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the shift mode every scan register loads its scan input and every clock gate is open, so the whole
clock tree and every register switch at the 100 MHz shift clock. ``make shift-power`` measures that mode
on the flat routed netlists of the top and its four partitions. The simulator holds ``scan_en`` at 1,
drives every clock pin with a 10 ns period and shifts alternating ones and zeros into all 22 chains. Once
the longest chain (2,733 registers on the ECO's top) is full, every scan register output changes in every cycle, which is the
most that any shift pattern can give. The activity of the next 200 cycles is written as SAIF and read into
the layout tool at TT, with the extracted parasitics of each level's sign-off run and the top's shift
constraints, and it annotates every pin of the design.

.. list-table::
   :header-rows: 1

   * - Scan shift power at TT, 100 MHz (estimates)
     - Release 1.4 top (pair mask ECO)
     - Release 1.4 base top
     - Release 1.3 top (pair mask ECO)
   * - total, top with four partitions
     - 31.72 mW
     - 31.45 mW
     - 31.75 mW
   * - clock network
     - 2.14 mW
     - 2.12 mW
     - 2.11 mW
   * - registers
     - 10.98 mW
     - 10.88 mW
     - 10.97 mW
   * - combinational logic
     - 9.23 mW
     - 9.09 mW
     - 9.30 mW
   * - SRAMs
     - 9.36 mW
     - 9.36 mW
     - 9.36 mW
   * - one partition's share
     - 4.36 mW
     - 4.36 mW
     - 4.36 mW

The SRAMs count their Liberty power at one access in 10 ns, and each 256x64 adds 0.6 mW, which is the
specification's 6 mW for one access a nanosecond scaled to the shift clock. The shift power is about a fifth
of the functional power (157.46 mW for the release 1.4 top), so the functional mode still sets the drop of
the grid.

The drop is solved in OpenROAD, which is what the sign-off command's IR check runs. Each partition is fed at
its M6 pins and the top at the 400 feed points of each rail that its sign-off configuration lists, each
partition counts at its own share in the top, the supply is 0.7 V, and the wires and vias take the kit's
resistances (M8 and M9 take the sheet resistance of M7, which the kit's RC file names last). Given the
sign-off run's functional powers, these sessions gave its drops exactly (0.39% and 0.33% in release 1.3's
partition, 1.06% and 1.15% in its top). The layout tool's own grid solver gave 0.48% for the partition's VDD on the
same powers, so it is not used for this step.

.. list-table::
   :header-rows: 1

   * - Static IR drop in shift (estimates)
     - Limit
     - VDD
     - VSS
     - Worst place
   * - partition, from its M6 pins
     - 0.5%
     - 0.05% (0.34 mV)
     - 0.05% (0.33 mV)
     - VDD at the cclk root buffer at (60.3, 57.5) um and VSS at (60.2, 57.2) um beside it, in all four
       partitions
   * - top, from the bumps to the partitions' pins
     - 1.5%
     - 0.24% (1.70 mV)
     - 0.25% (1.76 mV)
     - VDD: pins of ``u_ch1`` at (222.3, 40.9) um; VSS: pins of ``u_ch3`` at (512.6, 40.5) um

The release 1.4 base top and ECO top, and release 1.3's, give the same drops at the top to 0.01 mV. Every figure here rests on the SRAMs' typical-only views, and
the top's drop on each partition's abstract, fed at its pins, so all of them are estimates. The method
differs from the sign-off command's in three points. The activity comes from this shift and not from the
testbench's workload. The partition's share is taken from the flat netlist, where the sign-off command runs
the partition alone from its own ports. The simulator's SAIF counts its duration from time 0 rather than
from the start of the dump, so the script writes the length of the window in its place. Current density
and the fast corner were not checked.

These figures come from ``make shift-power`` in the ``make signoff`` of the release run of commit 266bcbc: the
partition and the base top from their sign-off runs, and the ECO's top from its own sign-off run
(``build/signoff/dac_backend_pair_mask``), with the results in ``build/checks/shift_power/`` and
``build/checks/pair_mask/shift_power/``. Release 1.3's column comes from the same check on its layouts in the
build of commit e5643bf. ``make checks`` runs the check on the base top and ``make checks-pair_mask`` on the
ECO's. It fails when its
simulation, power or IR step fails or when a rail exceeds its share, and ``make shift-power-case`` has it
refuse a shift with ``scan_en`` held at 0.

Hand-off views
--------------

``make handoff`` builds both levels to GDS if needed and collects their views in ``build/handoff/LEVEL/``.
To rebuild and sign off a release, check out its commit (the README lists each release by version and commit)
into a clean folder with an empty build folder and run ``make signoff``. Run alone, it was seen to peak at about
19 GB of used memory. It took 38 minutes on 15 cores for release 1.1, 91 minutes in the release run of 1.2, of
which the design rule check of the top took 44 minutes, and 144 minutes in the release run of 1.4, with the
ECO's layout, sign-off and project checks. Give it the machine: a second sign-off
run beside it had the top's sign-off step stopped by the out-of-memory killer on a 47 GB machine, in the release
runs of 1.0 and 1.1 alike.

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
     - timing views, one corner each
   * - ``LEVEL.v``
     - final netlist with scan
   * - ``LEVEL.spef``
     - parasitics extracted from the routed layout, for every corner, since the kit gives one set of RC
       rules for the slow, typical and fast corners
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes

Each timing view is written in a session that loads only its own corner, so that the fast view cannot take
the slow corner's clock-to-output delays and hide hold misses, and from the SDC without driving cells. The
views hold the SDC's on-chip variation in their setup and hold checks. Their clock-to-output arcs are nominal
and take your derates as cell delays, and their clock tree paths are nominal. The SDC files
read ``at_mean_arrival`` from the sign-off command's SDC library to place the cclk port budgets against the
mean arrival of the cclk registers. If your timer lacks it, replace the call by the cclk insertion that the
table above gives.

``make handoff-views`` reads each level's abstract, timing views and SDC as an integrator would and prints
what it read: the abstract's pin count, directions, layers and edges against the interface specification's
port tables, its supply pins and obstructions, the reserved M7 stripes, each view's pins, clock pins and
arcs and the clock tree paths, and each mode's clocks and case analysis. It also checks that the fast view's
clock-to-output delays lie below the slow view's. It reads ``build/handoff/`` once ``make handoff`` has filled
it, and each level's views and constraints before that. The table gives what it read from the views of the
partition and of the ECO's top in the release run of commit 266bcbc.

.. list-table::
   :header-rows: 1

   * - Read
     - dac_channel
     - dac_backend
   * - abstract: size, signal pins, layer, edges
     - 136.944 x 72.63 um, 1,303 pins on M5, 282 north and 1,021 south, as the port tables
     - 589.68 x 167.94 um, 4,583 pins on M5, 499 north and 4,084 south, as the port tables
   * - abstract: supplies and obstructions
     - VDD and VSS on M6, M1 to M6 closed over the whole partition, M7 free
     - VDD (79 straps) and VSS (80 straps) on M9, M1 to M6 closed over the core, M7 obstructed over 13.1% of
       the core, every reserved stripe left open
   * - timing views: pins, clock pins, arcs
     - 1,303 pins, clock pins ``cclk`` and ``dclk``, setup and hold at 257 inputs, clock-to-output at all
       1,041 outputs. ``cmd_data[14]``, ``[15]``, ``[22]`` and ``[23]`` (reserved command bits) and
       ``scan_en`` have no check
     - 4,583 pins, clock pins ``cclk`` and ``dclk0`` to ``dclk3``, 550 setup and 550 hold arcs,
       clock-to-output at all 4,032 outputs. ``pkt_data[26:24]`` (reserved packet bits) and ``scan_en`` have
       no check
   * - timing views: clock tree paths at a 20 ps transition, SS and FF, without on-chip variation
       (estimates)
     - ``cclk`` 120.1 to 144.9 ps and 68.9 to 86.5 ps, ``dclk`` 200.2 to 233.1 ps and 110.7 to 131.6 ps
     - ``cclk`` 331.4 to 420.3 ps and 188.8 to 245.1 ps, ``dclkN`` 200.7 to 233.7 ps and 111.1 to 132.0 ps
   * - fast view against the slow one
     - clock-to-output at most 52% of the slow view's
     - clock-to-output at most 68% of the slow view's
   * - constraints
     - cclk and dclk at 1,000 ps (functional, ``scan_en`` = 0) and 10,000 ps (shift, ``scan_en`` = 1)
     - cclk and ``dclk0`` to ``dclk3`` at 1,000 ps (functional, ``scan_en`` = 0) and 10,000 ps (shift,
       ``scan_en`` = 1)

The partition's timing view was also timed against its layout, by timing the top's boundary paths once
through the view and once flat (run record Abstract against flat timing of the partition's boundary). In the
release run of commit 266bcbc (``make abstract-vs-flat`` on the ECO's top), the worst path of every boundary
group and partition agrees within 2.6 ps at SS and 1.7 ps at FF, except for the hold of the cclk inputs at SS,
where the view is 7.8 to 10.3 ps pessimistic in the four partitions. At single pins the view is at most 2.3 ps
optimistic at both corners. It is up to 19.0 ps pessimistic on cclk input hold at SS (``u_ch2/smp_ref[71]``),
and the check's table shows 78.7 ps at the setup of ``u_ch3/cmd_data[31]`` at SS: the flat reading credits a
pin only with the endpoints whose worst path passes it, so a pin whose register is reached first through another
pin can show far more pessimism than it has (run record Release 1.2). At each clock pin, pin and insertion
together, the view agrees with flat timing within 1.2 ps at SS and 0.7 ps at FF. Its clock tree paths carry no
on-chip variation, so use the flat insertion above when you budget the chip's clock.

The top's abstract leaves all 54 reserved M7 stripes open. The stripe between x = 295.424 and 299.072 um lies
0.088 um east of its place in the pattern, clear of a supply strap that the power grid adds in the channel
between partitions 1 and 2.

Open items
----------

Release 1.4 (commit 266bcbc): its ``make signoff`` from a clean checkout ended with exit status 0, with SIGNOFF
PASS at ``dac_channel`` and ``dac_backend``, every project check passing on both tops, and SIGNOFF OPEN at
``dac_backend_pair_mask``, the top that is handed off, on one goal of the release: its power at TT is 157.46 mW
against 157.32 mW (estimates), after three attempts (run record Release 1.4, Power). ``--release`` passed at the partition and the base top and failed at the ECO's configuration on the same goal. The ECO's top
is therefore not signed off, and release 1.3 (commit e5643bf) stays the signed-off release of the top with the
pair mask.

The figures that rest on the SRAMs' typical-only views are estimates. The ECO's new scan flops join kept leaves
of the scan enable tree without a bound on their load (design review, row Q4); on this top the latest scan
enable pin is a pair mask register at 371.6 ps, inside the targets. The spares have not yet served a metal-only
fix. The partition's power lies within the spread between layout runs of release 1.1's. The mean dclk arrival
of release 1.2 and 1.3 was traced in the run record Release 1.4 (trace c): expected from a tree built for balance,
not a fault; in release 1.4 the partition's dclk reaches its latest register at 255.8 ps at SS.

Release 1.3 (commit e5643bf) and release 1.2 (commit 7b14e8e) are signed off: each ``make signoff`` from a clean
checkout ended with exit status 0, with SIGNOFF PASS at every configuration and every project check passing, and
``--release`` passed on each configuration. Release 1.1 was not signed off, since its partition's routed
utilization (55.97%) lay under the level counts' window of 56 to 60%.

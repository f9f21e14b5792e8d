Abstract against flat timing of the partition's boundary
========================================================

The top is laid out and signed off through the partition's timing view, and the sign-off command does not
judge that view against the partition's layout. ``make abstract-vs-flat`` times the top's boundary paths
twice, each corner in a session of its own: once through ``dac_channel_slow.lib`` or ``dac_channel_fast.lib``,
as the top's layout reads them, and once flat, with the partition's routed netlist under every ``u_chN``, its
extracted parasitics read at each instance path after the top's own, the top's functional constraints and the
partition's exceptions inside each instance. It compares the worst path of each boundary group in each
partition, and the view's clock tree paths against the insertion behind each partition clock pin, and fails
where the view is more than 5 ps optimistic.

The run used the routed layouts of both levels at commit fb60c78, on the outline at RTL freeze, with the views
that the flow wrote and the cclk trunk at the top. Both corners passed::

   abstract_vs_flat: PASS at slow, 0 failures
   abstract_vs_flat: PASS at fast, 0 failures

.. list-table:: Worst slack of each group over the four partitions (ps); difference is view less flat
   :header-rows: 1

   * - Paths
     - Check
     - SS view
     - SS flat
     - SS difference
     - FF view
     - FF flat
     - FF difference
   * - into the partition on cclk (``smp_*``, ``cmd_valid``, ``cmd_data``, ``rsp_ready``)
     - setup
     - 143.7
     - 144.0
     - -0.3
     - 511.0
     - 510.9
     - +0.1
   * - 
     - hold
     - 116.1
     - 120.4
     - -4.3
     - 59.2
     - 59.2
     - +0.0
   * - into the partition on dclk (``obs_data``, ``dac_sysref``)
     - setup
     - 118.9
     - 118.7
     - +0.2
     - 320.0
     - 320.0
     - +0.1
   * - 
     - hold
     - 131.2
     - 131.4
     - -0.3
     - 58.1
     - 58.3
     - -0.2
   * - out of the partition on cclk (``cmd_ready``, ``rsp_*``)
     - setup
     - 188.1
     - 190.2
     - -2.1
     - 577.5
     - 579.3
     - -1.8
   * - 
     - hold
     - 176.8
     - 176.6
     - +0.2
     - 64.0
     - 63.9
     - +0.1
   * - out of the partition on dclk (``dac_data``, ``dac_trim``, ``obs_phase``)
     - setup
     - 15.1
     - 15.6
     - -0.6
     - 260.5
     - 261.7
     - -1.1
   * - 
     - hold
     - 367.1
     - 366.7
     - +0.4
     - 179.8
     - 179.4
     - +0.3

.. list-table:: Insertion behind each partition clock pin (ps), all four partitions
   :header-rows: 1

   * - Pin
     - Corner
     - View's clock tree paths
     - Flat without derates
     - Flat with OCV
   * - ``u_chN/cclk``
     - SS
     - 124.7 to 150.3
     - 123.1 to 149.0
     - 116.9 to 156.4
   * - ``u_chN/cclk``
     - FF
     - 68.8 to 85.7
     - 67.5 to 84.6
     - 64.2 to 88.8
   * - ``u_chN/dclk``
     - SS
     - 218.2 to 270.6
     - 216.3 to 269.1
     - 205.5 to 282.6
   * - ``u_chN/dclk``
     - FF
     - 113.6 to 154.9
     - 112.1 to 153.3
     - 106.5 to 161.0

The view reads the top's cclk at each partition pin within 1.1 ps of flat timing, which takes it at the first
cell behind the pin. Flat, the cclk registers of the top and of all four partitions (12,540) have their latest
arrival at 400.0 ps and a skew of 44.3 ps at SS, and 238.1 ps and 33.2 ps at FF. Each partition's write side
lands among the top's own registers at both corners.

What differs and why
--------------------

The worst paths agree within 2.1 ps, except for the hold of the cclk inputs at SS, where the view is 4.3 ps
pessimistic over the four partitions and 5.9 to 6.4 ps in three of them. Taken pin by pin, over the pins whose
path is the worst at some endpoint in both runs, the view is at most 3.6 ps optimistic (the hold of
``u_ch1/rsp_data[22]`` at SS) and up to 11.0 ps pessimistic in setup and 18.1 ps in hold at some cclk inputs
(``smp_ref[67]``, ``cmd_valid``). Timed alone from ports with no transition, ``smp_ref[78]``'s hold check in the
view is 12 ps above the worst path behind the pin, while ``cmd_valid``'s matches its path within 0.1 ps. Part
of the pessimism is thus the view's own check table, which gives one value for each pin and edge, and part
comes from the transition at the pin, since the view lumps the partition's port wire (11.0 fF at
``smp_live[0]``, against 0.4 fF of pin) into the pin capacitance. Both err on the safe side, flat timing stays the judge of the boundary, and no change is proposed.

The view's clock tree paths agree with the flat insertion without derates within 1.9 ps, but they carry no
on-chip variation while its checks do. A view written from the partition's earlier layout (commit 958308c)
with the derates at 1.0 changed the checks of ``smp_live[29]`` by about 11 ps and left the clock tree paths and
the clock-to-output arcs as they were. The arcs take the top's derates as cell delays, which is why the outputs
agree. With OCV the insertion behind a partition's clock pin is 5% wider on each side, 6 to 8 ps at
cclk and 11 to 14 ps at dclk at SS. Timing is not affected, because the checks hold the derated insertion, and
the clock tree paths serve the top's tree builder, which balances nominal delays. The integration notes quote
the insertion with OCV from flat timing.

Two faults that a view can carry were looked for on that earlier layout and not found. A view written with
the driving cells of the constraints came out identical to the flow's, so the writer leaves input drives out.
A fast view written with the slow corner also loaded kept the fast delays. The check fails on the view of
the wrong corner. ``make abstract-vs-flat-case`` times the fast corner through the slow view, which is 68 to
159 ps optimistic in hold::

   FAIL in_dclk u_ch0 min: the view is 67.6 ps optimistic (limit 5.0 ps)
   out_dclk  min    338.5  179.4  +159.1      +192.6 u_ch0/dac_trim[29]  +159.1 u_ch3/dac_trim[14]  FAIL

A boundary net's parasitics are joined across the partition pin only where the top's net has parasitics of
its own, so the flat run reads the top's SPEF first. In a trial on the synthesized top, which has none, the
partition's port wires (11 to 16 fF each) dropped out of flat timing, and the view looked more than 100 ps
optimistic in hold at ``smp_live[29]``.

Reading the hand-off views
--------------------------

``make handoff-views`` read both levels' abstracts, timing views and constraints. Everything matched the port
tables and the modes but the top's abstract, which obstructs all 56 reserved M7 stripes::

   pass lef/m7_reserve: 56 reserved M7 stripes in build/dac_backend/views/dac_backend.def, 33.4% of the width
   FAIL lef/m7_stripes_open: 56 of 56 stripes obstructed in the abstract, 100.0% of their area

The stripes are routing blockages in the database, and the abstract writer turns every obstruction into an
obstruction of the abstract. The views rule writes the DEF first, so it can take the M7 blockages out of the
database before it writes the abstract. An abstract written so from the same layout:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Reserved stripes obstructed
     - M7 obstructed over the core
   * - as the views rule writes it
     - 56 of 56, 100% of their area
     - 47.4%
   * - with the M7 blockages taken out first
     - 1 of 56, 0.18 um of its width
     - 12.9%

The one stripe left, x = 446.56 to 450.16 um, is entered 0.18 um deep by a single M7 supply strap at
x = 450.256 um (VDD, y = 2.67 to 83.96 um, in the channel between partitions 2 and 3), which stands off the
10.8 um pattern of the strap pairs.

Not checked
-----------

The shift mode and the typical corner, the scan and reset pins, and the paths inside the partition, which its
own sign-off judges. The top's own timing view was read but not timed against the top's layout. Single pins are
compared only where their path is the worst at some endpoint in both runs. The SRAMs have typical views only,
so every path through them is an estimate.

Hold repair of the partition and its margin
===========================================

The partition's flow repairs hold at the slow and fast corners together, once after the clock tree on
placement estimates and once after global routing on the router's estimates. With ``HOLD_SLACK_MARGIN = 20``
(ps) the layout of the outline at RTL freeze (commit 958308c) took 3,268 hold buffers, 2,650 after the clock tree and 618 after
global routing (3,261 stay in the routed database). Its last repair ended at a worst hold slack of +20.0 ps in
its own view, and its whole sign-off run passed slack with +13.5 ps of hold at FF. The margin is now 12 ps,
from the study below, and the next layout (commit fb60c78, unchanged in release 1.0) took 1,680 hold
buffers and passes with +9.3 ps.

On the layout at 20 ps, each buffer was traced to the worst hold path through it by ``scripts/hold_buffers.tcl``,
one corner a session, on the routed database with four sets of parasitics: the flow's final extraction, the sign-off command's
extraction, and the repair's placement and global route estimates. For the last, the global route was run again
on the routed database with the level's own routing settings, and its worst slack (+19.8 ps at FF) matches the
repair's +20.0. ``scripts/hold_margin.py`` then compared every endpoint's slack in those sessions with the
sign-off run of the same layout. The sessions read the functional constraints as sign-off reads them
(``scan_en`` held at 0), except for the classification below, which used the layout reading that the repair
itself saw (``scan_en`` free).

Where the buffers sit
---------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Hold buffers
     - Endpoints
   * - scan chain, register to the next scan input
     - 2,635
     - 2,111
   * - scan chain, from a ``scan_in`` port
     - 16
     - 5
   * - ``scan_en`` buffer tree
     - 48
     - 33 (scan enables)
   * - functional, from ``obs_data`` to the observation capture registers
     - 248
     - 24
   * - functional, from ``smp_live`` and ``smp_ref`` to the sample FIFO entries
     - 190
     - 176
   * - functional, from ``cmd_data``, ``cmd_valid`` and ``dac_sysref``
     - 46
     - 33
   * - functional, register to register
     - 78
     - 66
   * - in all
     - 3,261
     - 2,448

Four buffers in five sit on scan shift paths. A chain is stitched by location, so a scan input sees the
previous flop's clock-to-output alone, and where that flop is clocked earlier the path misses the margin.
Without its buffer the median buffered scan input would have +13.7 ps of hold slack at FF at sign-off, and 1,762
of the 2,116 would meet 0 ps with none. The 48 buffers of the ``scan_en`` tree exist only because the layout
reading leaves ``scan_en`` free with a 0 ps minimum input delay. Sign-off holds it constant in both modes and
times none of them. The functional buffers sit mostly behind input ports whose minimum delay is 0 ps at the
clock reference. The observation inputs need about the FF insertion plus 8 ps there, as the specification's
port timing says, and take 8 to 14 buffers and 139 to 201 ps at FF each.

FF binds at every endpoint behind a buffer (2,416 of 2,416 in the sign-off parasitics). The slow corner's worst
hold slack is +40.3 ps at sign-off, and the observation inputs, whose buffers are sized at FF, keep at least
131 ps there.

The flow's slack against the sign-off command's
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Worst hold slack (ps)
     - FF
     - SS
   * - flow, last repair after global routing (from its log)
     - +20.0
     - (the same figure, both corners at once)
   * - flow, global route estimate on the routed database
     - +19.8
     - +40.6
   * - flow, final report (``report_fast.log``, ``report_slow.log``)
     - +14.6
     - +41.5
   * - sign-off command, functional and shift modes
     - +13.5
     - +40.3

Endpoint by endpoint, the flow's final report and the sign-off command agree on register-to-register paths
(median +0.5 ps, 99% within +2.2 ps at FF). Paths from input ports come out 2.8 ps worse in the flow's report
(median), because the two timers put the port's reference arrival and the first cells' delays a little
differently. The margin is spent on what the repair's estimate misses. The global route estimate is above
sign-off by a median of 0.5 ps, by 5.9 ps at the 99th percentile of register-to-register paths and by 21.4 ps
at most, and by at most 9.8 ps where it sees less than 25 ps. Some lines of the comparison::

   corner view                   paths               count   least  median     99%    most
   FF     final extraction       register start      11264   -12.8     0.5     2.2     4.6
   FF     final extraction       input port start     1808   -10.8    -2.8     1.6     3.3
   FF     global route estimate  register start      11247   -15.7     0.5     5.9    21.4
   FF     global route estimate  input port start     1781   -13.6     0.5    12.5    18.7

Margin
------

The margin follows from that estimate error. Each endpoint that the repair must mend is assumed to end exactly
at the margin in the global route view, and so at the margin less its own error at sign-off. The others keep
their slack without buffers. At 20 ps this predicts +11.5 ps where sign-off measured +13.5 ps, because the
repair overshoots by part of a buffer, so the prediction errs on the safe side. The 149 endpoints whose worst
path differs between the two views are left out.

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Predicted worst sign-off hold at FF (ps)
     - Endpoints repaired
     - Hold buffers, about
   * - 8
     - -0.5
     - 797
     - 1,110
   * - 10
     - +1.5
     - 920
     - 1,280
   * - 12
     - +3.5
     - 1,056
     - 1,540
   * - 14
     - +5.5
     - 1,336
     - 1,900
   * - 20
     - +11.5 (measured +13.5)
     - 2,285
     - 3,060 (measured 3,261)

A margin of 12 ps keeps a predicted +3.5 ps at FF, and about +40 ps at SS, and halves the repaired endpoints
and the hold buffers, nearly all of those saved on scan inputs. Below 10 ps the estimate's error on single scan
inputs reaches the margin. The buffer counts include the 48 of the ``scan_en`` tree. A first layout with the same
settings, before the partition's routing resources were changed, gave the same picture: 2,783 buffers, four in
five on scan inputs, +16.5 ps at sign-off and a predicted +3.5 ps at 12 ps.

The layout at 12 ps
-------------------

The partition was then laid out again with ``HOLD_SLACK_MARGIN = 12`` and run whole through sign-off. Its
repairs put in 1,174 buffers after the clock tree and 506 after global routing, and ended at +12.1 ps in their
own view. The same sessions on this layout give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 20 ps
     - Margin 12 ps
   * - hold buffers in the routed database
     - 3,261
     - 1,680
   * - on scan chains (register or ``scan_in`` to a scan input)
     - 2,651
     - 1,188
   * - on the ``scan_en`` tree
     - 48
     - 32
   * - behind functional input ports
     - 484
     - 434
   * - on register-to-register paths
     - 78
     - 26
   * - endpoints behind hold buffers
     - 2,448
     - 1,128
   * - flow's final report, worst hold at FF and SS (ps)
     - +14.6, +41.5
     - +10.4, +30.1
   * - sign-off, worst hold at FF and SS (ps)
     - +13.5, +40.3
     - +9.3, +29.3
   * - sign-off, worst setup at SS (ps)
     - +26.7
     - +54.1

Sign-off measures +9.3 ps at FF where the prediction gave +3.5 ps, and the worst hold path is again an
``smp_live`` input into the sample FIFO, whose 0 ps minimum input delay is a budget of the partition alone (the
flat timing of both levels shows at least 56 ps on these paths). The global route estimate on this layout is above
sign-off by 5.0 ps at the 99th percentile of register-to-register paths, as before, so the margin holds.

The top
-------

The top keeps its margin of 20 ps. The same sessions on its layout with the cclk trunk find 4,317 hold buffers
(3,303 after the clock tree and 1,014 after global routing), among them 1,863 behind the ``ing_data`` inputs, 1,586 on scan
inputs (243 of them into the partitions' ``scan_in`` pins), 379 on the ``scan_en`` tree, 204 at SRAM pins and
105 at other partition pins. FF binds there too, and sign-off measures +15.0 ps at FF and +44.0 ps at SS. The
top's estimates err more than the partition's, and the same prediction gives -1.8 ps at a 12 ps margin, +0.2 ps
at 14 ps and +5.5 ps at 20 ps (measured +15.0 ps), so the top needs its 20 ps on this evidence. The SRAMs' hold
times come from their typical views, so the figures at their pins are estimates. The top's layout reading also
leaves 5,100 scan enables with negative hold at FF (down to -110 ps), which its repair does not close and which
sign-off, with ``scan_en`` constant, does not time, while the 379 buffers of its ``scan_en`` tree serve no
check that sign-off makes.

Not checked
-----------

The prediction for the top is from one layout only. The typical corner was not studied (+17.7 ps at sign-off
in the partition, +29.2 ps at the top).

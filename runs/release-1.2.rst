Release 1.2
===========

Release 1.2 is commit 7b14e8e: release 1.1 on an outline derived again from its recovered cell area, with the
sample FIFO's crossing group completed and the partition's power held under release 1.1's (run records Outline
recovery (release 1.2) and Sample FIFO crossing group). The RTL, the testbench and the constraint budgets are
those of release 1.1. The locked limits moved the die area goals to 9,800 to 10,100 um2 for the partition and
97,500 to 100,500 um2 for the top, and nothing else.

Two release runs were made. The first, of commit bd199eb, built the layouts of release 1.2 and gave SIGNOFF
PASS at both levels, but ``make signoff`` ended with exit status 1 on the abstract-against-flat check. The
check was corrected (commit 14ea394), and the second run, of commit 7b14e8e, built the same layouts again and
ended with exit status 0. Commit 7b14e8e differs from bd199eb only in that check and in records, so it is the
release. Each run was made in a new clone of its commit with an empty build folder and the machine to itself:
``make signoff`` synthesized and laid out both levels from the sources, ran the sign-off command at each level,
then every project check and every check's bad-input case, and ``signoff run signoff/LEVEL.toml --release``
then ran at each level, one after the other.

Release run of commit 7b14e8e
-----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC, 2026-12-23)
     - End
   * - ``make signoff``
     - 21:41:51
     - 23:12:44 (91 minutes), exit status 0
   * - ``signoff run signoff/dac_channel.toml --release --out build/signoff/dac_channel.release``
     - 23:13:00
     - 23:31:28
   * - ``signoff run signoff/dac_backend.toml --release --out build/signoff/dac_backend.release``
     - 23:31:28
     - 00:08:59 on 2026-12-24

This run was slower than the first: the sign-off command's design rule check of the top took 44 minutes of
it. Its figures equal those of the first run in every row of ``runs/signoff.csv`` (34 of 34), and the region
table, the flat timing results and the layout pictures that it wrote are byte for byte those of the first run.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``make signoff``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make signoff``, project checks
     - every check PASS: scan flush at both levels, four-state reset, flat timing, region table, level counts
       (partition 57.9% in the window of 56 to 60%, top 52.0% and 3.51:1, die areas inside the new goals),
       abstract against flat at SS and FF, hand-off views, bump sources, clock crossings in both modes at SS and
       FF (no path between cclk and dclk timed with clock latency), scan enable arrival; every bad-input case
       refused. ``make signoff`` printed ``signoff: exit status 0``.
   * - ``--release``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``--release``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The corrected abstract-against-flat check, at the first clock pin of its SS table (columns: instance, pin,
slew, pin arrival in the view and flat, insertion in the view, flat without and with derates, latest sink and
skew flat)::

   u_ch0     dclk  43.2  19.0      22.7      221.1..253.5  215.4..247.8  204.6..260.2   282.9        18.8       pass

Pin and insertion together the view reads 240.1 to 272.5 ps and flat timing 238.1 to 270.5 ps. Over all clock
pins the two agree within 2.0 ps at SS and 1.9 ps at FF. The worst path of each boundary group and partition
agrees within 3.9 ps at SS and 2.7 ps at FF, except the hold of ``u_ch1``'s cclk inputs at SS, where the view is
5.3 ps pessimistic, which the check reports and does not fail. At single pins the view is at most 2.8 ps
optimistic.

The table reads the view 142.6 ps and 59.8 ps pessimistic at the setup of ``u_ch3/cmd_data[28]`` and ``[31]``
at SS. Both pins were traced after the run, in a flat timing session at SS loaded as the check loads it: the
worst path through each pin ends at ``u_ch3/u_ctrl.wr_arm`` with 159.60 ps and 239.35 ps of slack, against the
view's 158.34 and 236.36 ps, so the view is 1.3 and 3.0 ps pessimistic there. The check's flat reading credits
a pin only with the endpoints whose worst path passes it, and the worst path at ``wr_arm`` (152.9 ps) comes
from ``u_chif3.cmd_data[24]`` through ``u_ch3/cmd_data[24]``; ``cmd_data[28]`` was left with the paths to its
command memory bits (297 ps and more). The check's single-pin column can therefore overstate how pessimistic
the view is at a pin. It does not fail on pessimism, and its group and clock pin figures are not affected.

First release run, of commit bd199eb
------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC, 2026-12-23)
     - End
   * - ``make signoff``
     - 19:37:16
     - 20:27:08 (50 minutes), exit status 1 (make reports 2)
   * - ``signoff run signoff/dac_channel.toml --release --out build/signoff/dac_channel.release``
     - 20:27:08
     - 20:38:26
   * - ``signoff run signoff/dac_backend.toml --release --out build/signoff/dac_backend.release``
     - 20:38:26
     - 20:59:48

The layouts that the clean build made are those whose figures were recorded in ``runs/signoff.csv``: the final
netlists of both levels are byte for byte equal to those of the build that recorded them.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``make signoff``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make signoff``, project checks
     - level counts PASS at both levels, clock crossings PASS in both modes at SS and FF, bump sources, scan
       flush, four-state reset, flat timing, region table, scan enable arrival and hand-off views PASS, every
       bad-input case refused; abstract against flat **FAIL** at SS and FF (below). ``make signoff`` therefore
       ended with exit status 1.
   * - ``--release``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``--release``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The abstract-against-flat check compared the partition's timing view with flat timing at each clock pin, and
failed at the four dclk pins::

   FAIL clock u_ch0/dclk: the view's insertion 221.1 to 253.5 ps against 215.4 to 247.8 ps flat without derates, pin arrival 19.0 against 22.7 ps (limit 5.0 ps)

The flat run reads the pin at the first cells behind it, so the partition's own dclk port wire (3.7 ps at SS)
counted into the pin arrival there and into the insertion in the view. Pin and insertion together, the arrival
at the sinks agrees within 2.0 ps at SS and 1.9 ps at FF. The check was corrected after this run (commit
14ea394) to judge the arrival at the sinks, with its bad-input case still refused.

Lock
----

Each release is judged against the locked limits of its own commit. In a checkout of release 1.1 (fe90c2e)
beside the limits of release 1.2, the sign-off command's lock comparison fails on the two files whose die area
goals moved::

   fail files: 2 of 11 locked files are missing or changed: signoff/dac_backend.limits.toml, signoff/dac_channel.limits.toml
   LOCK FAIL

The same comparison passes at release 1.2 (``pass files: 0 of 11 locked files are missing or changed``). A
rebuild of 1.0 or 1.1 therefore shows that difference in its lock check, and its die lies outside the new goals.

Figures
-------

The figures are those of both release runs. The figures before and after, the hold buffers by class, the region table rows and the five worst setup and hold
paths of both levels are in the run record Outline recovery (release 1.2). The region table
(``runs/region-table.txt``) and the flat timing results (``runs/flat-timing.txt``) are those that both
``make signoff`` runs wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - dac_channel
     - dac_backend
   * - setup slack, SS with OCV
     - +24.7 ps
     - +15.5 ps
   * - hold slack, SS / TT / FF
     - +31.0 / +19.2 / +10.9 ps
     - +25.1 / +13.1 / +6.2 ps
   * - static IR drop, VDD / VSS (estimates)
     - 0.39% / 0.33%
     - 1.06% / 1.15%
   * - power at TT on the workload (estimates)
     - 16.58 mW (16.576, release 1.1 16.584)
     - 157.32 mW with four partitions (release 1.1 157.60)
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.0% / 96.1%
     - 99.0% / 97.2%
   * - gate simulation
     - 22 of 22
     - 22 of 22
   * - placed instances
     - 35,854
     - 37,259
   * - utilization
     - 57.9%
     - 52.0%
   * - die
     - 136.944 x 72.63 um = 9,946 um2
     - 589.68 x 167.94 um = 99,031 um2, 3.51:1
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass

What went unchecked
-------------------

See the run record Outline recovery (release 1.2), section Not run or not met. The integration notes'
figures were brought to these layouts from the release run of commit 7b14e8e. The abstract-against-flat
check's single-pin column overstates the view's pessimism at a pin whose paths are beaten at every shared
endpoint by another pin's (above); this weakness of the check is listed and not mended.

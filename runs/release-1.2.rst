Release 1.2
===========

Release 1.2 is commit bd199eb: release 1.1 on an outline derived again from its recovered cell area, with the
sample FIFO's crossing group completed and the partition's power held under release 1.1's (run records Outline
recovery (release 1.2) and Sample FIFO crossing group). The RTL, the testbench and the constraint budgets are
those of release 1.1. The locked limits moved the die area goals to 9,800 to 10,100 um2 for the partition and
97,500 to 100,500 um2 for the top, and nothing else.

A clone of that commit was made into a new folder with an empty build folder, and ``make signoff`` ran there
with the machine to itself. It synthesized and laid out both levels from the sources, ran the sign-off command
at each level, then every project check and every check's bad-input case. ``signoff run signoff/LEVEL.toml
--release`` then ran at each level, one after the other.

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

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``make signoff``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make signoff``, project checks
     - level counts PASS at both levels (partition 57.9% in the window of 56 to 60%, top 52.0% and 3.51:1, die
       areas inside the new goals), clock crossings PASS in both modes at SS and FF (no path between cclk and dclk
       timed with clock latency), bump sources, scan flush, four-state reset, flat timing, region table, scan
       enable arrival and hand-off views PASS, every bad-input case refused; abstract against flat **FAIL** at SS
       and FF (section below). ``make signoff`` therefore ended with exit status 1.
   * - ``--release``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``--release``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The abstract-against-flat check compares the partition's timing view with flat timing at each clock pin, and
failed at the four dclk pins::

   FAIL clock u_ch0/dclk: the view's insertion 221.1 to 253.5 ps against 215.4 to 247.8 ps flat without derates, pin arrival 19.0 against 22.7 ps (limit 5.0 ps)

The flat run reads the pin at the first cells behind it, so the partition's own dclk port wire (3.7 ps at SS)
counted into the pin arrival there and into the insertion in the view. Pin and insertion together, the arrival
at the sinks agrees within 2.0 ps at SS and 1.9 ps at FF. The check was corrected after this run (commit
14ea394) to judge the arrival at the sinks, and on these layouts it passes at both corners while its case is
still refused. No ``make signoff`` of a commit with the corrected check has run, so release 1.2 has SIGNOFF PASS
at both levels but is not signed off by the project's definition.

Each release is judged against the locked limits of its own commit. In a checkout of release 1.1 (fe90c2e)
beside the limits of release 1.2, the sign-off command's lock comparison fails on the two files whose die area
goals moved::

   fail files: 2 of 11 locked files are missing or changed: signoff/dac_backend.limits.toml, signoff/dac_channel.limits.toml
   LOCK FAIL

The same comparison passes at release 1.2 (``pass files: 0 of 11 locked files are missing or changed``). A
rebuild of 1.0 or 1.1 therefore shows that difference in its lock check, and its die lies outside the new goals.

Figures
-------

The figures before and after, the hold buffers by class, the region table rows and the five worst setup and hold
paths of both levels are in the run record Outline recovery (release 1.2). The region table
(``runs/region-table.txt``) and the flat timing results (``runs/flat-timing.txt``) are those that this
``make signoff`` wrote.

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

See the run record Outline recovery (release 1.2), section Not run or not met. The integration notes' power,
IR drop, clock and hand-off view figures other than the geometry and the scan enable settling times were not
brought to these layouts and still name release 1.1.

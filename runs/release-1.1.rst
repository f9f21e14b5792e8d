Release 1.1
===========

Release 1.1 is commit fe90c2e: release 1.0 with the hold and scan causes of its hold buffers removed
(run record Hold and scan recovery (release 1.1)). The RTL, the outline, the limits, the testbench and the
constraints' budgets, minimum delays and uncertainties are those of 1.0.

A clone of that commit was made into a new folder with an empty build folder, and ``make signoff`` ran there:
it synthesized and laid out both levels from the sources, ran the sign-off command at each level, then
every project check and every check's bad-input case. ``signoff run signoff/LEVEL.toml --release`` then ran at
each level, one after the other.

The first attempt ran the partition's ``--release`` run beside ``make signoff`` once the partition's sign-off
step had passed. The top's sign-off step of ``make signoff`` was then stopped by the kernel's out-of-memory
killer (the sign-off command's process held 8.4 GB at the moment, on a 47 GB machine), as in the release run of
1.0: two sign-off runs at once do not fit. The release was run again from a new clone and an empty build
folder, each step alone:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC, 2026-12-23)
     - End
   * - ``make signoff``
     - 07:46:53
     - 08:25:11 (38 minutes)
   * - ``signoff run signoff/dac_channel.toml --release --out build/signoff/dac_channel.release``
     - 08:25:11
     - 08:32:49
   * - ``signoff run signoff/dac_backend.toml --release --out build/signoff/dac_backend.release``
     - 08:32:49
     - 08:49:29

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
     - scan flush (5 of 5 and 22 of 22 chains shifted in order), four-state reset, flat timing at SS and FF,
       region table, abstract against flat at SS and FF, hand-off views of both levels: PASS; level counts:
       **FAIL** at dac_channel (utilization 55.97%, window 56 to 60%), PASS at dac_backend; every bad-input case
       refused, the new hold class case included. ``make signoff`` therefore ended with exit status 2.
   * - ``--release``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``--release``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The level counts failure is the one target that release 1.1 does not keep. The specification sizes the
partition's outline for 58% utilization, and the project's check holds a routed partition within 2 points of it.
Release 1.1 keeps the outline of 1.0 and takes 1,135 hold buffers out of the partition, so its routed cells
cover 5,515 um2 of the 9,854 um2 core, 55.97%, 3 um2 short of the window. Meeting the window again needs either
a smaller partition outline (about 3.5% less core area brings it back to 58%) or a wider window; neither was made here, since this
release keeps the outline, and the check was not changed.

Figures
-------

The figures before and after, the hold buffers by class and the five worst setup and hold paths of both
levels are in the run record Hold and scan recovery (release 1.1). The region table (``runs/region-table.txt``) and
the flat timing results (``runs/flat-timing.txt``) are those that this ``make signoff`` wrote. Over every cclk sink
of the hierarchy, the SRAMs included, insertion is 453.4 ps and skew 67.0 ps at SS; the cclk port registers lie
within 19.3 ps of the clock's mean at SS and 13.9 ps at FF, against 25 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - dac_channel
     - dac_backend
   * - setup slack, SS with OCV
     - +31.3 ps
     - +14.0 ps
   * - hold slack, SS / TT / FF
     - +29.8 / +19.5 / +10.8 ps
     - +24.7 / +13.6 / +6.7 ps
   * - static IR drop, VDD / VSS (estimates)
     - 0.41% / 0.39%
     - 1.04% / 1.04%
   * - power at TT on the workload (estimates)
     - 16.58 mW
     - 157.60 mW with four partitions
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
     - 36,085
     - 36,998
   * - hold buffers
     - 545
     - 1,752
   * - utilization
     - 55.97% (window 56 to 60%, not met)
     - 51.8%
   * - die
     - 140.4 x 73.44 um = 10,311 um2
     - 603.504 x 169.29 um = 102,167 um2, 3.56:1
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass


What went unchecked
-------------------

- Shift-mode power was not measured.
- IR drop, power and every timing or clock figure that touches an SRAM rest on the SRAMs' typical-only views:
  they are estimates.
- The top's ``scan_en`` tree is timed by neither mode; the layout reading now gives it no timing either, so it
  carries no hold buffers, and only its slew and fanout are repaired.
- Four mutant survivors at the top are argued unobservable at a port by reading (run record Mutants at both
  levels), not proved.
- Flat timing's informational row ``all_setup_ps`` reads -4.5 ps at SS, from ``u_ch2/u_fifo.entry_lap[3]`` to
  ``u_ch2/u_fifo.rd_ref[40]`` (release 1.0: +16.2 ps on another path). It is a cclk-to-dclk path inside the
  partition: ``entry_lap`` is written with the sample FIFO entries but is not in the max-delay group that the
  partition's constraints give those entries, so the path is timed as a single cycle from cclk to dclk, which
  the partition's own sign-off meets and the flat timing of the top, with cclk some 260 ps later at the
  partition, does not. Flat timing holds no limit on that row; the constraints were kept as they are, as this
  release keeps them.
- The partition's utilization window of the level counts is not met (section Verdicts).

Release 1.3
===========

Release 1.3 is release 1.2 with the pair mask ECO on its routed top (run record Pair mask ECO (release 1.3)). Its
``make signoff`` builds ``dac_channel`` and ``dac_backend`` as in release 1.2, the ECO on the routed top, runs the
sign-off command on ``signoff/dac_channel.toml``, ``signoff/dac_backend.toml`` and
``signoff/dac_backend_pair_mask.toml``, then the project's checks and their bad-input cases on the base top and
on the ECO's. The locked limits are release 1.2's, unchanged.

Release run of commit 05de44f
-----------------------------

The run was made in a new clone of commit 05de44f with an empty build folder. A landing test of the same commit
ran beside it in another clone and passed, so the machine was not the release run's alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC, 2026-12-24)
     - End
   * - ``make signoff``
     - 05:15:41
     - 08:08:05 (172 minutes), exit status 1

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``make signoff``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make signoff``, the ECO's layout, views, equivalence and frozen exceptions
     - built; the equivalence check proved the ECO's routed netlist equal to the patched RTL; ``make eco-except`` found the
       configuration's exceptions equal to the 115 removed cells and 260 added sinks, and its case was refused.
       The ECO's DEF is byte for byte that of the working build's ECO run
   * - ``make signoff``, dac_backend_pair_mask
     - SIGNOFF FAIL dac_backend_pair_mask (not signed off): 30 passed; failed: record; not applicable: antenna,
       rebuilt, faults
   * - ``make signoff``, project checks
     - every check PASS on the base top (``make checks``) and on the ECO's (``make checks-pair_mask``): scan
       flush with the ECO's chains of 2,659 and 2,697 flops, four-state reset on the patched RTL, flat timing,
       region table, level counts (top 52.2%), abstract against flat at SS and FF, hand-off views, bump sources,
       clock crossings and scan enable arrival; every bad-input case refused at both tops. The region tables and
       flat timing results that it wrote equal the committed ones

The ECO's configuration failed only its record check: ``runs/signoff.csv`` of commit 05de44f had no row for it
(``error run: runs/signoff.csv has no row for dac_backend_pair_mask: run once with --record, and commit it``).
Every other check passed, among them frozen, equivalence with the patched netlist, rtl against the patched RTL,
the bench with the run ``pair_mask``, gate simulation on both netlists (24 of 24), coverage, mutants, timing in
both modes at SS and FF, IR drop, DRC, LVS and the goals with the ECO's targets. The figures of this run were
then recorded from a run of the configuration's figure-giving checks with ``--record`` on the same layout
(commit cec2c1b). They equal this run's figures: 2,318 cells added, 0 moved, 3,372 nets rerouted, setup +15.5 ps
and hold +6.3 ps, 157.78 mW.

``make signoff`` therefore ended with exit status 1, and ``--release`` was not run. Release 1.3 is not signed off
until a release run of a commit that holds the recorded rows ends with exit status 0 and ``--release`` passes on
the three configurations, one after the other, with the machine to itself.

Release run of commit e5643bf
-----------------------------

Commit e5643bf holds the ECO configuration's recorded rows (commit cec2c1b) and otherwise differs from 05de44f
only in records. The run was made in a new clone of it with an empty build folder, with the machine to itself:
nothing else ran beside ``make signoff``, and the three ``--release`` runs followed it one after the other.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC, 2026-12-24)
     - End
   * - ``make signoff``
     - 09:09:58
     - 11:29:27 (140 minutes), exit status 0
   * - ``signoff run signoff/dac_channel.toml --release``
     - 11:38:01
     - 11:54:21
   * - ``signoff run signoff/dac_backend.toml --release``
     - 11:54:21
     - 12:28:39
   * - ``signoff run signoff/dac_backend_pair_mask.toml --release``
     - 12:28:39
     - 13:03:21

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``make signoff``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``make signoff``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``make signoff``, the ECO's layout, views, equivalence and frozen exceptions
     - built; the equivalence check proved the ECO's routed netlist equal to the patched RTL; ``make eco-except``
       found the configuration's exceptions equal to the ECO's removed cells and added sinks, and its case was
       refused. The DEFs of both levels and of the ECO are byte for byte those of the working build
   * - ``make signoff``, dac_backend_pair_mask
     - SIGNOFF PASS dac_backend_pair_mask: 31 passed; not applicable: antenna, rebuilt, faults
   * - ``make signoff``, project checks
     - every check PASS on the base top and on the ECO's, every bad-input case refused at both tops. The region
       tables and flat timing results that it wrote equal the committed ones (the clone's worktree stayed clean)
   * - ``--release``, dac_channel
     - SIGNOFF PASS dac_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``--release``, dac_backend
     - SIGNOFF PASS dac_backend: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   * - ``--release``, dac_backend_pair_mask
     - SIGNOFF PASS dac_backend_pair_mask: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configuration's figures in this run equal the recorded ones and those of the run of 05de44f: 2,318
cells added, 115 removed, 0 resized, 0 moved, 3,372 nets rerouted, 39,462 placed cells, utilization 52.2%,
setup +15.5 ps, hold +6.3 ps, 157.78 mW at TT (estimate), static IR drop 1.15% (estimate). Its record check
passed (19 of 19 items). In the ECO's mutant draw three mutants survive, all in base logic (``ch_fifo.sv`` line
146 and ``top_refdelay.sv`` line 107 in the draw of all logic, ``ch_corr.sv`` line 67 in the control draw), as
in the run record Pair mask ECO (release 1.3).

Release 1.3 is commit e5643bf and is signed off. What went unchecked is as in the run record Pair mask ECO
(release 1.3): shift-mode power was not measured, the SRAM-based figures are estimates, and the ECO's gate
simulation ran only inside the sign-off command.

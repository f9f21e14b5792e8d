Mutants at both levels
======================

The sign-off command's mutants check draws 30 mutants over all modules and 20 more in control logic, and
counts one as caught when a testbench run fails or hangs on it. The draw comes from the RTL, which is frozen, so
every run below judged the same mutants. At the partition a mutant sits in the module and so in all four
channels. At the top each one sits in a single instance, for example ``u_learn3`` or ``u_ch2``. The runs are
``signoff run signoff/LEVEL.toml --only mutants --out build/tb/ch.mutants`` for the partition and the same with
``top.mutants`` for the top. Both are named by their output folder below.

The earlier runs on the committed testbench caught 19 of 30 and 13 of 20 at the partition, and 24 of 30
and 16 of 20 at the top. Most survivors changed something that no run looked at closely enough. The testbench
now follows every change of the trim port, which must be a written code, a one-code step of one pair or a mean
hold of every code, and STEPS must equal the steps seen there. A run named ``store_exact`` drives fixed sample
words, for which each window's accumulator value and ABS_SUM are known exactly, and it checks the store words
and the mean hold at both edges of its band. The other runs gained a window restart and the dither in every
channel, a read side that slips behind by six cycles, no valid window while a channel waits for sysref, and a
command port held by partition reads during learning.

These checks left six survivors over both levels, and two of them are now caught by additions to existing runs:

- ``sysref`` arms every channel and then sends an ingress sysref alone while the ARM is still on its way to
  the read side, at twelve offsets. The write side aligns on it and marks entry 0, and the read side must keep
  waiting for its own ``dac_sysref``. A read side that starts counting at the ARM aligns on that mark.
- ``store_collision`` stops learning, reads every store word of every channel and computes each pair's total.
  It then runs one update per channel at threshold 0, about 60 steps each, while partition reads hold all four
  command ports, and checks every code against the totals and the mean hold. An engine that reads pairs without
  a free place in its step queue overwrites queued steps.

The table gives each survivor that the notes of the earlier runs name, as the mutant of this draw that matches
it, and the run that now catches it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Mutant
     - Change
     - Caught now by
   * - partition 0
     - ``ch_trim.sv:112``, bit 4 of an incremented code stuck at 0
     - ``packets``
   * - partition 3
     - ``ch_fifo.sv:151``, ``mark_error`` out of reset
     - ``sysref`` (slip by six cycles)
   * - partition 10
     - ``ch_ctrl.sv:496``, ``guard == 0`` stuck at 0 for ``acc_en``
     - ``store_exact`` (a window with no guard)
   * - partition 18
     - ``ch_residual.sv:166``, a bit of ``abs_sum``
     - ``store_exact``
   * - partition 6, 17, 22, top 10
     - ``ch_replica.sv:91`` and ``:92``, ``switching`` and ``negative``
     - ``learn`` (6), ``store_exact``
   * - partition 19
     - ``ch_trim.sv:152``, ``code != CODE_MAX`` stuck at 1
     - ``packets`` (dither with every code at 63)
   * - partition 21
     - ``ch_trim.sv:89``, a bit of ``total_b``
     - ``store_exact`` (mean hold cases)
   * - partition 91, 95, top 23
     - ``ch_corr.sv``, ``shift[0]``, ``dump_transfer``, ``dump_phase[0]``
     - ``store_exact``
   * - partition 93
     - ``ch_ctrl.sv:302``, ``ex_stall`` on a read
     - ``store_exact``
   * - partition 94
     - ``ch_ctrl.sv:503``, ``restart`` stuck at 0
     - ``packets``
   * - partition 101
     - ``ch_ctrl.sv:513``, ``rd_aligned`` stuck at 1 in ``win_cond``
     - ``sysref``
   * - partition 102
     - ``ch_fifo.sv:151``, ``rd_counting`` set by an ARM
     - ``sysref`` (ingress sysref behind the ARM)
   * - top 8
     - ``top_chanif.sv:69``, ``in_reset`` stuck at 1 in ``u_chif3``
     - ``learn_polarity``
   * - top 22
     - ``ch_trim.sv:108``, a constant bit of the pair compare in ``u_ch0``
     - ``gain_step``
   * - top 90
     - ``top_learn.sv:456``, ``steps[6]`` of ``u_learn3``
     - ``gain_step``
   * - top 97
     - ``top_learn.sv:326``, ``credits < 4`` stuck at 1 in ``u_learn3``
     - ``store_collision`` (update with held command ports)
   * - top 107
     - ``ch_ctrl.sv:338``, ``ex_write`` stuck at 1 for ``rd_arm`` in ``u_ch0``
     - ``packets``

Four survivors remain, and none of them can be seen at a port of the design.

- Partition 103, ``ch_ctrl.sv:542``: ``off_pending`` is set while CTRL bit 0 is on. When the bit is cleared,
  ``learn_en`` then falls at once, or once the dump has drained, instead of at the window end. ``learn_en`` is
  used only in ``win_cond``, where it is ANDed with the CTRL bit, and in the correlation bank's clock gate
  enable. A window in which the bit is cleared is invalid either way, and the tick that ``win_end`` adds to the
  gate clears the bank before the next window. The mutant only stops the bank's clock earlier.
- Top 105, ``ch_corr.sv:67``: the bank's clock gate enable stuck at 1 in ``u_ch0``. Accumulators are cleared
  at every window end in both cases, and the snapshot loads only at a valid window end and shifts only on a dump
  transfer. Only the power changes.
- Top 1, ``ch_fifo.sv:146``: ``~rd_arm`` stuck at 1 in ``rd_stay_aligned`` of ``u_ch2``. The write side takes
  an ARM one cclk edge after the command is pushed, and its aligned flag reaches dclk through a two-flop
  synchronizer. The command's Gray pointer crosses through an equal synchronizer and then passes the execute
  register and the ``rd_arm`` register. The read side therefore has left the aligned state at least one cycle
  before ``rd_arm`` is high, because every clock runs at the same rate. A write side that aligns again at once
  still shows a low flag for one cycle, which the synchronizer samples.
- Top 2, ``top_refdelay.sv:107``: ``fill_count`` of ``u_ref2`` never counts, so the channel's parity and tag
  checks never start. With a working SRAM those checks never fire, because every word read 64 cycles after
  the reset has been written since it. Only a faulty SRAM word shows the mutant, and the testbench cannot
  inject one.

In the table, the extended testbench is the one with the checks of the second paragraph, before the two
additions.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Level
     - Draw
     - Committed testbench
     - Extended testbench
     - Last run
   * - dac_channel
     - all
     - 19 of 30
     - 30 of 30
     - 30 of 30, 1 more proved equivalent (``build/tb/ch.mutants``)
   * - dac_channel
     - control
     - 13 of 20
     - 18 of 20
     - 19 of 20 (``build/tb/ch.mutants``)
   * - dac_backend
     - all
     - 24 of 30
     - 28 of 30
     - 28 of 30, 1 set aside (``build/tb/top.mutants``)
   * - dac_backend
     - control
     - 16 of 20
     - 18 of 20
     - 19 of 20, 1 set aside (``build/tb/top.mutants``)

The limits are 26 of 30 and 14 of 20 at both levels. The last runs report::

   dac_channel  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
                control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   dac_backend  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
                control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Both mutants checks still fail on one item, the row for mutants in the pending list, under which nothing fails
any more. The bench passes at both levels with the same testbench (``build/tb/ch.bench``, ``build/tb/top.bench``),
and its eleven runs take about 14 s together. Coverage passes at both levels, with 99.0% of lines and 96.1% of
branches at the partition and 99.0% and 97.2% at the top. Gate simulation of the partition passes 22 of 22 on
this testbench (``build/tb/ch.gatesim``). The top's gate simulation was not run, because no final netlist of the
top was at hand. One run of the top's bench check stopped after its design check without a verdict, and the
repeat passed.

Each new check was seen to fail once on a bad input. The ingress sysref behind the ARM failed on partition
mutant 102, and the update with held command ports on top mutant 97. The reset checks were run on a copy of the
RTL outside the repository. With the packet port's ready held 3 cycles longer after a cclk reset, ``reset_cclk``
reported ``packet port ready 7 cycles after the cclk reset ended``. With channels 1 to 3 never shown in dclk
reset to the top, ``reset_dclk`` reported the partition answer that should have been a reject and the missing
reset bit in TOP_STATUS.

The one mutant counted as equivalent at the partition was proved so by the sign-off command. The four survivors
above were judged by reading the RTL, not by a proof. An ingress sysref that arrives one cycle after an ARM has
reached the write side lets the write side write entry 0 while the read side, still aligned, reads it, so one word
leaves the port with another latency. This breaks the rule of the interface specification, section Alignment
events, that a sysref is sent only after both sides report waiting, so ``sysref`` judges the port only from 24
cycles after the ARM. The STEPS comparison holds only where no step meets a code at 0 or 63, no update runs during
a dclk reset and the dither is off, which is true of every run that makes it.

The testbench of these runs is the one committed as fc69700. The whole sign-off runs of release 1.0 (commit
5bb68c2) gave the same figures: 30 of 30 and 19 of 20 at the partition, 28 of 30 and 19 of 20 at the top.

=========================
dac_backend design review
=========================

The plan of ``dac_backend`` was reviewed before any design work, from the requirements and the plan alone, by
working concrete cases through it. Rows R1 to R14 are the faults found then, and rows S1 to S5 the cases found in a
second reading of the fixed plan. Rows C1 to C3 are faults found later, by the reference model, by trial synthesis
and in the RTL, whose fixes changed the architecture. Each row gives the failing case, its severity, the fix that
the specification now holds, and the testbench run (test=NAME), model check or flow run that covers it. Every
finding was accepted and fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The loop from the DAC port back to the observation is 8M + 3 samples, but D moves the reference in whole
       words. The residual then subtracts samples 3 apart, every pair's correlation is as large as the signal and
       negative, and all 64 trims run to 63.
     - high
     - Sample offset j (0 to 7) with the previous reference word kept. D and j are found at bring-up as the
       minimum of ABS_SUM.
     - test=learn, with the search for D and j
   * - R2
     - The phase p was chosen per window, but nothing told the receiver. With the receiver at phase 0 in a p = 1
       window the residual becomes x[0] - x[1] and the trims run away.
     - high
     - ``obs_phase[1:0]`` output, changed only after a valid window. The guard covers the receiver's phase delay
       plus one cycle, and at least the 4 cycles by which the replica takes the phase early.
     - test=learn, whose receiver applies ``obs_phase`` 2 cycles late
   * - R3
     - At W = 256, NUM_ACC = 64 and one sweep per update, dump merges and update read-modify-writes each take 512
       of 1,024 port cycles, 100% of the store port. An update that reads a word, a merge that writes it and the
       update's clear then lose a window or count it twice.
     - high
     - 256 cleared flags, so the update only reads (75% load). Fixed port order (merge, store read, update) with
       an atomic merge. Store read answers go to the status lane.
     - test=store_collision, at W = 256 with a store read every 100 cycles
   * - R4
     - A receiver offset of 1 LSB and a gain error of 1% with no skew put about 2,048 per window into an always-on
       cell and about 13,300 into a mid-scale cell, as a skew would, so the trims step with no skew present.
     - medium
     - Residual taken against (1 + g) ref + o, with g and o learned by sign-sign loops from side accumulators.
     - test=receiver_error
   * - R5
     - A late pair whose trim code adds delay, seen by a receiver that samples on the leading slope, gives a
       negative sum. Stepping against it makes the pair later, up to code 63.
     - medium
     - Polarity bit per channel (LEARN bit 1) and a bring-up step that measures it.
     - test=learn_polarity
   * - R6
     - A cclk reset alone with both pointers at 13 in an 8-entry FIFO puts the write pointer at 0. The read side
       sees 3 entries and reruns old trim steps in all four channels. A dclk reset in mid-dump makes the top merge
       11 stale words, and ``cmd_ready`` can be high for a cycle while the dclk side is still in reset.
     - high
     - Each crossing FIFO reset as one unit, every partition unit taking the combined reset of both domains.
       Ready and valid only after both sides see the release, words in flight dropped, dump words carrying their
       window number and pair.
     - test=reset_cclk, test=reset_dclk
   * - R7
     - A second sysref 13 cycles after the first, seen by one domain only, moves the latency anywhere from 6 to
       12 cycles. At a distance of 4 mod 8 the read side reads the entry being written.
     - high
     - Align on the first sysref after a reset or an arm. A later sysref off a multiple of 8 sets a sticky error
       and moves nothing. The read side aligns only on a marked entry 0 (slips after that in C3).
     - test=sysref, at distances 16 and 13, to all domains, to the ingress only and to one channel after its reset
   * - R8
     - Scan flops have no reset pin, and the gate enables reset to 0, so gated registers are never clocked during
       reset. The trim codes, accumulators and engine keep X, and ``dac_trim`` is unknown after reset.
     - high
     - Each gate's enable register loads the enable or the synchronized reset. Minimum reset of 8 cycles. Trim
       codes reset to 32. The cleared flags clear the store.
     - four-state reset simulation, and test=reset_cclk with a reset during an update and no trim step before a
       full sweep
   * - R9
     - A cclk reset with learning on lets a window of idle port output against a stale reference be dumped and
       merged. Learning turned off at dump word 20 leaves words in the response FIFO and blocks readback.
     - medium
     - Window validity rule, which also needs the previous dump drained. Turning learning off invalidates the
       window in progress and stops the bank at its end or once the dump has drained. Dump words dropped while
       the engine is off.
     - test=reset_cclk, and test=packets with learning turned off at word 20 and a read answered within 200 cycles
   * - R10
     - The top has no dclk register, so its dclk budgets counted from the port while the partition's counted from
       its mean arrival. Observation hold at the top at FF is about 25 - 160 - 8 = -140 ps on 100 inputs, with no
       room to repair under the partitions.
     - high
     - dclk port budgets counted from the dclk pin at both levels. Observation and sysref captured in bare
       registers in the south band, and hold repaired inside the partition.
     - flat timing script, setup and hold at SS and FF on ``obsN_data``, ``dacN_sysref``, ``dacN_data`` and
       ``dacN_trim``
   * - R11
     - The partition adds about 150 ps of cclk tree behind its pin, so its write-side flops land about 85 ps after
       the top's registers, about 135 ps of skew against 100 ps. The top's figures cover only its own registers,
       and the abstract's hold is about 23 ps optimistic.
     - high
     - Split of 200 ps and 40 ps inside the partition, partition pin tapped early within 20 ps, views written one
       corner per session without set_driving_cell, flat timing in the sign-off build.
     - flat timing script, cclk spread at most 100 ps and insertion at most 595 ps, boundary hold not negative
   * - R12
     - A port band at 250 to 330 ps with observation registers at 345 ps meets the region's 80 ps, but sign-off
       holds port registers within 30 to 50 ps of the clock's mean. At the top the center packet registers sit 73 ps
       from the slices' mean and fail the same way.
     - medium
     - Region rows for all sinks of each clock and for its port registers (within 25 ps of the mean at every
       corner). Capture registers in the port band, trunk drops and center registers balanced.
     - region table script
   * - R13
     - A 64x64's Liberty states 5.4 mW with both ports clocked, and adding 4 mW on top would count 9.4 mW. In the
       north band the M8 mesh could not reach the M6 straps without M7.
     - medium
     - Nothing added to the 64x64, 6 mW added to the 256x64. M7 straps over the whole die at about 11% of its
       tracks. IR split of 0.5% and 1.5%, checked early.
     - signoff run --only power,ir, on the first placed top and partition
   * - R14
     - ceil(64/N) windows per sweep is 2 for every N from 33 to 63, so at N = 51 the second window leaves 38
       accumulators idle. A one-cycle 24-bit accumulator takes 200 to 290 instances, not 172, so the partition
       lands at 27,000 to 33,000 instances at N = 64.
     - medium
     - NUM_ACC limited to 32 and 64 and chosen by trial synthesis. The rotation first chosen gave way to the
       side-aware mapping of C2.
     - trial synthesis at N = 32 and 64, and test=learn printing the windows per sweep
   * - S1
     - All pairs matched at code 32 with g = 0 and a receiver gain 3% high. The residual is 0.03 ref and
       correlates with every thermometer pair's sign, so all trims step the same way until g has caught up.
       Nothing then brings them back, and the codes can reach 0 or 63.
     - high
     - Mean hold on every update end keeps each side's mean code within one code of 32. Trim updates start after g
       and o have settled.
     - test=gain_step
   * - S2
     - The arm reaches the write side at once and the read side only through the command FIFO. A sysref in that
       gap aligns the write side alone, the pointer distance falls from 4 to 1 and the latency from 9 to 6. Reset
       release reaches the sides at different times too, and a read side that alone catches a sysref plays stale
       entries.
     - high
     - After an arm or a reset the port stays idle until the read side finds the mark in entry 0 with the write
       side seen aligned, and the read side re-arms itself when the mark is missing. STATUS shows when both sides
       are waiting.
     - test=sysref, test=reset_cclk, test=reset_dclk
   * - S3
     - At NUM_ACC = 32 the even windows learn pairs 0 to 31 and the odd ones 32 to 63. With the phase taken as w
       mod 4, pairs 0 to 31 see only phases 0 and 2, and 128 of the 256 store words never fill.
     - medium
     - Side-aware mapping (C2). A sweep is four windows with the phase equal to the window, and each pair's
       own-parity words all fill in every sweep.
     - test=learn, and the reference model's self-test of the mapping at 32 and 64
   * - S4
     - The packet lane could not refuse a transfer. A write for channel 0 while its dclk domain is in reset is
       lost or holds up the packets for channel 1 behind it, and back-to-back reads can overflow the answers.
     - medium
     - ``pkt_ready``, low in cclk reset and while the 4-entry queue is full. A packet for a channel in dclk reset
       is rejected at once with a reject word.
     - test=packets, test=reset_dclk
   * - S5
     - The update reads phases 0 and 1 of pair 5, a merge adds a window into phase 0, and the update reads
       phases 2 and 3 and then sets all four flags, so the new window is lost. A merge that reads a word just
       before its flag is set marks it valid again with a sum that was already used.
     - medium
     - Each word's cleared flag set in the cycle that the update reads it, whatever the threshold result. The
       port order is stated.
     - test=store_collision, with a merge between the four reads of one pair
   * - C1
     - The reference model's learning run with the plain switching sign as the regressor. Neighbouring
       thermometer cells' signs correlate as about 1 - ``|i - j|``/16, so one cell's skew shows in its
       neighbours' sums, and about 60 of the 64 pairs stepped in every update without settling.
     - high
     - Edge sign: a thermometer pair counts only at its cell's two edge levels, the binary pairs only at levels
       15 and 16. Example settings S = 6 and T = 1 at W = 256.
     - test=learn, and the reference model's self-test, which shows the plain sign failing
   * - C2
     - Trial synthesis gave the partition 40,114 cells at NUM_ACC = 64, 42,957 with the edge sign, against the
       26,000-instance estimate. At 32 the rotation handed each accumulator a pair of the idle side in half of
       its windows, so a pair learned half as fast as at 64.
     - medium
     - NUM_ACC = 32 (32,176 cells) with a side-aware mapping, pair 2k + side, so every accumulator serves the
       active side and learning is as fast as at 64. Only 32 and 64 are accepted.
     - trial synthesis at 32 and 64, and test=learn
   * - C3
     - The read side's slip check looked for a mark at any count but 0. Marks go only into entry 0, and entry c
       is read at count c, so the check could never fire. A slip of 4 cycles between the sides moved the latency
       with no error.
     - high
     - A lap bit in every entry, flipped by the write side once per pass and checked on every read while
       aligned. A mismatch sets ``mark_error`` and sends the read side back to waiting.
     - no run yet. A directed slip of 3 and 4 cycles is needed in test=sysref

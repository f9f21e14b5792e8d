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

Review of the outline after the hold recovery
=============================================

The outline of release 1.2 (specification, Outline after the hold recovery) changes the floorplan of both levels.
It was reviewed from the requirements and the changed plan by a reader who had no part in the change, by working
cases through it: pin pitch, the north band's slices, the cclk trunk and its taps, IR drop with the bumps of the
smaller die, and routing over the channels and slices. The review read the first layouts on the new outline too.
Rows O1 to O6 are its findings. O5 and O6 were found in the first commit of the outline and fixed while the review
ran.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The first partition on the new outline missed setup by 5.2 ps at SS from ``obs_data[23]`` to
       ``u_residual.obs_capture[23]``, through 17 hold buffers that took 690 ps at SS. One hold repair call had
       taken that endpoint from 2.7 ps short of hold at FF to 87 ps over, and the partition's timing view then
       asked 410 ps of setup at ``obs_data[23]`` where release 1.1 asked 300 ps. The top's global routes missed
       setup by 116.8 ps on these arcs and on the scan outputs (O2).
     - high
     - A hold trim after every hold repair takes back each hold buffer whose worst hold slack over both
       corners exceeds the margin by its own delay and 3 ps, one buffer an endpoint a round. It took back 140
       buffers in the partition.
     - routed flow of each level at SS and FF, the top's global route gate, and make signoff of release 1.2
   * - O2
     - Stitched again by the clock tree, dclk chains 1 to 3 ended on the leaves of least arrival near the dclk
       pin, 54 to 60 um south of their scan outputs on the north edge. Their clock-to-output in the timing view
       rose from 342 to 407 ps to 401 to 475 ps, and the top's route from ``u_ch3`` to ``scan_out[18]`` missed
       setup.
     - high
     - Each chain ends on its flop nearest the scan output, and the last bin is walked back from that flop.
       Only the last link runs against the tree.
     - routed flow of each level, scan flush at both levels, and make signoff of release 1.2
   * - O3
     - The bump feed points centred their rows on the die but took their columns from the first M9 strap pair,
       so the 16 columns ran from 12.24 to 552.24 um and the east 37 um of the die, with slice 3's 256x64 SRAM,
       had no column over it.
     - medium
     - The columns take the phase of the strap pairs that centres them on the die (26.64 to 566.64 um).
     - make bump-sources, and the sign-off command's IR drop at the top
   * - O4
     - The specification's north band still gave slices of 148.6 um and sample routes of about 80 um, its pin
       text described a pin every second track where the pins are spread over the whole edge, and the README
       still gave the old die area goals.
     - low
     - Texts brought to the new outline (145.15 um slices, 78 um routes, pins spread evenly over the edge).
     - reading
   * - O5
     - On the new die the M7 reserve came to 54 stripes of 3.6 um, 33.1% of the tracks against a third,
       because 589.68 um is no whole number of 10.8 um pitches.
     - high
     - The stripes that fit are widened to whole tracks until they cover a third of the die's width (54
       stripes of 3.648 um, 33.4%).
     - level counts (m7_reserved_tracks_pct) and the hand-off view reader
   * - O6
     - The top's sign-off configuration still held the 85 bumps of the old die, with feed points east of the
       last M9 straps of the new one, and its comment named an option of the bump script that no longer existed.
     - high
     - The feed points are written again from the new layout, and make bump-sources compares them with the
       routed DEF on every sign-off run.
     - make bump-sources, and bump-sources-case on the old outline's points

Cases worked with no fault: the partition's 1,021 south and 282 north pins all lie on M5 tracks at least two tracks
apart, and the top's pins stand under and over their partition pins, since the slice pitch of 145.152 um is a whole
number of M5 tracks. The SRAMs, boundary and ingress regions of each slice overlap nothing and keep rows long enough
for taps. The trunk's slice edges and taps follow the slices by query. No coordinate of the power grid is tied to
the outline, and the M7 strap pairs cross every M6 pin pair of each partition. About 1,250 free M7 tracks a slice
carry its 192 sample bits. The dclk tree of the new partition is 24 ps longer on average at SS than in release
1.1 (mean 252.7 ps against 228.7 ps) with less skew (19 ps against 33 ps), within its limits; its cause was not
traced.

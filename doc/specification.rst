.. |K| replace:: 0

=========================
dac_backend specification
=========================

``dac_backend`` is the digital back end of a four-channel 8 GS/s direct RF synthesis DAC, built in the ASAP7
kit for 1.0 GHz. In every cclk cycle it takes eight 12-bit samples per channel from the upconverter. In every
dclk cycle it gives each channel's DAC core 608 switch controls and 384 delay-trim bits. Each channel is one
hardened partition, ``dac_channel``, placed four times as ``u_ch0`` to ``u_ch3``. The top holds the ingress,
the reference delay memories, the long-term learning engines, the packet lanes and the cclk trunk.

A partition turns each sample into 31 thermometer cells and a group of 7 binary cells and encodes them for
return-to-zero quad switching, so every cell switches once in every sample whatever the data. The timing error
of a cell then no longer depends on the code, and it can be trimmed out. The partition compares the
observation receiver's samples with a delayed copy of the stream and correlates the residual, in 32
accumulators, with an edge sign of each of its 64 learned switch pairs. It dumps the result to the top, which
sums the dumps over many windows and steps each pair's delay trim by one code at a time.

This document gives the design and the reasons for its numbers. The ports, word formats and registers, and the
outcome wherever two requests meet, are given in the interface specification.

Targets
=======

The targets below are the limits of the block. The sign-off configuration of each level holds them, and the
project's own scripts check the ones that sign-off does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Clocks
     - cclk and dclk0 to dclk3 at 1.0 GHz in the functional mode, 100 MHz in scan shift
   * - Setup
     - SS corner, 0.63 V, 100 C, with OCV, 30 ps uncertainty
   * - Hold
     - SS and FF corners, 8 ps uncertainty
   * - Throughput
     - 8 samples per channel in every cycle, sustained
   * - Latency
     - ingress to DAC port at most 10 cycles, identical in all four channels
   * - dclk tree
     - insertion at most 350 ps, skew at most 80 ps
   * - cclk through the hierarchy
     - insertion at most 595 ps, skew at most 100 ps
   * - Port registers
     - within 25 ps of their clock's mean arrival, at every corner
   * - Utilization
     - partition 58%, top 52%
   * - Channels between partitions
     - at most 10 um
   * - SLVT cells
     - at most 28% of cells
   * - Static IR drop
     - 2% per rail in all, 0.5% inside a partition and 1.5% at the top
   * - Size
     - partition 26,000 placed instances (ceiling 52,000 cells), top 15,000 (ceiling 30,000), first estimates
       corrected to 38,000 and 39,000 in section Planned size

The port budgets are listed with the ports in the interface specification.

Data flow and latency
=====================

Channel N's sample word arrives on ``ing_data[96N+95:96N]`` and is registered in the channel's slice of the north
band. It crosses the band to a boundary register at the partition's north edge and is written into the
partition's sample FIFO. The read side takes it out on dclk, remaps and encodes it, and registers it at the DAC
port. The latency from ingress to the DAC port is exactly 9 cycles in every channel, one cycle inside the limit.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Domain
     - Stage
   * - 0
     - cclk
     - ingress register, in the north band under the channel's pins
   * - 1
     - cclk
     - boundary register at the partition's north edge (top level)
   * - 2
     - cclk
     - FIFO entry written (partition)
   * - 3 to 5
     - cclk to dclk
     - entry held, the read side trailing the write side by 4 entries
   * - 6
     - dclk
     - FIFO read register
   * - 7
     - dclk
     - remap stage (thermometer decode and binary split)
   * - 8
     - dclk
     - quad-switching encode
   * - 9
     - dclk
     - DAC port register (``dac_data``, 608 bits)

Each side of the FIFO counts its own cycles from one sysref event (section Alignment), so the count, and with it
the latency, is the same in all four channels. The read register loads an entry four cycles after it was written
when both sysref captures fall on one edge, in the middle of the eight entries. Over the captures that section
Alignment allows, from 2 cycles before to 3 cycles after, it loads it 2 to 7 cycles after the write and 1 to 6
cycles before the entry is written again. The entries alone would let the two captures of one sysref event lie 3
cycles apart in either direction. The read side also waits for the write side's aligned flag, which crosses into
dclk through a two-flop synchronizer, so the dclk capture may come at most 1 cycle before the cclk capture for the
read side to align for sure.

Reference path
--------------

The reference runs beside the live stream. The ingress word is written with a tag into the channel's two 64x64
two-port SRAMs in every cycle, read back D cycles later, registered, and sent to the partition on ``smp_ref``
through the same FIFO. In the cycle in which ``smp_live`` carries the word captured at ingress edge n, ``smp_ref``
carries the word captured at edge n - D. D is a top register with a range of 3 to 63. Each SRAM word carries four
samples, an even parity bit for each sample and a tag that holds the write address and the sysref flag. The top
checks the parities and the tag on every read and sets sticky status bits on a mismatch. The check starts 64
cycles after the cclk reset ends, when every entry has been written since the reset.

Loop alignment
--------------

The delay from the DAC port through the DAC core and the receiver back to the observation port is a whole number
of samples, not of words. The interface specification describes it by M dclk cycles and jd samples. D moves the
reference in whole words, so the partition also takes a sample offset j (0 to 7). It keeps the previous reference
word and takes each observed position from the current or the previous word. A loop of M cycles and jd samples is
matched exactly by D = M + K and j = jd, where K is the partition's loop constant (section Loop constant). With
D from 3 to 63, loops of 3 to 63 cycles can be matched. You find D and j at bring-up as the setting with the
smallest sum of ``|r|`` over a window.

Loop constant
-------------

The loop constant K is |K| cycles. The observation capture register loads on the same dclk edge as the DAC port
register, and the reference reaches the residual's estimate stage at the same edge as the live word that left the
FIFO with it reaches the DAC port. The two paths are thus equally deep, so D = M. A change of the port path, the
observation capture or the residual stages changes K, and this section with it. With the testbench's loop of
M = 4 and jd = 3, the learning runs use D = 4 and j = 3.

Units
=====

The partition holds the units below. Flop counts and the first instance estimates were made at NUM_ACC = 64,
before the RTL. The placed counts come from the routed layout at NUM_ACC = 32 (section Planned size), and the
trial synthesis figures are given in section Sizing parameter NUM_ACC.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Unit
     - Function
     - Flops
     - First estimate
     - Placed
   * - ``ch_fifo``
     - 8-entry FIFO of 194 bits (live word, reference word, sysref mark, lap bit), write and read counts set by
       alignment
     - 1,700
     - 4,500
     - 5,912
   * - ``ch_remap``
     - eight samples to 31 thermometer and 7 binary cells, quad-switching encode, DAC port register
     - 1,500
     - 3,500
     - 3,321
   * - ``ch_replica``
     - the two reference samples at the observed positions, and the edge sign of every pair for each of them
     - 400
     - 1,500
     - 734
   * - ``ch_residual``
     - observation capture in the south port band, gain and offset applied to the reference, residual
       registered, r_0, r_1, their sum and their difference copied eight times, three side accumulators, gain and
       offset loops
     - 500
     - 2,200
     - 2,435
   * - ``ch_corr``
     - NUM_ACC 24-bit saturating accumulators with a one-cycle update, snapshot bank and dump sequencer
     - 3,100
     - 13,000
     - 9,904
   * - ``ch_trim``
     - 64 six-bit trim codes, dither LFSR, mean hold, 384-bit trim port register
     - 900
     - 2,500
     - 6,430
   * - ``ch_ctrl``
     - reset synchronizers, command FIFO (cclk to dclk), response FIFO (dclk to cclk), registers, window timer and
       sequence, status
     - 700
     - 1,800
     - 3,169

The top holds the units below, with counts for all four channels together.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Unit
     - Function
     - Flops
     - First estimate
     - Placed
   * - ``top_ingress`` (x4)
     - ingress and sysref registers of a channel slice
     - 420
     - 500
     - 776
   * - ``top_refdelay`` (x4)
     - reference SRAM write and read addressing, parity and tag check, reference register
     - 500
     - 1,500
     - 2,527
   * - ``top_boundary`` (x4)
     - boundary registers for the live and reference words, 768 bits in all
     - 770
     - 900
     - 1,544
   * - ``top_learn`` (x4)
     - dump intake, read-modify-write of the 256x64 SRAM, cleared flags, sweep count, sign-sign update,
       trim commands, store read answers
     - 1,200
     - 6,000
     - 13,156
   * - ``top_packet``
     - packet decode, request queue, top registers, status lane
     - 800
     - 3,000
     - 2,129
   * - ``top_chanif`` (x4)
     - command selection and response routing of a channel, dclk reset synchronizer
     - 200
     - 800
     - 1,176

A sample's top five bits select the 31 thermometer cells and its low seven bits drive the seven binary cells, so
a sample needs 38 cells. Each cell has two switch pairs, A and B, so a sample gives 76 port bits and a word 608.
The 64 learned pairs are the 62 thermometer pairs and the binary group's A and B pairs. Each of the two binary
pairs has one trim that all seven binary cells share. Each trim is 6 bits, so the trim port is 384 bits.

Memories
========

Every memory sits behind a wrapper (``mem_tp64x64``, ``mem_sp256x64``) with a behavioral model of the project's
own, because the kit's models have other ports or OR their writes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 14 24 14

   * - Memory
     - Kit macro
     - Count
     - Size (um)
     - Use
     - Clock
   * - reference delay
     - ``fakeregfile_64x64`` (one write port, one read port)
     - 8
     - 8.36 x 28.0
     - two per channel, each with 48 sample bits, 4 parity bits and a 12-bit tag
     - cclk
   * - long-term accumulators
     - ``fakeram_256x64`` (single port)
     - 4
     - 16.72 x 42.0
     - one per channel, read-modify-write
     - cclk behind a gate

The macros have all their pins on the west edge on M4, so each is placed R0 or MY with its pin edge facing its
logic. Only typical views exist. Timing through the macros therefore carries a 10% derate, and every power or
timing figure that rests on them is an estimate.

Sizing parameter NUM_ACC
========================

NUM_ACC, a parameter of ``dac_channel``, sets the number of short-window accumulators. It moves the partition's
size more than anything else. The design is built at NUM_ACC = 32, the value of ``dac_pkg::NUM_ACC`` that the
partition takes by default. Only 32 and 64 are accepted, and any other value stops elaboration.

The value was chosen by trial synthesis of the partition at both sizes, at the slow corner with its registers
kept.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - RTL
     - Cells at 64
     - Cells at 32
   * - first RTL, plain switching sign
     - 40,114
     - 31,306
   * - edge sign (section Correlation sign)
     - 42,957
     - 32,176

Both sizes are above the estimate of 26,000 instances, and 32 is the nearer. These are synthesized cell counts.
Placement adds taps, hold buffers and the clock tree, and the placed figures come from the flow.

Both observed positions of a window have the parity of p - j (section Observation and residual), so only the 32
pairs of that side can switch in a window. The mapping of accumulators to pairs uses this.

.. code-block:: text

   side    = (p - j) mod 2
   pair(k) = k                  at NUM_ACC = 64
   pair(k) = 2k + side          at NUM_ACC = 32

A sweep is four valid windows, and window w of a sweep (0 to 3) has the phase p = w. Each pair therefore collects
data in the two windows of every sweep whose side matches its own, at either size, and learning is equally fast
at 32 and 64. At 64 the accumulators of the other side add nothing, and their dump words merge zeros. At 32 the
128 store words whose phase does not match their pair's side are never merged and stay cleared.

Values above 64 are not supported. At 76 every binary pair would be learned separately, but 76 pairs at four
phases need 304 long-term words where the store has 256, so such a value needs a new store layout and a new
review.

Planned size
============

The first estimate of 26,000 placed instances for the partition and 15,000 for the top was made before the RTL,
at NUM_ACC = 64. NUM_ACC already stands at the bottom of its range, and the estimate is a plan, not a target, so
it is corrected here from the routed layouts of the outline at RTL freeze. No logic was added or removed to move
the count. The placed counts exclude taps, fill, decap and, from release 1.4, the spare cells (section Spare
cells), and the level counts script gives them by unit.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - First estimate
     - Planned at RTL freeze
     - Ceiling of the limits
   * - ``dac_channel``
     - 26,000
     - 38,000
     - 52,000 synthesized cells x 1.5
   * - ``dac_backend`` (own cells)
     - 15,000
     - 39,000
     - 30,000 synthesized cells x 1.5

Three causes account for the difference.

* The trim codes (``ch_trim``, 6,430 placed against 2,500) keep 64 six-bit codes with their saturating steps,
  the dither LFSR, the mean hold over all 64 codes and the 384-bit port register.
* The sample FIFO (``ch_fifo``, 5,912 against 4,500) holds 8 x 194 bits with the write and read alignment,
  the lap bit check and a read multiplexer for every bit.
* Repair adds buffers that the first plan did not count: about 5,000 in the partition and 12,700 in the top
  (5,110 for slew and load, 4,086 for hold, 3,327 for setup). The top's
  learning engines (``top_learn``, 13,156 against 6,000) read, update and write back a 64-bit store word with
  its cleared flags every cycle.

The synthesized cell counts, which the limits' ceilings judge, stay within them (32,129 for the partition and
20,711 for the top in their last whole sign-off runs).

Learning
========

Observation and residual
------------------------

The observation port returns two samples per cycle, taken at positions p and p + 4 of the observed word. The
partition drives the phase p (0 to 3) to the receiver on ``obs_phase``. The replica takes the two reference
samples that match the observed positions, picking sample 8 + q - j of the previous and current reference words
for position q. The two samples sit at port positions (p - j) mod 8 and (p + 4 - j) mod 8, which have the same
parity.

The residual of each of the two samples is the observation less the scaled reference, in signed sample units
(x - 2048).

.. code-block:: text

   r_i = obs_i - ((1 + g) * ref_i + o)                      i = 0, 1
   (1 + g) * ref_i  is computed as  ref_i + ((g * ref_i) >>> 10)    (arithmetic shift, floor)
   r_i  saturates to 13 bits signed, -4096 to 4095

The gain g is 8 bits signed with an LSB of 2^-10, so it covers -12.5% to +12.4%. The offset o is 8 bits signed in
sample LSBs.

Correlation sign
----------------

The correlation uses an edge sign of each pair, not the switching sign that the DAC port carries. For a reference
sample at port position s with value x and thermometer level L = x[11:7], pair k has the sign below.

- If k and s differ in parity, the sign is 0 (A pairs fire in even samples, B pairs in odd ones).
- For a thermometer pair (k < 62, cell c = k >> 1) the sign is +1 when L = c + 1, that is, when c is the highest
  cell on. It is -1 when L = c, when c is the lowest cell off, and 0 at any other level.
- For the binary pairs 62 and 63 the sign is taken only when L is 15 or 16. It is then +1 when x[6] = 1 and -1
  when x[6] = 0, and at any other level it is 0. The two middle levels give the binary group about the share of
  samples that a thermometer pair gets.

The plain switching sign (+1 for a cell on, -1 for a cell off) does not converge. Over a full-scale signal the
switching signs of thermometer cells i and j correlate as about 1 - ``|i - j|``/16, so the error of one cell shows
in its neighbours' sums too. In the reference model about 60 of the 64 pairs then stepped in every update without
settling. The edge sign of cell c is nonzero only at the levels c and c + 1. At both of them every other cell has
the same state, and the two levels are about equally likely, so the other cells' errors cancel in its sum.

A pair can count at one observed position and not at the other. Its term in a cycle is therefore one of 0,
+-r_0, +-r_1, +-(r_0 + r_1) and +-(r_0 - r_1). The residual stage registers r_0, r_1, their sum and their
difference in eight copies across the bank, and each accumulator only selects and negates one of them.

Side accumulators and the gain and offset loops
-----------------------------------------------

Three side accumulators run over the accumulating cycles of each window.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Sum
     - Adds in every accumulating cycle
   * - ``sum_r``
     - r_0 + r_1
   * - ``sum_rs``
     - r_i times the sign of ref_i (+1 for ref_i >= 0, else -1), for both samples
   * - ``sum_abs``
     - ``|r_0| + |r_1|``

At the end of every valid window, with the loops enabled (CTRL bit 1), the offset steps by the sign of ``sum_r``
and the gain by the sign of ``sum_rs`` (no step on a zero sum), both saturating at -128 and 127. Because only a
valid window steps them, the loops run only while learning is on (CTRL bit 0). The residual is thus measured
against the receiver's own gain and offset, so a receiver gain error or offset does not bias the pairs. Without
the loops, a 1 LSB offset with a 1% gain error and no skew would put about 2,048 per window into an always-on
cell's accumulator and about 13,300 into a mid-scale cell's, as a real skew would.

``sum_abs`` is kept for the alignment search. It is taken at the end of every window, valid or not and with
learning on or off, and reported as bits 22 to 7 of the sum, or all ones if the sum reaches 2^23.

Correlation
-----------

In every accumulating cycle accumulator k adds ``r_0 * e(pair(k), pos_0) + r_1 * e(pair(k), pos_1)``, where e is
the edge sign above and pair(k) is given in section Sizing parameter NUM_ACC. The accumulators are 24 bits signed
and saturate. One cycle adds at most 2 x 4,096 = 8,192 in magnitude, so a 1,024-cycle window reaches at most
2^23. Only that single positive value lies outside the 24-bit range, and it saturates to 2^23 - 1.

Windows and guard
-----------------

A window lasts W cycles (256 to 1,024). Its first G cycles (the guard, 0 to 255) accumulate nothing, in the bank
or in the side accumulators. At the end of the window every accumulator is copied to the snapshot bank and cleared
in the same cycle. The window timer restarts when the reset of either domain ends. A restart (a write of OFFSET_J
or RESTART, or of DELAY at the top) makes the second cycle after it is carried out the last of the current window.
That window is not dumped, and the next window has the same w.

The phase changes only after a valid window, and ``obs_phase`` with it, so the first window after a valid one
always has a new phase. The guard must hide every cycle in which the residual stage still sees the old phase.

- The replica takes the phase and j four cycles before the residual stage, so G must be at least 4.
- If ``obs_phase`` changes at dclk edge E and the first observation word that the receiver samples at the new phase
  is captured at edge E + R, that word reaches the residual stage at E + R + 1, so G must be at least R + 1.

The testbench's receiver applies ``obs_phase`` two cycles late, so R = 3 and it needs G of at least 4. The reset
value of 16 covers it with room to spare.

A write of DELAY reaches the residual stage through the reference SRAMs and the sample FIFO, while its restart
travels through the command FIFO. The new delay arrives up to 10 cycles after the start of the window that the
restart begins. While learning is on, write DELAY only with G at 10 or more.

Valid windows and the dump
--------------------------

A window is valid when all of the following hold:

- learning was on for its whole length,
- the read side of the sample FIFO was aligned for its whole length,
- no restart came during it,
- at its end the dump of the previous valid window has drained, that is, its last word has entered the response
  FIFO.

A reset of either domain restarts the window timer, so no window spans a reset. Only a valid window advances w.
An invalid window is cleared and not dumped, and the next window repeats its w.

The snapshot of a valid window is sent on the response port as NUM_ACC words in order of k, at most one word every
two dclk cycles. A dump of 32 words thus takes at least 64 cycles, a quarter of the shortest window. Each dump
word carries its pair, phase, window number and a sweep end flag.

A write that turns CTRL bit 0 on starts the correlation bank at once, but the window in progress is invalid, so
the first valid window is the next one to begin. A write that turns it off makes the window in progress invalid.
The bank stops at the end of that window, or, if the previous dump has not yet drained then, once it has.

Long-term store
---------------

Each channel's 256x64 SRAM holds one word for each learned pair and phase, at address pair x 4 + phase. A word is
a 48-bit signed sum and a 16-bit window count that saturates. A window adds at most 2^23 in magnitude, so 65,535
windows stay below 2^39 and the sum cannot wrap.

Beside the SRAM sits a register of 256 cleared flags. A cclk reset sets them all, and so does channel N's dclk
reset while the top sees it. A dump merge into a flagged word writes the window's value with a count of 1 and
clears the flag. A merge into any other word adds the value and increments the count. A reset or an update thus
clears the store without writing it. A packet store read of a flagged word answers zero.

Trim update
-----------

The engine counts sweeps from the dump words that carry both the sweep end and the last word flags. After S
completed sweeps (SWEEPS, 0 acting as 1) it runs an update. It reads the four words of each pair in turn, pair 0
first, and sets each word's cleared flag in the same cycle as it reads it, whatever the threshold result. A merge
that follows the read therefore starts a new sum, and a merge that comes before it is included. The pair's total
is the sum of its four sums, with a flagged word counting zero. At most four pairs are between their first read
and their step command, so a slow command port slows the update and loses nothing.

A pair steps by one code when ``|total| > T x 256``, where T is the THRESHOLD register. The step's direction follows
the sign of the total and the channel's polarity bit.

.. code-block:: text

   step = -sign(total)    when polarity = 0
   step = +sign(total)    when polarity = 1          (+1 is one code up)

The polarity is needed because the way a late pair's correlation points depends on the DAC core's trim sense and
on the receiver's sampling instant. With a pair error of e_k = skew_k + sense x (code_k - 32) and a correlation
that has the sign of sigma x e_k, learning converges with polarity 0 when sense x sigma = +1 and with polarity 1
when sense x sigma = -1. Section Bring-up gives the measurement.

The engine sends each step as a trim command on the channel's command port, and after the last pair it sends an
update end. The sweep count drops by S when an update starts, and sweeps that end while it runs count toward the
next update. The count saturates at 15. While the engine is off it takes the channel's dump words and drops them,
so the response port never waits on it, and no update starts. An update that has started still finishes. The
sweep count and the store are kept while the engine is off, so an engine turned on again starts an update at
once if S sweeps were counted before.

In the reference model's learning scenario, at W = 256 and G = 16, a pair gains about 60 per LSB of error in every
sweep. The specification's example settings are therefore S = 6 and T = 1, so that a pair steps when its total
exceeds 256. That scenario converges with them in 3 updates.

Mean hold of the trim codes
---------------------------

The gain loop absorbs an error that all pairs share. A common trim error would then be left in place, and the
codes could drift together to 0 or 63. On every update end the partition therefore holds the mean of all 64
codes.

- If the sum of the 64 codes is at least 64 x 33 = 2,112, every code moves down by one, saturating at 0.
- If that sum is at most 64 x 31 = 1,984, every code moves up by one, saturating at 63.

The two sides are held together, not apart. The sides learn in alternate windows, so the gain loop can't absorb a
delay that only one side's pairs share, and a hold of each side on its own would undo that side's trim. The
partition applies the update end only after every earlier trim command has reached the code sum. This keeps the
mean of all codes within one code of 32. Trim updates should start only after g and o have settled (section
Bring-up).

Store port
----------

The SRAM's single port is shared in a fixed order: a dump merge first, then a packet store read, then the update's
reads. A merge reads in one cycle and writes the sum in the next, and no other access falls between the two. At
the shortest window (256 cycles) and NUM_ACC = 32, a sweep of four windows takes 256 of 1,024 cycles for merges.
An update reads 256 words, which at S = 6 is about 4% of the port. Store reads take what is left, and their
answers go to the status lane directly, never through the command port. A dump's merges can hold a store read
back by about 2 x NUM_ACC cycles. The answer bounds are given in the interface specification.

Convergence time
----------------

An update moves a pair by one code at most, and updates come once every S sweeps. A sweep is four windows at
either NUM_ACC. At W = 256 and S = 6 an update thus comes about every 6,100 cycles, and a pair that is 31 codes
from its target needs about 190 us. A longer window or more sweeps per update scales it in proportion.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 12 34

   * - Clock
     - Port
     - func
     - shift
     - Reaches
   * - ``cclk``
     - ``cclk``
     - 1.000 ns
     - 10.0 ns
     - the top and each partition's write side
   * - ``dclk0`` to ``dclk3``
     - ``dclk0`` to ``dclk3``, the partition's ``dclk``
     - 1.000 ns
     - 10.0 ns
     - one partition's read side

Inside a partition the clocks are named ``cclk`` and ``dclk``. The dclks come from each channel's DAC divider.
They are mesochronous with cclk and with each other, and they are timed as asynchronous.

Resets
------

Each clock domain has its own active-low reset port (``cclk_rst_n`` and ``dclk0_rst_n`` to ``dclk3_rst_n`` at the
top, ``cclk_rst_n`` and ``dclk_rst_n`` at the partition). Each is synchronized by a plain two-flop synchronizer in
every domain that it reaches and is then used synchronously, because the kit's scan flops have no reset pin. A
reset must be held for at least 8 cycles of the slowest clock that it reaches. Every clock gate's enable register
loads its functional enable or the synchronized reset, so gated registers are clocked, and reset, while the reset
is asserted.

Inside a partition each domain combines its own synchronized reset with the other domain's, and every unit of
that domain uses the combination. A reset of either domain therefore resets the whole partition, and each
crossing FIFO (sample, command and response) is reset as one unit. The ready and valid outputs toward the other
domain rise only when both sides have seen the release. What each reset leaves in the design is given below.
What the ports show during a reset, and what happens to transfers in flight, is given in the interface
specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - State
     - cclk reset alone
     - dclkN reset alone
     - both
   * - top registers
     - reset values in every channel
     - kept
     - reset values
   * - learning engines
     - off, a running update ends
     - channel N's running update goes on, but the commands that it sends while the top sees the reset are
       dropped and the words that it reads count zero, so it sends no further step. The sweep count restarts
     - off, a running update ends
   * - long-term store
     - all cleared flags set
     - channel N's cleared flags all set
     - all cleared flags set
   * - reference delay
     - restarts, checks off for 64 cycles
     - kept
     - restarts, checks off for 64 cycles
   * - partition registers, g and o
     - reset values in every channel
     - reset values in channel N
     - reset values
   * - trim codes
     - 32 in every channel, dither sequence from its seed
     - 32 in channel N, dither sequence from its seed
     - 32
   * - sample FIFO alignment
     - lost in every channel, both sides wait for a sysref
     - lost in channel N, both sides wait for a sysref
     - lost
   * - window in progress
     - invalid in every channel, w back to 0
     - invalid in channel N, w back to 0
     - invalid, w back to 0
   * - sticky alignment errors
     - cleared in every channel
     - cleared in channel N
     - cleared
   * - other channels
     - (all affected)
     - not affected
     - (all affected)

A cclk reset alone thus discards the trims learned in all four channels, and every channel needs the whole
bring-up again. A dclkN reset alone keeps the top registers, so channel N's D, engine settings and polarity
remain, and you repeat only the partition's part of the bring-up (alignment, OFFSET_J, GUARD, the loops and CTRL).
The reset clears channel N's store because the sums in it were measured with trim codes that the reset has
discarded.

Modes
-----

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1). In shift the tester drives every clock
port at 100 MHz. Every clock gate takes ``scan_en`` as its test enable, so all gated registers shift.

Crossings and their constraints
-------------------------------

All clock-domain crossings but one are inside the partition:

- the sample FIFO (cclk to dclk), whose entries, with their mark and lap bits, are read into the read register,
  the read side's aligned flag and lap count (``rd_lap``) and ``mark_error`` only while the synchronized
  write-side aligned flag is set,
- the command FIFO (cclk to dclk) and the response FIFO (dclk to cclk), each with Gray-coded pointers,
- the write side's status bits, synchronized into dclk,
- each port reset into both domains, and the dclk side's out-of-reset flag into cclk.

At the top, ``top_chanif`` synchronizes each ``dclkN_rst_n`` into cclk to reject packets for a channel in reset
and to clear its store. The reset ports are asynchronous inputs and reach only the first stages of their
synchronizers.

Every crossing and every asynchronous input has a set_max_delay of one period (1.0 ns) with -ignore_clock_latency
and a set_false_path -hold, each with its reason written beside it. The maximum delay bounds the data path alone,
because the phase between the clocks is unknown. It keeps the bits of a Gray pointer within one period of each
other. A clock group or a full false path is never used, because either would remove that bound.
``make clock-crossings`` checks the routed partition in both modes at the slow and fast corners, and fails on
any path between cclk and dclk, setup or hold, that is still timed with both clocks' insertion.

Alignment
=========

Both sides of channel N's sample FIFO count cycles. ``ing_sysref`` is captured by cclk with the word presented at
the same edge, and ``smp_sysref`` travels with that word. ``dacN_sysref`` is captured by dclkN in a bare register
in the south port band. A side aligns its count on the first sysref after its own reset ends, or after an arm
(a write of ARM), and until then it waits.

- The write side writes every word at its count mod 8, with a mark bit and a lap bit. While waiting it writes
  mark = 0. The first word with ``smp_sysref`` = 1 goes to entry 0 with mark = 1, and the count starts at 0.
  While aligned, a word with ``smp_sysref`` = 1 at a count that is a multiple of 8 is written with mark = 1, and
  one at any other count sets the sticky ``wr_align_error`` and moves nothing. The lap bit flips once in every
  pass over the eight entries.
- The read side gives the idle code at the DAC port while it waits. The captured ``dac_sysref`` sets its count so
  that the read register loads entry 0 six cycles later. If that entry has mark = 1 and the write side's aligned
  flag has reached dclk, the read side is aligned and data leaves the DAC port three cycles later. If not, it
  keeps waiting for the next ``dac_sysref`` (it re-arms itself), and the port stays idle. While aligned, a
  ``dac_sysref`` that is not a multiple of 8 cycles from the alignment sets the sticky ``rd_align_error`` and
  moves nothing.
- While aligned, every read compares the entry's lap bit with the read side's own pass count. A mismatch sets the
  sticky ``mark_error`` and sends the read side back to waiting, with the idle code at the port, until a later
  ``dac_sysref`` aligns it again.

Marks go only into entry 0, and the read side reads entry c at its count c, so after the alignment a mark cannot
show a slip between the sides. The lap bit does. With the ``dacN_sysref`` capture k to k + 1 cycles after the
``ing_sysref`` capture (k = -2 to 2), a slip of 4 - k to 11 - k cycles with the read side behind, or of 5 + k to
12 + k cycles with it ahead, sets ``mark_error``. A smaller slip still reads written entries but moves the latency
without an error, and only the next sysref shows it, as an alignment error. A larger one can go unseen.

Whatever the phase between the clocks, the read side aligns when the ``dacN_sysref`` capture comes from 1 cycle
before to 3 cycles after the ``ing_sysref`` capture of the same event. From 2 to 1 cycles before, it may align or
stay waiting, as the write side's aligned flag crosses its synchronizer sooner or later. Inside these limits the
latency is never other than 9. A capture outside them is not allowed, and its outcome is not defined: about 4
cycles after, the reads meet the rewrites of their entries.

Every later sysref must fall on a multiple of 8 cycles of the count. One that does not is reported and changes
nothing, so the latency never moves. A sysref that reached only one side, or reached the sides at different events,
leaves the port idle instead of giving a latency other than 9. The arm reaches the write side when the command is
accepted on the cclk side, and the read side later, when it executes. Both sides report their state in STATUS, and
you send one sysref only after both report waiting. The exact outcomes are tabulated in the interface
specification, section Alignment events.

Bring-up
========

Bring each channel up in the order below. The registers are described in the interface specification.

1. Hold every reset for at least 8 cycles and release it. Read STATUS until bits 1 and 2 (write side and read side
   waiting) are both set.
2. Send one sysref event to ``ing_sysref`` and every ``dacN_sysref``, with the captures of each channel within the
   range given in section Alignment. STATUS bit 0 then shows the channel aligned. If it stays clear, write ARM and
   start again.
3. Find D and j. With learning off and G at 16 or more, write each D from 3 to 63 and each j from 0 to 7, wait two
   windows after each write, and read ABS_SUM. The residual is smallest at the right alignment, D = M + K and
   j = jd.
4. Set GUARD by the rule in section Windows and guard.
5. Run the gain and offset loops alone. Set CTRL bits 0 and 1 (learning and loops) with the channel's engine off
   (LEARN bit 0 clear), so that the dump words are dropped and the trims stay at 32. Read GAIN and OFFSET_O until
   they change by no more than one code over eight windows.
6. Find the polarity. Turn the engine on with THRESHOLD at 65,535, so that no pair steps, and SWEEPS at 4. Choose
   a thermometer pair whose cell the signal's level often reaches. After UPDATES increments, wait two sweeps and
   read the pair's four store words, then write its trim 4 codes higher. After the next update, wait two sweeps
   and read the four words again. If their sum rose, the polarity is 0. If it fell, the polarity is 1. Write the
   pair's code back. With a noisy receiver, measure several such pairs and take the majority.
7. Set the polarity, a THRESHOLD above what noise alone gives over S sweeps, and SWEEPS. Learning then runs. Trim
   updates start only now, after g and o have settled, so that the gain loop cannot hide a common trim error.

Dither (CTRL bit 2) can stay on through every step.

Floorplan
=========

Outline
-------

The first outline is derived from the estimated areas. A partition holds about 5,000 um2 of cells. At 58%
utilization it needs about 8,620 um2, which a partition of 125 x 70.2 um (260 rows) gives at 57%. The width of
125 um also takes the 1,021 south pins at one pin every second M5 track (0.096 um), which use 98 um of the edge.

The four partitions sit in a row with 8 um channels between them and 8 um at each end, so the die is
4 x 125 + 3 x 8 + 2 x 8 = 540 um wide. At about 3.5:1 it is 540 / 3.5 = 154 um tall. The top's utilization counts
the partitions by their full footprint:

.. code-block:: text

   top cells            2,300 um2
   SRAMs                4,682 um2   (8 x 8.36 x 28.0 + 4 x 16.72 x 42.0)
   partitions          35,100 um2   (4 x 125 x 70.2)
   total               42,082 um2
   core at 52%         80,930 um2   against a die of 540 x 154 = 83,160 um2

The core may thus lie about 1.6 um inside the die on every side. The outline is set again at RTL freeze from the
measured areas.

Outline at RTL freeze
---------------------

The RTL is frozen from this release on. A later RTL change needs a reason from a report, a review or a
failing test, and CI runs coverage as well as mutants from the freeze on.

The areas below are measured on the routed layouts of the first outline by the level counts script (cells with
taps and the clock tree, fill and decap left out). The block must be a rectangle about 3.5 times as wide as tall,
and the partitions set its width, so the partition is made wide and low. Its core lies 1.08 um inside the die on
every side, its width is a multiple of 0.432 um (the common step of the sites and of the M3 and M5 tracks) and its
height a whole number of 0.27 um rows.

.. code-block:: text

   partition cells             5,716 um2
   core at 58%                 9,855 um2
   core                        138.24 x 71.28 um = 9,854 um2 (320 steps, 264 rows; 58.0%)
   die                         140.4 x 73.44 um = 10,311 um2

The top's core width is the four partitions and three 8.208 um channels, 4 x 140.4 + 3 x 8.208 = 586.224 um,
and its height follows from 52% utilization with the partitions counted by their footprint:

.. code-block:: text

   top cells                   4,992 um2
   SRAMs                       4,682 um2
   partitions                 41,244 um2   (4 x 140.4 x 73.44)
   total                      50,918 um2
   core at 52%                97,919 um2
   core height                97,919 / 586.224 = 167.03 um, 619 rows = 167.13 um
   die                        (586.224 + 2 x 8.64) x (167.13 + 2 x 1.08) = 603.504 x 169.29 um = 102,168 um2
   aspect                     603.504 / 169.29 = 3.56

Under the partitions the core keeps its 3.24 um strip of port buffer rows, and above them the north band is
90.45 um tall. The wider south edge gives the partition's 1,021 south pins 138 um in place of 133 um.

Outline after the hold recovery
-------------------------------

The outline at RTL freeze was sized from the routed cell area of release 1.0, which carried 1,680 hold buffers
in each partition. Release 1.1 removed 1,135 of them, and its routed cells covered 5,515 um2 of the same 9,854 um2
core (55.97%), under the 56 to 60% that the level counts allow around 58%. The outline below gives that area back.
It is derived by the same rules from the level counts of release 1.1 (cells with taps and the clock tree, fill
and decap left out), and the RTL, testbench and constraint budgets are unchanged.

.. code-block:: text

   partition cells             5,515 um2
   core at 58%                 9,509 um2
   core                        134.784 x 70.47 um = 9,498 um2 (312 steps, 261 rows; 58.1%)
   die                         136.944 x 72.63 um = 9,946 um2

The top's own cells and SRAMs came to 9,530 um2 in release 1.1 (51.82% of the old core less the four old
footprints). The core width is the four partitions and three 8.208 um channels, and the height again follows
from 52% with the partitions counted by their footprint:

.. code-block:: text

   top cells and SRAMs         9,530 um2
   partitions                 39,785 um2   (4 x 136.944 x 72.63)
   total                      49,315 um2
   core width                 4 x 136.944 + 3 x 8.208 = 572.4 um
   core at 52%                94,836 um2
   core height                94,836 / 572.4 = 165.68 um, 614 rows = 165.78 um (52.0%)
   die                        (572.4 + 2 x 8.64) x (165.78 + 2 x 1.08) = 589.68 x 167.94 um = 99,031 um2
   aspect                     589.68 / 167.94 = 3.51

A partition that only got lower would leave the top 603.5 um wide and about 3.62:1, outside 3.4 to 3.6, so the
partition is also narrowed. Its width is chosen in 0.432 um steps, with the row count that keeps 58% at each
step. From 307 to 316 steps the top stays within 3.4 to 3.6, and 312 steps come closest to 3.5. Two other needs
were checked at this width and leave room. The 1,021 south pins in the DAC core's order would need 98 um of the
134.8 um core edge at one pin every second M5 track. They are spread evenly over the whole edge, 2.75 tracks
apart on average and never closer than two, so the port band keeps its pin order, and the band grows about 2.6% taller as the edge gets 2.5% shorter. Each slice of the north band is 145.15 um wide
(a partition and a channel) and 89.9 um tall. Its two 64x64 SRAMs (8.36 x 28 um, one above the other) and its
256x64 SRAM (16.72 x 42 um) stand 8.64 um in from the slice's ends, which leaves about 95 um of width between
them for the reference delay and learning logic, and the stacked pair reaches 71 um above the partition's north edge,
under the ingress band. A narrower partition would make the band taller and the top less wide than 3.5:1, and a
wider one the reverse, so neither need moves the choice.

Everything else follows the outline by query or by a derived figure: the partition's pins, regions and port
register band, the top's slices, SRAM places and pins, the power grid and the M7 stripes kept for the chip's
routes, the cclk trunk and its taps, the scan chains and the bump feed points of the IR drop analysis.

Partitions
----------

The partitions sit flush with the south core edge, each facing its DAC core, with 8 um channels between them
(the limit is 10 um). Inside a partition the data flows north to south. The FIFO's write side lies under the north
edge, and the correlation bank in the middle is a guided region with the residual's copies at its center. The
608 DAC port registers, the 384 trim port registers and the observation capture registers lie in a band along the
south edge, in pin order.

North band
----------

The north band is about 90 um tall and is cut into four slices of 145.15 um, one above each partition. A slice holds
its ingress pins and registers along the north edge, its two 64x64 SRAMs and its 256x64 SRAM (33.4 um wide side by
side, 42 um tall), its reference delay and learning engine, and its boundary registers along the partition's north
edge. The 192 sample bits of a channel thus run straight south for about 78 um on M5 and M7. A slice holds about
1,170 um2 of SRAM and 600 um2 of cells in 13,050 um2, so the band is lightly filled and leaves room for the trunk
and the sample routes. The packet lanes, registers, status and the cclk pin sit at the center of the north edge.

Pins
----

The partition's south pins (``dac_data``, ``dac_trim``, ``obs_data``, ``obs_phase``, ``dac_sysref``, ``dclk``,
``dclk_rst_n``) lie in the DAC core's cell order on M5. Its 282 north pins lie on M5 above the FIFO's write side.
At the top, each channel's south pins lie on the die's south edge under their partition, and the north pins (the
ingress lanes of each slice, and at the center the packet, status, clock, reset and scan pins) on its north edge.

Routing layers
--------------

Partitions route M1 to M6 and have their supply pins on M6. The top routes M1 to M7 and keeps a third of the M7
tracks free, as routing blockage stripes, for the chip's routes over the block. M8 and M9 carry the top's power
mesh. M7 straps run over the whole die, because M6 and M8 are both horizontal and M8 can reach the partitions' M6
pins and the band's M6 straps only through M7.

The M7 budget over the 540 um width is derived below. The M7 pitch is 0.064 um. A 0.544 um strap covers 8.5
pitches and blocks about 9 to 10 tracks with its spacing, so a pair of straps blocks about 19 tracks.

.. code-block:: text

   M7 tracks                        540 / 0.064   = 8,437
   reserved for the chip (1/3)                      2,812
   power straps, a pair of 0.544 um every 10.8 um   about 19 of 169 tracks = 11%, 950 tracks
   left for signals                                 about 4,675 tracks, 55%

A slice has about 1,170 M7 tracks left for signals, so a channel's 192 sample bits use at most a sixth of them even if every one
runs on M7. The cclk drop of each slice takes a few tracks more. Over each SRAM an M5 grid crosses its M4 supply
pins.

Utilization
-----------

Utilization is placed standard cells (taps and the clock tree included, fill and decap not) plus macros, over the
core. The partition's 58% is read in this way. At the top the partitions count as macros by their full footprint, so the
top's 52% is (top cells + SRAMs + partition footprints) over the top core. This is the reading under which a 42 um
SRAM fits the north band of a 3.5:1 die, and it is what the tools report.

Power grid and IR drop
----------------------

The static drop of a partition's cells adds the partition's own drop from its M6 pins to the top's drop from the
bump sources on M9 to those pins. The 2% per rail is therefore shared out as 0.5% inside the partition and 1.5% at
the top (3.5 mV and 10.5 mV at the kit's 0.7 V).

Sign-off adds 6 mW to each 256x64 beyond its Liberty power, which states about 2.7 mW at one access a cycle. Each
64x64's Liberty already states about 5.4 mW with both ports clocked in every cycle, above the 4 mW per two-port
macro that the IR target assumes, so nothing is added to it. The SRAMs thus count about 35 mW for the four 256x64 and about 43 mW
for the eight 64x64. These and all power and IR figures that include the SRAMs rest on typical-only views and are
estimates.

Clock tree and regions
======================

cclk enters at the center of the north edge and runs as a planned trunk along the north band on M6, with
non-default width and spacing, and one drop on M7 for each channel slice. Each drop feeds its slice's tree and its
partition's ``cclk`` pin. The center registers (packet and status) are balanced to the same mean as the slices.
Each dclkN enters its partition's south edge next to the port bank, and the port band's branch is balanced to the
mean of all dclk registers.

The cclk limits apply through the hierarchy and are split between the levels.

.. code-block:: text

   insertion   595 ps = 200 ps  partition pin to write-side flops
                      + 395 ps  top, root to the partition's cclk pin
   skew        100 ps =  40 ps  inside the partition
                      +  20 ps  early tap of the partition pin
                      +  40 ps  across the top's own registers

At the top, ``u_chN/cclk`` is tapped early by the partition's own insertion (taken from its abstract), within
20 ps, so that the partition's flops land at the mean of the top's registers. Without the split a partition adds
about 150 ps of tree behind its pin and lands about 85 ps after the top's registers.

Clock gates (``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``) sit behind the ``clk_gate`` wrapper. Each
gate's enable comes from a register next to the gate, so it meets setup against the gate's early arrival.

.. list-table::
   :header-rows: 1

   * - Region
     - Level
     - Clock
     - Gate enable
     - Insertion limit
     - Skew limit
   * - port bank
     - partition
     - dclk
     - none
     - 350 ps
     - 80 ps
   * - trim codes
     - partition
     - dclk
     - trim request, mean hold or reset
     - 350 ps
     - 80 ps
   * - correlation bank
     - partition
     - dclk
     - learning enable, dump in progress, window end or reset
     - 350 ps
     - 80 ps
   * - partition logic
     - partition
     - dclk
     - none
     - 350 ps
     - 80 ps
   * - all dclk sinks
     - partition
     - dclk
     - any
     - 350 ps
     - 80 ps
   * - dclk port registers
     - partition
     - dclk
     - none
     - within 25 ps of the dclk mean
     -
   * - write side
     - partition
     - cclk through the top
     - none
     - 595 ps
     - 100 ps
   * - top logic
     - top
     - cclk
     - none
     - 595 ps
     - 100 ps
   * - learning engine
     - top
     - cclk
     - engine enable, update running, merge pending, channel in dclk reset, or reset
     - 595 ps
     - 100 ps
   * - accumulator SRAMs
     - top
     - cclk
     - any port access or reset
     - 595 ps
     - 100 ps
   * - all cclk sinks
     - both
     - cclk
     - any
     - 595 ps
     - 100 ps
   * - cclk port registers
     - top
     - cclk
     - none
     - within 25 ps of the cclk mean
     -

The port register rows hold every corner to 25 ps, inside sign-off's own 30 to 50 ps. A project script reports each
region's insertion and skew from the routed databases as the region table, which is part of the hand-off. The cclk
rows come from flat timing of the top with all four partitions, each partition's parasitics read at its instance
path, because neither level alone sees them. The partitions' timing views are written one corner per session from
an SDC without set_driving_cell.

Port timing
===========

The DAC core times its side against dclk at its own pin. The dclk port budgets (``dac*``, ``obs*``) therefore count
from the dclk pin edge at both levels, and the partition's dclk insertion is counted exactly once, inside the
partition. The cclk ports count from the mean arrival of the top's cclk registers. The budgets of the boundary
nets (``smp_*``, ``cmd_*``, ``rsp_*``) are the project's and are checked by flat timing of the whole hierarchy.
The margins at the SS corner follow from the 1,000 ps period and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Port
     - Budget
     - What is left
   * - ``dacN_data``
     - out 400 ps
     - 570 ps from the dclk pin for insertion, clock-to-output and the route, so 220 ps after the full 350 ps of
       insertion
   * - ``dacN_trim``, ``obsN_phase``
     - out 450 ps
     - 520 ps, so 170 ps after the full insertion
   * - ``obsN_data``, ``dacN_sysref``
     - in 500 ps
     - 470 ps plus the insertion for the route and setup. For hold the input path needs a delay of about the FF
       corner's insertion plus 8 ps, which the partition's own hold repair adds next to the capture registers
   * - ``ing_*``, ``pkt_*`` inputs
     - in 450 ps
     - 520 ps from the pin to the ingress or packet register, which sit under their pins
   * - ``sts_*``, ``pkt_ready``
     - out 500 ps
     - 470 ps from the register's clock to the pin

Scan
====

Flops become scan flops after the floorplan, and the chains are stitched by location after global placement.
Once the clock tree is built, each chain is stitched again within its own flops, in falling order of clock
arrival, so that each scan input is fed from a flop on the same or a later leaf of the tree (within 3 ps) and the shift
paths seldom need hold buffers of their own; each chain keeps its ports and ends next to its scan output. No
chain crosses a clock domain, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. A
partition has one cclk chain and four dclk chains, and the top has two cclk chains, so S = 4 x 5 + 2 = 22. A project
script flushes every chain in simulation.

Scan enable distribution (release 1.4)
--------------------------------------

``scan_en`` reaches 7,694 scan enable pins in each partition (7,692 scan flops and the test enables of two clock
gates) and 5,104 at the top (5,096 scan flops and eight clock gates), 35,880 in the flat design. Both modes hold it
constant, so sign-off never times it, and the flow's repair would otherwise string slew buffers along its long
branches. Each level therefore builds its own tree once, after global placement and the chain stitching, and keeps
it through every later step: its cells and nets are set dont_touch.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Rule
   * - Port buffer
     - BUFx12f (LVT) at the ``scan_en`` pin, driving the tree's roots
   * - Leaves
     - BUFx6f (LVT), up to 32 pins within a box of 40 um half perimeter, at the pins' centroid
   * - Branches
     - BUFx12f (LVT), up to 8 buffers of the level below, the box doubling at every level, at their centroid
   * - Repeaters
     - BUFx12f (LVT) on every connection longer than 120 um, evenly spaced along it
   * - Partition branch (top)
     - a binary tree of BUFx12f from the centre of the four partitions' ``scan_en`` pins, through the centre of
       each pair, to the pins, so that every pin lies at the same depth and wire length

The repeater distance follows from the placement estimate of the signal wires (32 ohm/um and 0.17 fF/um): a
wire of length L adds about 0.5 x r x c x L\ :sup:`2`, which equals the 40 ps of a BUFx12f stage at SS at about
120 um. The tree is built from LVT cells because each stage saves about 10 ps at SS against RVT. It never switches
in the functional mode, so it adds leakage only, and its few hundred cells count in the SLVT and LVT share.

Each partition's ``scan_en`` pin lies beside ``cclk`` at the middle of its north edge. The four pins are
therefore 145.15 um apart and symmetric about the die's centre, and each partition's own tree starts at its centre
line. In the partition the tree has a root and two branch levels above 256 leaves. At the top the cells' tree has
four branch levels above its leaves, and the partition branch two levels.

The targets below hold at SS with 5% OCV, from the ``scan_en`` pin with its driving cell, on the routed levels with
extracted parasitics. ``make scan-en-arrival`` measures them and fails when one is missed.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - spread of the latest arrival at the four partitions' pins
     - 100 ps
   * - latest arrival at any scan enable pin of the flat design
     - 600 ps

Spare cells
===========

Both levels carry spare cells, so that a late logic fix can be made in the metal layers alone. The spares come
in clusters of 13 cells, spread over the units in proportion to their cell counts, and make up about 1% of each
level's placed instances. Every input of a cluster is tied low by the cluster's own tie cell, and every output is
left open.

Cluster
-------

A cluster holds the cells below. They are the functions that metal-only fixes need most often: a change of
polarity or drive, a gate added to a condition, a new term of an AND-OR or OR-AND, a compare, and a register. All
are RVT cells of drive 1 or 2 that the flow may use, but for the scan flop, which is the design's own scan flop
(the twin of its DFFHQNx1) and is placed by script as the scan flops are.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Cell
     - Count
     - Name
     - Use
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - ``inv_0``, ``inv_1``
     - polarity
   * - ``INVx2_ASAP7_75t_R``
     - 1
     - ``inv_2``
     - polarity with drive
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - ``buf``
     - drive, or a short delay
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - ``nand2_0``, ``nand2_1``
     - a term added to a condition
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - ``nor2_0``, ``nor2_1``
     - a term added to a condition
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - ``aoi22``
     - a two-way select or an added AND term
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - ``oai22``
     - an added OR term
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - ``xor2``
     - a compare or a conditional inversion
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - ``flop``
     - a register, clocked and stitched by the fix
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ``tie``
     - holds every input of the cluster low

The cells of cluster n of unit U are named ``spare_U_n_KIND`` (for example ``spare_u_fifo_3_nand2_0``), and the
tie net ``spare_U_n_low``. Scripts find the spares by the prefix ``spare_``. A cluster is 5.292 um of cells in a
row of 0.27 um, 1.429 um2, of which the flop takes 1.35 um.

Count and area
--------------

The count is 1% of the placed instances of release 1.3 (35,854 in the partition and 37,259 in the base top),
rounded to whole clusters.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 14 42

   * - Level
     - Clusters
     - Cells
     - Area
     - Share
   * - ``dac_channel``
     - 28
     - 364
     - 40.0 um2
     - 1.02% of the instances, 0.42 points of utilization (9,498 um2 core)
   * - ``dac_backend`` (own cells)
     - 29
     - 377
     - 41.4 um2
     - 1.01% of the instances, 0.04 points of utilization (94,892 um2 core)

Over the whole block that is 1,833 spare cells, 201.4 um2. The clusters of each level are shared out over its units
in proportion to each unit's placed cells at global placement, by largest remainder. The figures below come from
the layout build of commit 9b42285, whose layouts the release run of commit 266bcbc built again byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15

   * - Unit
     - Placed cells
     - Clusters
     - Area
   * - ``u_corr``
     - 10,033
     - 9
     - 12.9 um2
   * - ``u_trim``
     - 6,431
     - 5
     - 7.1 um2
   * - ``u_fifo``
     - 5,911
     - 5
     - 7.1 um2
   * - ``u_remap``
     - 3,323
     - 3
     - 4.3 um2
   * - ``u_ctrl``
     - 3,172
     - 3
     - 4.3 um2
   * - ``u_residual``
     - 2,449
     - 2
     - 2.9 um2
   * - ``u_replica``
     - 736
     - 1
     - 1.4 um2
   * - ``u_learn0`` to ``u_learn3``
     - 3,164 to 3,414 each
     - 4 each
     - 22.9 um2
   * - ``u_pkt``
     - 2,134
     - 3
     - 4.3 um2
   * - ``u_ref0`` to ``u_ref3``
     - 625 to 628 each
     - 1 each
     - 5.7 um2
   * - ``u_bnd0`` to ``u_bnd3``
     - 386 each
     - 1 in ``u_bnd0`` and ``u_bnd1``
     - 2.9 um2
   * - ``u_ing0`` to ``u_ing3``
     - 194 each
     - 1 each
     - 5.7 um2
   * - ``u_chif0`` to ``u_chif3``
     - 294 each
     - none
     -

The ingress slices would earn less than half a cluster each by their cell count, so each takes one of its own
and the other units of the top share 25, so that a fix at an ingress register does not reach across the band.
A channel interface, or the boundary of slice 2 or 3, takes its cells from the nearest cluster of its slice.

Placement
---------

Spares are inserted after global placement, once the scan chains are stitched and the scan_en tree is built.
Each level's placement hook names its units and its cluster count. A unit's cells are those whose names begin with the unit's instance name. Each unit's clusters
stand at the k-means centres of its placed cells, seeded from equal slices along the longer side of their spread,
so that a unit spread over a band gets its clusters along the band. Each cluster is put at the unit's cell
nearest its centre, with its cells abreast in two rows, and joins that cell's placement region, if it has one (the
FIFO, the correlation bank, the residual copies, a boundary band). No coordinate is typed. Detailed placement
then puts the cells on legal sites. In the trial the cells moved 0.6 um on average (worst 2.0 um) in the
partition and 0.7 um (worst 2.7 um) at the top, and check_placement found no fault.

Ties and dont_touch
-------------------

Every input of a cluster, the flop's D, SI, SE and CLK included, is on the cluster's tie net, 26 pins in all,
and every output is open. The gates, the tie cell and the tie net are set dont_touch, so that no repair removes,
resizes or buffers them. The spare flop is not, because a dont_touch flop stops the tree builder (ODB-0370). Its
pins are all on the dont_touch tie net, so repair leaves it alone as well. Static timing sees the tied inputs as
constants, so the spares add no unconstrained endpoint.

Spare flops
-----------

The spare flop's clock is tied low, so it takes no clock power and is no sink of any tree. It is in no scan
chain, and its SE pin is not on the scan_en tree, which is built before the spares are inserted. The project's
checks treat an unused spare flop as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Spare flops and cells
   * - scan_en arrival
     - an SE pin held by its own cluster's tie cell is counted apart from the scan enable pins, and every other
       SE pin must still be reached from ``scan_en``
   * - scan flush
     - a spare flop whose SI is on its own cluster's tie net is left out of the scan flops that the chains
       must hold
   * - level counts
     - spare cells are counted apart from the units (``spare_cells``: count, area and clusters), are left out of
       ``placed_instances``, and are counted in utilization like every placed cell
   * - equivalence
     - the open outputs reach no compare point, and both levels were proved equal to the RTL with their spares
   * - parasitics coverage
     - the open outputs of spare cells have no net to annotate and are not counted as bare nets

A spare flop that a fix has put to use, with its SE or SI on a functional net, is counted like any other scan
flop. Sign-off needs no entry for spares, used or not.

Using a spare
-------------

A metal-only fix starts from the routed database of the level (``6_final.odb``) and moves no cell.

1. Choose the nearest cluster, of any unit, to the logic to change, and the cells that the fix needs.
2. Start an incremental global route (``global_route -start_incremental``).
3. Clear dont_touch on the spare cells used and on their tie net, take each used input off the tie net, and
   connect the inputs and the output to the functional nets. Inputs that the fix does not use stay on the tie
   net, and the tie net stays dont_touch.
4. For a spare flop, connect CLK to the nearest leaf net of the clock tree of the domain that it joins, and
   SE to the nearest leaf net of the scan_en tree. That net is dont_touch, which the database enforces on every
   new connection (ODB-0373): clear it for the connection and set it again. Splice the flop into its domain's
   chain just ahead of a flop on its own leaf, as the pair mask ECO does, so that shift hold needs no buffer: its
   SI takes the net that fed that flop's SI, and that SI takes the spare's QN. A flop that stays out of the
   chains keeps SE and SI on the tie net, and the scan flush then leaves it out. The kit's scan flop has no
   reset pin, so a used spare flop that holds control state gets its reset term from the cluster's gates.
5. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``), end the incremental route
   (``global_route -end_incremental``) and run ``detailed_route``.
6. Write the result as ``6_1_fill.odb``, with its SDC, under a new FLOW_VARIANT, and run ``make do-6_report
   do-gds`` for the final report and the GDS.

The router may also move the wires of neighbouring nets and of the clock trunks, so a fix that must keep other
masks as they are routes the changed nets in a separate session from the DEF, with the held nets made special,
and copies their wiring into the fixed DEF. A fix is made as an ECO of its own: its RTL change is a patch, the
routed netlist is proved equal to the patched RTL, the four-state reset check runs on the patched RTL, and its
sign-off configuration has goals of 0 for ``cells_added`` and ``cells_moved``. A used spare flop is a new sink of
its clock tree, so that configuration lists it under ``except`` in its ``[frozen]`` table.

Hold repair
===========

Hold is repaired by the flow after global routing, once setup has been repaired and its spare slack given to
power. The repair works on the global route estimate at both corners, with a margin of 12 ps in the partition and
20 ps at the top. The top frees the kit's hold buffers (HB1 to HB4) for this step alone. The partition keeps them
barred, because its padded paths are the DAC side inputs, whose setup at SS could not afford them. After the
repair a trim takes back each hold buffer whose path keeps more than the margin, its own delay and 3 ps, one
buffer an endpoint a round. Where the trim leaves an endpoint under the margin, the repair runs again on the
endpoints that miss the margin alone, and the route log gives the worst hold slack after it. In the partition
two later steps can place hold buffers as well: the power repair's setup call, and the threshold voltage
recovery, whose hold repair also pads only the endpoints that miss the margin.

Hold binds at FF for 1,039 of the 1,041 buffered endpoints of release 1.3's top. The classes below are those of
``make hold-buffers``, with the command register paths taken out of the functional class. The counts are release
1.3's base top.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Class
     - Buffers
     - Cause and action
   * - ingress inputs
     - 1,157
     - The need is real. Each ingress register takes the FF insertion of its slice's tree, and its input has a
       minimum delay of 0 ps, 8 ps of hold uncertainty and the OCV to cover. Slices 2 and 3 take about four
       buffers a bit against two in slices 0 and 1, because their port registers are clocked 8 to 17 ps later at
       FF. The constraints stay as they are.
   * - command register to the channel interfaces
     - 322
     - Sign-off needs none. The repair's estimate reads these paths 11 ps shorter than the extraction, since it
       gives the cclk trunk's root stages 20 to 25 ps less delay. Of the 322, 190 came from the second repair,
       which now leaves endpoints that meet the margin alone.
   * - other register paths
     - 429
     - Set by the margin. 206 sit at SRAM pins, whose typical-only views stand in at FF (estimates). 226 came
       from the second repair.
   * - output ports
     - 53
     - Sign-off needs none; 22 came from the second repair.
   * - scan
     - 297
     - Set by the margin, with an accurate estimate (0.4 ps off).

The count rose from release 1.1's 1,752 to 2,258 in release 1.2 because of the second repair, added there when
the trim had left an endpoint 3.3 ps under the margin. It placed 664 buffers, 572 of them after the worst slack
had already reached the margin. The trim also miscounted what it took back, since it asked again in every round
for buffers that the tool had refused. It now counts the buffers that are gone and asks no more for those kept.

The margin follows from the measured difference between the repair's estimate and sign-off, endpoint by
endpoint (``make hold-margin``). On release 1.3's top, margins of 20, 16 and 12 ps predict a worst sign-off
hold slack of +0.7, -1.2 and -2.5 ps at FF (measured at 20 ps, +6.2 ps), so the top keeps 20 ps. The
partition keeps its 12 ps (run record Hold and scan recovery (release 1.1)).

Cell libraries
==============

Every step reads the kit's NLDM libraries of the three Vt flavours at the corner of its session: SS for setup
and synthesis, FF for hold, TT for power. The kit's SIMPLE RVT library at FF comes as two file names, the file of
211120 being a link to that of 250407. The layout flow's fast corner and the sign-off command read the first
name, and the project's checks read the same single list. Both names hold the same library, so no release 1.3
figure at FF changes with the single list.

Verification
============

One self-checking testbench of the top, written from this specification and the interface specification, drives
all four channels with different dclk phases. Each partition is tested where it stands, in that bench. A reference
model in Python gives the expected port words and learning results.

The testbench models the DAC core and the receiver in integer arithmetic, as the reference model does. It decodes
each DAC port word back into its eight samples (X = 128 x thermometer cells on + the binary value) and knows each
pair's switching sign.

.. code-block:: text

   e_k  = skew_k + sense * (t_k - 32)          t_k: the dac_trim field of pair k at the same edge
   y(n) = (X(n) - 2048) + sigma * sum_k s_k(n) * e_k
   obs  = clamp(2048 + ((y * (1024 + gain_err)) >>> 10) + rx_offset, 0, 4095)

Here s_k is the switching sign at the DAC port, not the edge sign of the correlation. The receiver takes M = 4,
jd = 3 and a phase delay of 2 cycles unless a run says otherwise, so the runs use D = 4 and j = 3. Learning is
taken to have converged when every code is within one code of 32 - sense x skew_k. This holds while the mean of
skew_k over all 64 pairs is within one code of zero, because of the mean hold.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - sustained traffic in all channels, prints ``FIGURE samples_per_cycle``, ``FIGURE latency_cycles`` and
       ``FIGURE latency_spread_cycles``, and gives the activity for power
   * - ``learn``
     - a modeled skew on some pairs is trimmed out after ABS_SUM has confirmed the alignment, and the run prints
       ``FIGURE windows_per_sweep``
   * - ``learn_polarity``
     - the DAC model's trim sense each way, converging only with the matching polarity bit, while partition reads
       hold each channel's command port in turn
   * - ``receiver_error``
     - receiver gain error and offset with and without skew
   * - ``gain_step``
     - a step of the receiver's gain during learning, with the codes' mean held at 32
   * - ``reset_cclk``
     - the cclk reset alone in mid-traffic, with an access in the first cycle after it ends
   * - ``reset_dclk``
     - each channel's dclk reset alone in mid-traffic, channel 0 to 3 in turn, with an access in the first cycle
       after each ends
   * - ``sysref``
     - later sysrefs on and off the count, to every domain and to one, an ingress sysref alone while an ARM is on
       its way to the read side, and a read side that slips by six cycles
   * - ``packets``
     - packet configuration, status, back-pressure and rejects, window restarts and the dither
   * - ``store_collision``
     - merges, store reads and update reads on one store word, a trim write and a step of one pair in one cycle,
       and one update of every channel from a store that no longer changes, with the command ports held
   * - ``store_exact``
     - store words and ABS_SUM against window values computed exactly for fixed words at several window lengths,
       guards, gains and offsets, and the mean hold at both edges of its band

In every run in which trims step, each change of the trim port must be a written code, a step of one pair by one
code or a mean hold of every code, and STEPS must equal the steps seen. The update in ``store_collision`` is
checked code by code against the pair totals read from the store before it.

The reset runs reset one domain at a time while samples flow and learning is on. ``reset_cclk`` holds cclk in
reset for 12 cycles in the middle of a window. The first packet is offered from the first cycle after the
release, and must be taken at the first edge with ``pkt_ready`` high, at most 4 cycles after the release, and
answered once with the register's reset value. ``reset_dclk`` holds each channel's dclk in reset for 40 cycles.
During each reset, packets for that partition are rejected while its top registers answer, and the other
channels keep their port words, trims and window spacing. A TRIM write is offered in the first cycle after the
release, and must be either rejected or carried out once, which a read behind it tells. The partition's own
bench is this bench, so the same runs reset the partition's ports at both levels.

The project's own scripts add a four-state simulation of the reset in which no control output is unknown, the scan
chain flush, flat timing across the hierarchy, and the region table.

Pair mask (release 1.3)
=======================

Release 1.3 adds a mask to each channel's trim update, so that you can hold single pairs out of learning while
the other pairs of the channel go on learning. A pair whose switch cell or delay line is faulty, or whose code
rests at 0 or 63, no longer forces you to stop the whole engine (LEARN bit 0). The change is made as a functional
ECO on the routed top of release 1.2. The partitions, the ports, the other registers, the latency, the throughput
and the store layout do not change.

Function
--------

Each channel has four more top registers, PAIR_MASK0 to PAIR_MASK3 (numbers 7 to 10). Bits [15:0] of PAIR_MASKn
stand for pairs 16n to 16n + 15, bit 0 for the lowest. The registers are read and written like the other top
registers and reset to 0 with the cclk reset.

A pair whose bit is set gets no step command in an update, and STEPS does not count it. STEPS counts every step
command that the engine sends, including one that the top drops while it sees the channel in dclk reset. The engine still reads the
pair's four words, sets their cleared flags and forms the pair's total exactly as before, so the store, the order of
the update's reads and its end are unchanged. The masked pair's total frees its place in the step queue as a total
under the threshold does. The update end is still sent, so the partition's mean hold still moves a masked pair's code
together with every other code. With all 64 bits set, an update reads and clears every word, sends no step and
sends its update end, and UPDATES counts it.

The engine looks up a pair's mask bit in the cycle in which the data of the pair's fourth word (phase 3) stands in
its word register, and registers the result beside the pair's total. A mask write takes effect at the clock edge
at which its packet leaves the request queue. If that edge comes before the lookup cycle, or is the edge that
starts it, the write decides the pair's outcome in the running update. A write at any later edge acts from the
next update on. Pairs looked up before the write keep the outcome they already have, and every pair looked up after
it sees the new bit. The boundary is thus one cycle wide for each pair, and a write between two updates acts on the
whole of the next one.

The mean hold counts a masked pair's code like any other. A few pairs parked at 0 or 63 can therefore keep the hold
firing: with three pairs masked at 63 and the other 61 at 32, the sum of 2,141 is above the band, and every code,
the masked ones included, moves down at each update end until the sum is back inside it (the three codes then rest
near 53). Park a pair that is to keep its code near 32, or mask at most two pairs at one end of the range.

You can check the boundary at the ports. A write that leaves the queue while no update runs (TOP_STATUS bit 3
clear) acts on the whole next update. During an update the pairs are looked up in increasing order, so a write acts
on every pair from some pair on and on none before it, and as the write moves later each pair's outcome changes at
most once.

The masks belong to the cclk domain. A dclk reset of channel N alone keeps channel N's masks, and packets for them
are answered and carried out during that reset, as for the other top registers. Only the cclk reset clears them.
A mask write in the first cycle after the cclk reset ends is taken once the packet port is ready, at most 4 cycles
after the release, and lands like any other write.

Registers, clocks and gates
---------------------------

The 256 mask flops sit in the packet unit with the other top registers, in the cclk domain. In the patch
revision of release 1.4 each of the 16 mask registers (four a channel) has its own integrated clock gate. Its
enable is a write to that register and channel at the head of the request queue, or the cclk reset, and its test
enable is ``scan_en``. The cell latches its enable while cclk is low, so it passes the edge that ends the write's
cycle and no other edge outside reset and scan shift. A mask write therefore lands at the edge at which its packet
leaves the queue, and a read in the next cycle returns the written value. The flops load the written value (0 in
reset) at every edge that the gate passes, with no hold multiplexer. Unlike the RTL's other gates (``clk_gate``),
this gate does not register its enable, because a registered enable would land the write one edge late with the
next packet's value. Each gate drives its 16 flops with no tree under it and hangs ahead of the buffer of the
nearest cclk leaf, so that its delay takes the place of that buffer's. A mask write lands whether or not the
learning engine's clock is running, in particular while its gate is off with the engine disabled. In release
1.3 the mask flops took no clock gate. The lookup adds
one flop to each engine, ``total_live``, on the engine's gated clock, beside ``total_valid`` in the learning engine
region. It loads only while the engine is active, since a fourth word is registered only then.

The lookup is a 64-to-1 selection of the mask by the pair number held in the word register, and ends in that flop.
The threshold compare's path from the pair total to the step queue and the credit count gains no logic, because
``total_live`` takes the place of ``total_valid`` in the step condition. The read multiplexer of the packet unit
gains four inputs for each channel, behind the channel select.

Scan
----

The 260 new flops become scan flops and join the top's two cclk chains. Each is spliced into the chain just ahead of
a flop of that chain on the clock tree leaf that the new flop hangs on, and takes that flop's scan input and scan
enable net. The new flop's scan input thus comes from a flop on the same or a later leaf, or from a scan input port,
and the flop behind it is fed from the same leaf, so the chains keep the order of clock arrival. The scan ports and the chain count do not change.
Each chain grows by the new flops that it takes, and the scan flush reads the lengths from the ECO's netlist.

ECO steps
---------

The ECO starts from the routed database of the base top (release 1.2's for release 1.3, the rebuilt top for
release 1.4) and changes only what the patch needs:

1. The patched RTL is synthesized with the base script and settings.
2. The fan-in cones of the changed registers are copied into the database. The routed design's registers keep
   their names, kinds and scan inputs, and the gates that no register uses any more are removed. From release
   1.4 the target netlist also carries every spare cell and tie net of the routed top unchanged, so that the
   netlist step keeps them, and ``make eco-except`` fails if a spare was removed.
3. The new cells are placed in the gaps with every base cell held in place, and the new flops are made scan
   flops.
4. Each new flop is hung on the nearest leaf of its region's existing cclk tree that has room (at most half its
   base sinks again), which is not rebuilt, and is stitched into its chain with the scan enable of the flop that it
   stands ahead of. From release 1.4 that scan enable net is a kept leaf of the scan enable tree: the step clears
   its dont_touch for the connection and sets it again, and the routing step gives every cell and net that the
   base kept dont_touch back its setting after the repair.
5. The touched nets are routed again, and timing, hold and slew are repaired on new and touched cells only.
6. Antennas, fill, the GDS and the timing and abstract views follow as for the base.

Targets
-------

The targets were derived before the ECO's first layout run, from the patch's synthesis and from the netlist
step (step 2), which places nothing.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Figure
     - Target
     - Derivation
   * - patch cells
     - 1,363
     - the patched RTL synthesizes to 22,090 cells against the base's 20,727, of them 260 registers
   * - ``cells_added``
     - at most 2,726
     - twice the patch's synthesized cells
   * - ``cells_moved``
     - 0
     - no base cell moves
   * - ``nets_rerouted``
     - at most 4,444
     - twice the sum of the 1,702 nets whose pins the netlist step changes and two nets for each of the 260 new
       flops' scan and clock connections (2 x (1,702 + 520))
   * - every other limit of the top
     - as before
     - the locked limits are the base's

For release 1.4 the targets were derived again by the same rule, for the patch revision with the mask
registers' clock gates (section Registers, clocks and gates). The patched RTL synthesizes to 21,895 cells, 1,168
more than the base, so ``cells_added`` is at most 2,336. On the rebuilt top the netlist step changes the pins of
1,473 nets, and the 260 new flops and 16 new gates take two connections each (clock and scan), so
``nets_rerouted`` is at most 4,050 (2 x (1,473 + 552)). The frozen exceptions were written again by
``scripts/eco_except.py`` from the ECO's run on the rebuilt top: 138 removed cells, and the new flops and gates as
added sinks.

Verification
------------

The ECO's testbench is the base testbench with one run added, ``pair_mask``. Every run and check of the base
testbench stays.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``pair_mask``
     - masked pairs get no steps while the other pairs learn, with a different mask in each channel, and STEPS
       counts only the steps sent. An all-ones mask reads and clears every word, sends no step and sends the update
       end. Reads return each register's reset value and each written value. A mask write in the first cycle
       after the cclk reset ends lands once. A dclk reset of one channel alone in mid-traffic keeps that
       channel's masks and the other channels' learning. A mask write is offered at successive cycles across a
       pair's lookup in a running update, and the pair's outcome changes exactly once, at the boundary cycle

Release 1.4
===========

Release 1.4 rebuilds both levels from release 1.3's frozen RTL, model, vectors and testbench, with the spare cells
(section Spare cells), the scan enable tree (section Scan enable distribution (release 1.4)), the hold repair of
section Hold repair and the single FF library list (section Cell libraries). The pair mask ECO is then applied
to the new routed top by the same patches and scripts, with its frozen exceptions written again by its script
and its targets derived again by the rule of section Pair mask (release 1.3), Targets. The locked limits do not
move. The goals below are the release's own. Where the sign-off command gives the figure, each stands as a
``[[goal]]`` in the level's own configuration.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Goal
     - Bound
     - Where it is measured
   * - sign-off of ``dac_channel``, ``dac_backend`` and ``dac_backend_pair_mask``
     - SIGNOFF PASS
     - ``make signoff``
   * - utilization
     - inside the level counts' windows
     - ``make level-counts``
   * - die area, outlines unchanged
     - inside the locked goals
     - sign-off goals
   * - power at TT on the workload, the ECO's top with the partitions
     - at most 157.32 mW (release 1.2's base top)
     - sign-off power of ``dac_backend_pair_mask`` (``power_mw``), an estimate
   * - power at TT on the workload, the partition
     - at most 16.66 mW (release 1.2's 16.576 mW and 0.5%)
     - sign-off power of ``dac_channel`` (``power_mw``), an estimate
   * - hold buffers of the base top
     - at most 1,752 (release 1.1's count)
     - ``make hold-buffers HOLD_LEVEL=dac_backend``
   * - spread of the latest ``scan_en`` arrival at the four partitions' pins, SS
     - at most 100 ps
     - ``make scan-en-arrival``
   * - latest ``scan_en`` arrival at any scan enable pin of the flat design, SS
     - at most 600 ps
     - ``make scan-en-arrival``

The top's power goal makes the rebuild pay for the ECO's 0.46 mW. A goal that three different, well-founded
attempts miss stays in ``signoff/pending`` with its best figure and cause, and the release goes on.

In the release run of commit 266bcbc every goal is met but one: the ECO's top takes 157.46 mW, which stands in
``signoff/pending``, so ``dac_backend_pair_mask`` is SIGNOFF OPEN (run record Release 1.4).

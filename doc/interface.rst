===================================
dac_backend interface specification
===================================

This is what ``dac_backend`` and its partition ``dac_channel`` show at their ports and registers. The top takes
eight 12-bit samples per channel in every cclk cycle on ``ing_data`` and gives each channel's DAC core 608 switch
bits and 384 trim bits in every dclkN cycle. Configuration and status travel as 32-bit packets on lanes beside the
samples. The learning arithmetic, the window sequence and the bring-up procedure are given in the specification.

Conventions
===========

- A transfer on a port with valid and ready takes place at a rising edge of the port's clock at which both are
  high. The sender may change or drop its data and valid at any time without a transfer.
- Every reset port is active low and asynchronous at the pin. A reset must be held for at least 8 cycles of the
  slowest clock that it reaches.
- No port accepts a transfer while the logic behind it is in reset (section Resets).
- Register values are 16 bits. Bits that a table does not list read 0 and are ignored when written. A read of an
  unlisted or write-only register returns 0 and has no effect, and a write to an unlisted or read-only register is
  ignored.
- Fields marked 0 in a word format are sent as 0 and ignored on receipt.

Top ports
=========

N is the channel, 0 to 3. The budgets are the specification's and are counted as its section Port timing
describes. Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, and every input and output delay has
a minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 12 32 26

   * - Port
     - Width
     - Dir
     - Clock
     - Edge of the die
     - Budget
   * - ``ing_data``
     - 384
     - in
     - cclk
     - north, channel N's bits [96N+95:96N] in the slice above partition N
     - input 450 ps
   * - ``ing_sysref``
     - 1
     - in
     - cclk
     - north, center
     - input 450 ps
   * - ``pkt_data``
     - 32
     - in
     - cclk
     - north, center
     - input 450 ps
   * - ``pkt_valid``
     - 1
     - in
     - cclk
     - north, center
     - input 450 ps
   * - ``pkt_ready``
     - 1
     - out
     - cclk
     - north, center
     - output 500 ps
   * - ``sts_data``
     - 32
     - out
     - cclk
     - north, center
     - output 500 ps
   * - ``sts_valid``
     - 1
     - out
     - cclk
     - north, center
     - output 500 ps
   * - ``dacN_data``
     - 608
     - out
     - dclkN
     - south, under partition N
     - output 400 ps
   * - ``dacN_trim``
     - 384
     - out
     - dclkN
     - south, under partition N
     - output 450 ps
   * - ``obsN_phase``
     - 2
     - out
     - dclkN
     - south, under partition N
     - output 450 ps
   * - ``obsN_data``
     - 24
     - in
     - dclkN
     - south, under partition N
     - input 500 ps
   * - ``dacN_sysref``
     - 1
     - in
     - dclkN
     - south, under partition N
     - input 500 ps
   * - ``cclk``
     - 1
     - in
     - (clock)
     - north, center
     - 1.0 GHz, 100 MHz in shift
   * - ``cclk_rst_n``
     - 1
     - in
     - asynchronous
     - north, center
     - one cclk period
   * - ``dclkN``
     - 1
     - in
     - (clock)
     - south, under partition N
     - 1.0 GHz, 100 MHz in shift
   * - ``dclkN_rst_n``
     - 1
     - in
     - asynchronous
     - south, under partition N
     - one dclk period
   * - ``scan_en``
     - 1
     - in
     - mode
     - north, center
     - 40% of the mode's period
   * - ``scan_in``
     - 22
     - in
     - shift
     - north, center
     - 40% of the mode's period
   * - ``scan_out``
     - 22
     - out
     - shift
     - north, center
     - 40% of the mode's period

In shift mode every other port is timed at 40% of the 10 ns period. Partition N's chains are ``scan_in[5N+4:5N]``
and ``scan_out[5N+4:5N]``, and the top's own two chains are bits 21 and 20. Chains are stitched in layout, so
``scan_out`` is 0 in the RTL.

Partition ports
===============

The partition's dclk ports have the same budgets as the top's ``dacN_*`` and ``obsN_*`` ports, counted from the
edge at its ``dclk`` pin. The budgets of the north ports are the project's and are checked by flat timing of the
whole hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 12 14 43

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget or use
   * - ``smp_live``
     - 96
     - in
     - cclk
     - north
     - the live word from the boundary register
   * - ``smp_ref``
     - 96
     - in
     - cclk
     - north
     - the reference word, D cycles older than ``smp_live``
   * - ``smp_sysref``
     - 1
     - in
     - cclk
     - north
     - the sysref captured with the ``smp_live`` word
   * - ``cmd_valid``
     - 1
     - in
     - cclk
     - north
     - command valid
   * - ``cmd_data``
     - 32
     - in
     - cclk
     - north
     - command word
   * - ``cmd_ready``
     - 1
     - out
     - cclk
     - north
     - command FIFO has room and both of its sides are out of reset
   * - ``rsp_valid``
     - 1
     - out
     - cclk
     - north
     - response word valid
   * - ``rsp_data``
     - 40
     - out
     - cclk
     - north
     - response word
   * - ``rsp_ready``
     - 1
     - in
     - cclk
     - north
     - the top takes the response word
   * - ``cclk``, ``cclk_rst_n``
     - 1
     - in
     -
     - north
     - write-side clock and its reset
   * - ``scan_en``
     - 1
     - in
     - mode
     - north
     - test enable
   * - ``scan_in``, ``scan_out``
     - 5
     - in, out
     - shift
     - north
     - chain 0 is cclk, chains 1 to 4 are dclk
   * - ``dac_data``
     - 608
     - out
     - dclk
     - south
     - output 400 ps
   * - ``dac_trim``
     - 384
     - out
     - dclk
     - south
     - output 450 ps
   * - ``obs_phase``
     - 2
     - out
     - dclk
     - south
     - output 450 ps
   * - ``obs_data``
     - 24
     - in
     - dclk
     - south
     - input 500 ps
   * - ``dac_sysref``
     - 1
     - in
     - dclk
     - south
     - input 500 ps
   * - ``dclk``, ``dclk_rst_n``
     - 1
     - in
     -
     - south
     - read-side clock and its reset

The south ports lie in the DAC core's cell order. The top connects partition N's south ports to its own
``dacN_*``, ``obsN_*``, ``dclkN`` and ``dclkN_rst_n`` ports, and ``cclk_rst_n`` to every partition.

Samples and words
=================

A sample is 12-bit offset binary, 0 to 4095 with mid-scale at 2048. Its signed value is the sample less 2048. A
word is eight samples. Sample 0 is the earliest and sits in bits [11:0], and sample s sits in bits [12s+11:12s].
``ing_data``, ``smp_live`` and ``smp_ref`` all carry words in this layout.

Latency
-------

Let e0 be the cclk edge that captures ``ing_sysref`` together with the word presented at it, and d0 the dclkN edge
that captures ``dacN_sysref``. Once channel N is aligned, the word captured at cclk edge e0 + n leaves the DAC
port register at dclkN edge d0 + n + 9, in every channel. Whatever the phase between the clocks, the channel
aligns when d0 comes from 1 cycle before to 3 cycles after e0. From 2 to 1 cycles before it may align or stay
waiting. A capture outside these limits is not allowed, and its outcome is not defined: about 4 cycles after, the
reads meet the rewrites of their entries.

DAC port
========

Each sample drives 38 cells. Thermometer cell c (0 to 30) is on when x[11:7] > c. Binary cell 31 + b (b = 0 to 6)
is on when x[b] = 1. Each cell has two port bits for each sample position s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - Meaning
   * - ``dac_data[76s + 2c]``
     - pair A of cell c at sample position s
   * - ``dac_data[76s + 2c + 1]``
     - pair B of cell c at sample position s

The quad-switching encode sets these bits from the cell's on bit d.

.. list-table::
   :header-rows: 1

   * - Sample position s
     - Pair A bit
     - Pair B bit
   * - even (0, 2, 4, 6)
     - d
     - not d
   * - odd (1, 3, 5, 7)
     - not d
     - d

The DAC core fires the pair given by the parity of s, with the polarity of its bit, and returns it to zero in the
second half of the sample.

The idle code is the encode of eight samples at 2048 (thermometer cells 0 to 15 on, all others off). Its 76 bits
for one sample are ``76'hAAAAAAAAAAA55555555`` at even s and ``76'h55555555555AAAAAAAA`` at odd s. The DAC port
gives the idle code whenever the channel is not aligned or its read side is in reset.

Trim port
=========

The 64 learned pairs are numbered k = 0 to 63.

.. list-table::
   :header-rows: 1

   * - Pair k
     - Cells
     - Side
   * - 0 to 61
     - thermometer cell k >> 1
     - A when k is even, B when k is odd
   * - 62
     - all seven binary cells
     - A
   * - 63
     - all seven binary cells
     - B

``dac_trim[6k+5:6k]`` is min(code_k + dither_k, 63), registered in every dclk cycle. The dither bit dither_k is bit
k of a 64-bit Fibonacci LFSR (x^64 + x^63 + x^61 + x^60 + 1), ANDed with the dither enable (CTRL bit 2). The LFSR
shifts left by one in every dclk cycle, and its new bit 0 is the XOR of bits 63, 62, 60 and 59. It holds the seed
64'h1 during a reset of either domain, so the trim port shows the states in order from the seed after the
release. From at most 8 dclk cycles after either reset port falls until that reset ends, every field is 32, and
the codes stay at 32 after the release until a command changes them.

Observation port
================

``obs_data[11:0]`` is the sample at position p of the observed word and ``obs_data[23:12]`` the sample at position
p + 4, where p is the value of ``obs_phase`` that the receiver last applied. Both are offset binary.
``obs_phase`` is registered. It changes only at the end of a valid window, to the next window's phase (0 to 3 in
turn), and is 0 during and after a reset of either domain.

The loop through the DAC core and receiver is described by M cycles and jd samples. The sample at position q of the
``obs_data`` word captured at dclk edge u is the DAC sample with absolute index 8(u - M) + q - jd, where the port
register at edge v holds samples 8v to 8v + 7.

Packet lane
===========

A packet is one 32-bit word on ``pkt_data``, transferred with ``pkt_valid`` and ``pkt_ready``. ``pkt_ready`` is a
registered output. It is low during the cclk reset and while the 4-entry request queue is full. A no-operation
packet is taken and dropped without entering the queue.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31:30]
     - op (00 no operation, 01 write, 10 read, 11 store read)
   * - [29:28]
     - channel
   * - [27]
     - 1 for a partition register (forwarded as a command), 0 for a top register of the channel
   * - [26:24]
     - 0
   * - [23:20]
     - register
   * - [19:16]
     - 0
   * - [15:0]
     - data. For a store read, data[7:0] is the store address, pair x 4 + phase, and data[15:8] and bit 27 are
       ignored

The top takes requests from the queue in order. A write or read with bit 27 set that reaches the head of the
queue while the top sees channel N's dclk domain in reset is rejected at once with a reject word on the status
lane. It does not wait, and it blocks no other channel. Every other packet is carried out. A request leaves the
queue when its resource is free, and the requests behind it wait until then.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Leaves the queue when
   * - partition write or read
     - the top's command slot for the channel is free (the previous command of the slot has been taken by the
       channel's interface)
   * - top register write
     - at once, or for DELAY when the channel's command slot is free for the restart
   * - top register read, reject
     - the top's own answer slot is free (its previous word has gone out on the status lane)
   * - store read
     - the channel's store read slot is free. Store reads of one channel are answered one at a time

A read that meets no other outstanding request is answered within 200 cclk cycles of its transfer unless a reset
intervenes. A request behind others waits in addition for them to leave the queue.

Top registers
=============

Each channel has its own set, selected by the packet's channel field.

.. list-table::
   :header-rows: 1
   :widths: 6 16 18 60

   * - Number
     - Name
     - Access
     - Bits
   * - 0
     - DELAY
     - rw
     - [5:0] D, reset 3. Values 0 to 2 act as 3, and a read returns the value written. A write also sends a
       restart to the partition, unless the top sees the channel in dclk reset
   * - 1
     - LEARN
     - rw
     - [0] engine enable, [1] polarity. Reset 0
   * - 2
     - THRESHOLD
     - rw
     - [15:0] T. A pair steps when the magnitude of the sum of its four words exceeds T x 256. Reset 0
   * - 3
     - SWEEPS
     - rw
     - [3:0] sweeps per update S, 0 acting as 1, and a read returns the value written. Reset 1
   * - 4
     - TOP_STATUS
     - r, write 1 to clear bits 1 and 0
     - [0] parity error (sticky), [1] tag error (sticky), [2] channel in dclk reset, as the top sees it (section
       Resets), [3] update running
   * - 5
     - UPDATES
     - r
     - [15:0] updates completed, wrapping
   * - 6
     - STEPS
     - r
     - [15:0] trim steps sent, wrapping
   * - 7 to 10
     - PAIR_MASK0 to PAIR_MASK3
     - rw
     - [15:0] of PAIR_MASKn hold pairs 16n to 16n + 15 out of the trim update's steps. Reset 0 by the cclk reset
       only. Added by the pair mask ECO (release 1.3); specification, section Pair mask (release 1.3)

Status lane
===========

``sts_data`` carries one word in each cycle in which ``sts_valid`` is high. The lane has no back-pressure, and the
top bounds its own answers through the request queue. Nine sources share the lane: the top's own answer slot
(top register answers and rejects), the partition answers of each channel and the store answers of each channel.
They are granted in turn, the next grant going to the first waiting source after the last one granted, and a store
answer keeps the lane for its four parts. A word is sent in the cycle after its grant.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind [31:30]
     - Fields
   * - 00 register answer
     - [29:28] channel, [27] partition, [26:24] 0, [23:20] register, [19:16] 0, [15:0] value
   * - 01 store word part
     - [29:28] channel, [27:26] part, [25:24] 0, [23:16] address, [15:0] data. Part 0 is bits 15:0 of the store
       word and part 3 bits 63:48. The four parts go out in consecutive cycles, part 0 first
   * - 10 reject
     - [29:28] channel, [27:24] reason (1 = channel in dclk reset), [23:0] the packet's bits [23:0]
   * - 11
     - not used

A store word is a 48-bit signed sum in bits [47:0] and a 16-bit window count, saturating, in bits [63:48]. A
store read of a word whose cleared flag is set answers zero in all four parts.

Partition commands
==================

The top sends commands on ``cmd_data`` with ``cmd_valid`` and ``cmd_ready``. ``cmd_ready`` is low while the
8-entry command FIFO is full, while either of its sides is in reset, and after a reset until the dclk side has been
seen out of it. Commands are carried out in the order of their transfer, one per dclk cycle at most. A read takes
its value 6 dclk cycles after it is carried out, when every earlier command has taken effect, and the commands
behind it wait until then. A read also waits while the previous answer has not yet entered the response FIFO. An
update end waits until no trim command has been carried out in the two cycles before it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31:28]
     - op
   * - [27:24]
     - register
   * - [23:22]
     - reserved, sent as 0 and ignored
   * - [21:16]
     - pair
   * - [15:0]
     - data

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Op
     - Name
     - Action
   * - 1
     - write register
     - writes data to the register
   * - 2
     - read register
     - answers with the register's value on the response port
   * - 3
     - trim step
     - moves the pair's code one up (data[0] = 1) or one down (data[0] = 0), saturating at 0 and 63
   * - 5
     - update end
     - applies the mean hold of the trim codes (specification, section Mean hold of the trim codes)
   * - others
     -
     - ignored, with no answer

The top forms a write or read command from a packet's op, register and data. Packets cannot send ops 3 and 5,
which only the learning engine sends.

Partition registers
===================

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 64

   * - Number
     - Name
     - Access
     - Bits
   * - 0
     - CTRL
     - rw
     - [0] learning enable, [1] gain and offset loop enable, [2] dither enable. Reset 0. A read returns the bits
       last written
   * - 1
     - WINDOW
     - rw
     - [10:0] window length W. Written values clamp to 256 to 1,024. Reset 256
   * - 2
     - GUARD
     - rw
     - [7:0] guard G. Reset 16
   * - 3
     - OFFSET_J
     - rw
     - [2:0] sample offset j. A write restarts the window. Reset 0
   * - 4
     - GAIN
     - rw
     - [7:0] g, signed, LSB 2^-10. Reset 0
   * - 5
     - OFFSET_O
     - rw
     - [7:0] o, signed, in sample LSBs. Reset 0
   * - 6
     - STATUS
     - r
     - [0] aligned, [1] write side waiting, [2] read side waiting, [3] ``wr_align_error``, [4]
       ``rd_align_error``, [5] ``mark_error``. Bits 5 to 3 are sticky and are cleared by ARM and by reset
   * - 7
     - WINDOWS
     - r
     - [15:0] valid windows since the last reset of either domain, wrapping. Reset 0
   * - 8
     - ABS_SUM
     - r
     - bits 22 to 7 of the sum of ``|r|`` over the accumulating cycles of the last window that ended, valid or
       not, or all ones if the sum reached 2^23. Reset 0
   * - 10
     - TRIM
     - rw
     - data[13:8] selects the pair. A write sets its code to data[5:0]. A read returns the code in [5:0]
   * - 12
     - ARM
     - w
     - any write arms both sides of the sample FIFO
   * - 13
     - RESTART
     - w
     - any write restarts the current window, which is then invalid

WINDOW and GUARD take effect at the next window. Bits 1 and 2 of CTRL take effect at once. A write that turns bit
0 on makes the window in progress invalid, and the next window can be valid. A write that turns it off makes the
window in progress invalid, and learning stops at its end, or once the previous dump has drained (its last word
has entered the response FIFO) if that is later. The gain and offset loops step only at the end of a valid window,
so they run only while bit 0 is set.

Responses
=========

The partition sends dump words and register answers on ``rsp_data`` with ``rsp_valid`` and ``rsp_ready``. The top
holds one response word at a time and passes it on by kind. ``rsp_ready`` is low during the cclk reset and while a
word is held, so the top takes at most one word every two cclk cycles. A held register answer waits for the status
lane and a held dump word for the learning engine's merge, which the engine takes at once while it is off. The
response port never waits on the command port. Bit 39 tells the two kinds apart.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Dump word ([39] = 0)
     - Register answer ([39] = 1)
   * - [38]
     - last word of the dump
     - 0
   * - [37:36]
     - phase
     - 0
   * - [35:30]
     - pair
     - 0
   * - [29]
     - sweep end (the window is the last of its sweep)
     - 0
   * - [28:24]
     - the number of valid windows before this one since the last reset of either domain, mod 32 (the first is
       0)
     - 0 in [28:20]
   * - [23:0]
     - accumulator value, signed
     - [19:16] register, [15:0] value

A dump is NUM_ACC words of one valid window, in order of accumulator k, at most one word every two dclk cycles.
Accumulator k carries pair k at NUM_ACC = 64 and pair 2k + side at NUM_ACC = 32, where side is (phase - j) mod 2.
The design is built at 32. A dump word and a register answer that are ready in the same cycle enter the response
FIFO in that order. The top passes register answers to the status lane as kind 00 with bit 27 set, and gives dump
words to the channel's learning engine.

Alignment events
================

Each side of a channel's sample FIFO is in reset, waiting or aligned. Count means the side's own cycle count from
its alignment. A transfer of ARM at edge a on ``cmd_data`` reaches the write side at edge a + 1. It reaches the
read side when the partition carries the command out, some dclk cycles later.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - State
     - Event
     - Outcome
   * - write side in reset
     - ``smp_sysref`` = 1
     - ignored
   * - write side waiting
     - ``smp_sysref`` = 1
     - the word goes to entry 0 with mark = 1, the count starts at 0, the side is aligned
   * - write side aligned
     - ``smp_sysref`` = 1 at a count that is a multiple of 8
     - the word is written with mark = 1, nothing else changes
   * - write side aligned
     - ``smp_sysref`` = 1 at any other count
     - ``wr_align_error`` is set, the word is written with mark = 0, nothing moves
   * - write side, any
     - ARM reaches it
     - the side waits and its sticky error is cleared. A sysref at the same edge is ignored
   * - read side in reset
     - ``dac_sysref`` = 1
     - ignored, and the port gives the idle code
   * - read side waiting
     - ``dac_sysref`` = 1 captured at edge d0
     - the read register loads entry 0 at d0 + 6. With mark = 1, and the write side's aligned flag seen in dclk,
       the side is aligned and data leaves the port from d0 + 9. Otherwise it keeps waiting and the port stays
       idle
   * - read side aligned
     - ``dac_sysref`` = 1 a multiple of 8 cycles from the alignment
     - nothing changes
   * - read side aligned
     - ``dac_sysref`` = 1 at any other cycle
     - ``rd_align_error`` is set, nothing moves
   * - read side aligned
     - a read whose entry's lap bit differs from the read side's pass count (a slip in the range below)
     - ``mark_error`` is set, the side waits again and the port gives the idle code until a later ``dac_sysref``
       aligns it
   * - read side aligned
     - the write side's aligned flag, seen in dclk, falls (write side armed or reset)
     - the side waits again and the port gives the idle code. No error is set
   * - read side, any
     - ARM carried out
     - the side waits, its sticky errors are cleared and the port gives the idle code. A sysref that reaches the
       read logic in the same cycle is ignored

The read register loads only while the write side's aligned flag, synchronized into dclk, is set. STATUS bit 0 is
the read side's aligned state. Send a sysref only after STATUS bits 1 and 2 both show waiting. With d0 k to k + 1
cycles after e0 (k = -2 to 2), a slip of 4 - k to 11 - k cycles with the read side behind, or of 5 + k to 12 + k
cycles with it ahead, sets ``mark_error``. A smaller slip moves the latency without an error, and only the next
sysref reports it as an alignment error. A larger one can go unseen.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource, or states that the order is
free.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - long-term SRAM port of a channel
     - dump merge, packet store read, update read in one cycle
     - the merge goes first, then the store read, then the update read. A merge reads in one cycle and writes in
       the next, and nothing falls between the two
   * - one store word
     - store read and merge waiting together
     - the merge goes first, so the read returns the merged word
   * - one store word
     - update read and merge
     - the update sets the word's cleared flag in the cycle that it reads it. A merge before the read is included
       in the update, and a merge after it writes the window's value with a count of 1
   * - the four words of one pair
     - a merge between the update's reads of that pair
     - a merge into a phase already read starts a new sum, and a merge into a phase not yet read is included
   * - one store word
     - store read of a word whose flag is set
     - answers zero and leaves the flag set
   * - a channel's command port
     - a packet's command and a learning command in one cycle
     - the packet's command goes first, and the learning command follows. Each source keeps its own order
   * - one trim code
     - a TRIM write by packet and a learning step in one cycle
     - the write is applied first and the step then moves the written code by one, saturating at 0 and 63
   * - the trim codes
     - the steps of an update and its update end
     - the mean hold applies after every step of its update
   * - a partition register
     - a read and the commands around it
     - the answer shows every earlier command's effect and no later one's. STATUS is the exception: its bits 1 and
       3 can already show an ARM sent after the read, and bits 0 and 2 the read side's waiting that follows from
       it. Wait for the STATUS answer before you send ARM
   * - ``cmd_ready`` low
     - commands from the packet decoder and the engine
     - both wait at the top. Nothing is lost while the FIFO is only full. A packet for that channel waiting at the
       head of the request queue holds up the packets behind it
   * - ``rsp_ready`` low
     - response words
     - they wait in the partition's response FIFO, and a dump goes on more slowly
   * - the response port
     - a dump word and a register answer ready together
     - the dump word enters the response FIFO first, the answer in a later cycle
   * - the status lane
     - register answers, store word parts and rejects
     - one word per cycle, the sources granted in turn. A store read's four parts are consecutive. Answers to
       requests of one kind for one channel come in request order, and between any other requests the order is
       free. Match answers by kind, channel, partition bit and register or address
   * - ``pkt_ready``
     - packets
     - low in cclk reset and while the 4-entry queue is full. A packet with ``pkt_valid`` high while
       ``pkt_ready`` is low is not taken
   * - GAIN or OFFSET_O
     - a register write and a loop step in one cycle
     - the write wins, and the loop goes on from the written value
   * - OFFSET_J, RESTART
     - a write during a window
     - the window ends two cycles after the write is carried out, invalid and not dumped, and the next window
       repeats its position in the sweep
   * - DELAY
     - a write during a window
     - as for OFFSET_J. The new delay reaches the residual late in the next window's guard (specification,
       section Windows and guard). While the top sees the channel in dclk reset no restart is sent
   * - THRESHOLD, LEARN bit 1
     - a write while an update runs (TOP_STATUS bit 3)
     - the pairs whose totals are formed after the write use the new value. Write them only while no update runs
   * - SWEEPS
     - a write while an update runs
     - the running update is not affected, and the next one starts on the new value
   * - PAIR_MASKn (release 1.3)
     - a write while an update runs
     - the pairs whose mask bit is looked up after the write use the new bit, the others keep their outcome. The
       pairs are looked up in increasing order, so the write acts on every pair from some pair on. A write while
       no update runs acts on the whole next update (specification, section Pair mask (release 1.3))
   * - LEARN bit 0
     - cleared while an update runs
     - the update finishes, and dump words from then on are dropped
   * - a sticky TOP_STATUS bit
     - an error and a write of 1 in one cycle
     - the error stays set
   * - a sticky STATUS bit, the sample FIFO
     - a sysref and the ARM of that side in one cycle
     - the arm is carried out, the sysref is ignored and the bit is cleared

Resets
======

The table gives what the ports show during each reset and what happens to transfers in flight. What each reset
leaves in the design is given in the specification, section Resets. Inside a partition a reset of either domain
resets both sides. Channels whose dclk domain is not reset are not affected by its reset. "The top sees the reset"
means ``dclkN_rst_n`` after its two-flop synchronizer in cclk, which follows the port by two or three cclk cycles.
Each output shows the value that the table gives from at most 8 cycles of its own clock after the reset port falls.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Item
     - ``cclk_rst_n`` alone
     - ``dclkN_rst_n`` alone
     - both
   * - ``pkt_ready``
     - low until the top is out of reset
     - unchanged
     - low
   * - ``sts_valid``
     - low, and answers not yet sent are lost
     - unchanged
     - low
   * - packets for partition N
     - not taken (``pkt_ready`` low)
     - rejected with reason 1 when they reach the head of the queue while the top sees the reset
     - not taken
   * - packets for top registers of channel N
     - not taken
     - carried out, and the registers keep their values through the reset
     - not taken
   * - store reads of channel N
     - not taken
     - carried out, answering zero while the store is cleared
     - not taken
   * - commands waiting at the top
     - lost with the top's reset
     - dropped without a reject word while the top sees the reset, from a packet or the learning engine
     - lost
   * - commands in the command FIFO
     - dropped in every channel
     - dropped in channel N
     - dropped
   * - dump words and answers in the response FIFO
     - dropped in every channel, and the rest of a dump in progress is not sent
     - dropped in channel N, and the rest of a dump in progress is not sent
     - dropped
   * - ``cmd_ready``, ``rsp_valid``
     - low in every channel
     - low in channel N
     - low
   * - ``dacN_data``
     - idle code in every channel until it is aligned again
     - idle code in channel N until it is aligned again
     - idle code
   * - ``dacN_trim``
     - 32 in every field of every channel
     - 32 in every field of channel N
     - 32
   * - ``obsN_phase``
     - 0 in every channel
     - 0 in channel N
     - 0
   * - ``ing_data``, ``smp_*``
     - not written into the FIFO, sysref ignored
     - not written in channel N, sysref ignored
     - not written
   * - ``obsN_data``, ``dacN_sysref``
     - ignored in every channel
     - ignored in channel N
     - ignored

A read whose command or answer is in flight at a reset gets no answer. A write in flight is lost. A write to a
partition register that was carried out just before a reset of either domain is undone by the reset. The restart
that a DELAY write sends is not sent while the top sees the channel in dclk reset, because the reset already ends
the window. A dump word that the top already holds when a dclkN reset starts is merged into a store that the reset
then clears.

After the release, ``pkt_ready``, ``cmd_ready`` and ``rsp_valid`` rise only when every side behind them has seen
the release. ``pkt_ready`` rises at most 4 cclk cycles after ``cclk_rst_n`` rises, and ``cmd_ready`` at most 8 cclk
cycles after the later of the partition's two reset ports rises. ``rsp_valid`` can rise from the same edge on. An
access in the first cycle after the release is taken at the first edge at which its ready is high, and exactly
once. A packet for partition N held from the first cycle after ``dclkN_rst_n`` rises is either rejected, while the
top still sees the reset, or carried out once. Both outcomes are allowed, and no packet is both rejected and
carried out. Each side of a sample FIFO waits for a sysref after the release (section Alignment events).

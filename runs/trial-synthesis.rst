Trial synthesis and the choice of NUM_ACC
=========================================

The partition was synthesized at both ends of the accepted range of NUM_ACC before any layout, at the slow
corner with every register kept under its own name. The first RTL used the plain switching sign and
rotating pairs. The second run followed the change to the edge sign and the side-aware mapping.

===============================  ============  ============  ===========
Partition                        NUM_ACC = 64  NUM_ACC = 32  Difference
===============================  ============  ============  ===========
cells, first RTL                 40,114        31,306        8,808
cells, edge sign                 42,957        32,176        10,781
registers, edge sign             9,394         7,697         1,697
cell area, edge sign (um2)       5,915.5       4,559.4       1,356.1
===============================  ============  ============  ===========

At 32 the cells split by unit as follows (edge sign): correlation bank 10,070, trim codes 6,459, sample FIFO
5,910, remapper 3,304, control 3,212, residual 2,471, replica 745.

Placement adds taps, port buffers and scan, and the clock tree and hold repair add more. The first placement
at 32 gave 36,128 placed instances (run record "Partition placement"), and a trial clock tree on it added
2,293 hold buffers, so the placed estimate at 32 is about 38,500 and at 64 about 48,000. Both lie above the
estimate of 26,000 instances. The value nearest that estimate is 32, so NUM_ACC is 32.

Only the 32 pairs of one side can switch in a window, because both observed positions share the parity of
p - j. With the side-aware mapping the 32 accumulators take exactly those pairs, so every pair still collects
data in two windows of each sweep and learning is as fast as at 64. The counts per unit show that the partition
exceeds its estimate mainly in the trim codes (planned 2,500) and the sample FIFO (planned 4,500), not only in
the correlation bank.

The top's own logic synthesized to 18,533 cells with the partitions and SRAMs as black boxes, against a plan of
15,000 and a ceiling of 30,000.

Not run: a synthesis at values between 32 and 64, which the side-aware mapping does not accept.

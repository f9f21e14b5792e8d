Gate-level simulation from random starts
========================================

The sign-off command's gatesim check runs every testbench run on the synthesized and the final netlists,
starting every register from three random states and from all ones. The first run of the partition's check
failed in all 20 items at the first clock edge, on an assertion in the top's RTL::

   [1000] %Error: top_learn.sv:488: Assertion failed in dac_backend_tb.dut.u_learn3: credit count out of range

The resets are synchronized, so the registers keep their random start for the first few edges, and the design's
assertions judged that state. The testbench now holds the design's assertions with ``$assertoff`` until 8 cycles
after the first reset ends, and then turns them on. No RTL changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Items passed
   * - before, partition
     - 0 of 20
   * - after, partition
     - 20 of 20

The top's gatesim check on the same testbench is in its whole sign-off run, given in the record Whole sign-off runs of both levels.

Sample FIFO crossing group
==========================

Flat timing of the release 1.1 layouts read -4.5 ps of setup at SS from ``u_ch2/u_fifo.entry_lap[3]`` to
``u_ch2/u_fifo.rd_ref[40]``. The lap bit of each sample FIFO entry is written in cclk with the entry and read in
dclk four entries behind the writes, but the partition's sample entry group left it out of its sources. The read
side's lap count ``rd_lap``, which loads from ``entry_lap`` and, through the first read of entry 0, from
``entry_mark``, was missing from its readers. These paths were timed as one cycle from cclk to dclk with both
clocks' insertion. The partition's own run meets them, but flat timing, with cclk some 260 ps later at the
partition, does not.

The fix adds ``entry_lap`` to the group's sources and ``rd_lap`` to its readers in both modes. The group is now
every register written with the entries (``entry_live``, ``entry_ref``, ``entry_mark``, ``entry_lap``) to every
register that they reach in dclk (``rd_live``, ``rd_ref``, ``rd_aligned``, ``rd_lap``, ``mark_error``). The
``rd_live`` and ``rd_ref`` registers are reached from the mark and lap bits through the read register's load
enable, as well as from the words.

``make clock-crossings`` times the partition alone in both modes at SS and FF and fails on every path between
cclk and dclk, setup or hold, that no maximum or minimum delay with ``-ignore_clock_latency`` binds and that no
false path removes. The runs below read the netlist and the sign-off parasitics of release 1.1 (commit
fe90c2e), with ``KEEP_CHECK_INPUTS=1``. With the constraints of release 1.1 every session failed::

   FAIL setup cclk to dclk: 768 paths from u_fifo.entry_lap[*] to u_fifo.rd_ref[*] timed with clock latency, worst slack 288.0 ps
   FAIL setup cclk to dclk: 1 path from u_fifo.entry_mark[*] to u_fifo.rd_lap timed with clock latency, worst slack 670.3 ps
   FAIL hold cclk to dclk: 8 paths from u_fifo.entry_lap[*] to u_fifo.rd_aligned timed with clock latency, worst slack 87.0 ps
   clock_crossings: FAIL func slow: 3122 paths between cclk and dclk timed with clock latency

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 constraints
     - Completed group
   * - start and end pairs timed with clock latency, each mode and corner (setup + hold)
     - 1,561 + 1,561
     - 0
   * - setup path ends from cclk to dclk bound by the group's maximum delay
     - 9,208
     - 70,756
   * - flat timing, worst setup of the hierarchy at SS
     - -4.5 ps (``entry_lap[3]`` to ``rd_ref[40]``)
     - +30.9 ps (``u_ch1/u_residual.residual[1][0]`` to ``gain_up``)

The latency-timed pairs were the same in both modes and at both corners: ``entry_lap`` to ``rd_live``,
``rd_ref``, ``rd_aligned``, ``rd_lap`` and ``mark_error``, and ``entry_mark`` to ``rd_lap``. From dclk to cclk
every path was already bound. With the completed group every session passes::

   clock_crossings: PASS func slow: no path between cclk and dclk timed with clock latency
   clock_crossings: PASS func fast: no path between cclk and dclk timed with clock latency
   clock_crossings: PASS shift slow: no path between cclk and dclk timed with clock latency
   clock_crossings: PASS shift fast: no path between cclk and dclk timed with clock latency

``make clock-crossings-case`` puts the group of release 1.1 back into a copy of the functional constraints, and
the check refuses it with the first line above.

The release runs of 1.2 (commits bd199eb and 7b14e8e) built the layouts again with the completed group, and
each ``make signoff`` ran the check on the routed partition in both modes at SS and FF and printed the lines
below. In the run of 7b14e8e its tables count 70,756 setup paths from cclk to dclk and 2,098 from dclk to cclk
under the bound in each mode and corner, and none timed with clock latency::

   clock_crossings: PASS func slow: no path between cclk and dclk timed with clock latency
   clock_crossings: PASS func fast: no path between cclk and dclk timed with clock latency
   clock_crossings: PASS shift slow: no path between cclk and dclk timed with clock latency
   clock_crossings: PASS shift fast: no path between cclk and dclk timed with clock latency

Flat timing of those layouts reads the ``all_setup_ps`` row at -7.0 ps at SS, from ``scan_in[19]`` to a scan
input in ``u_ch3``, a shift path (run record Outline recovery (release 1.2)). The sign-off command passed at both
levels on them.

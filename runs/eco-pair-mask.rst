Pair mask ECO (release 1.3)
===========================

The pair mask (specification, section Pair mask (release 1.3)) was added to the routed top of release 1.2
(commit 7b14e8e) as a functional ECO. The figures below come from the ECO's layout made with the scripts of
commit ea89ff4, on the routed databases of release 1.2 rebuilt from that commit's sources, and from the sign-off
command's run of ``signoff/dac_backend_pair_mask.toml`` on it with every layout and logic check (the function
group, which needs the testbench patch, ran later). The release 1.2 figures come from its release run.

The patch
---------

The patched RTL synthesizes to 22,090 cells against the base's 20,727 with the same script and settings, 260 of
the difference registers (256 mask flops in the packet unit and one ``total_live`` flop in each engine). The
netlist step brought 1,296 cells, the 260 flops and 1,036 gates, and removed 115 cells of the old input cones
(``local_data``'s read multiplexer, the step queue's and credits' enables and the base repair buffers on them). It
proved 2,475 nets equal and kept every other routed cell, so each learning engine took 46 new cells (the lookup
and ``total_live``) and its threshold compare stayed as routed. From the layout log:

.. code-block:: text

   [INFO ECO-0022] Registers, blocks and cells that pair by name: 260 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse.
   [INFO ECO-0023] Of 45012 cells 115 go and 1296 come; 23 pins of cells that stay change nets; 1702 nets have other pins.
   eco: 213 new flops moved to a nearer leaf
   eco: 260 new flops spliced into the chains
   eco: 1783 touched nets, 152 of them had wires
   [INFO RSZ-0038] Inserted 1023 buffers in 874 nets.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   eco: repair added 1022 cells

Repair of slew and load on the touched nets took most of the added cells: the packet unit's head register and
decode now fan out to the 256 mask flops and the read multiplexer, and the mask's wires run from the centre to the
engines of all four slices. The detailed router reached 0 violations in its seventh pass.

Frozen figures against the targets
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ECO
   * - cells added
     - at most 2,726
     - 2,318
   * - cells removed
     - the old cones' gates, listed
     - 115
   * - cells resized
     - none asked
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 4,444
     - 3,372

The frozen check passed its seven items (ports, pins, pin order, outline, placement, clock tree, logic) with the
115 removed cells and the 260 new sinks as its only exceptions.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - ECO top
   * - setup, SS (func)
     - +15.5 ps
     - +15.5 ps
   * - hold, FF (func and shift)
     - +6.2 ps
     - +6.3 ps
   * - hold, SS
     - +25.1 ps
     - +25.1 ps
   * - setup, shift, SS
     - +415.8 ps
     - +399.8 ps
   * - power at TT on the workload, with partitions (estimate)
     - 157.32 mW
     - 157.78 mW
   * - of it sequential, clock
     - 7.46, 4.23 mW
     - 7.77, 4.35 mW
   * - static IR drop VDD, VSS (estimate)
     - 1.06%, 1.15%
     - 1.06%, 1.15%
   * - utilization (sign-off's reading)
     - 51.95%
     - 52.25%
   * - placed cells of the top
     - 37,259
     - 39,462
   * - hold buffers, by the kind of path (make hold-buffers at FF)
     - 2,258 (751 functional, 297 scan)
     - 2,289 (781 functional, 298 scan)
   * - learning engine region, SS insertion and skew
     - 436.3, 23.0 ps, 2,040 sinks
     - 437.4, 22.9 ps, 2,044 sinks
   * - top logic region, SS insertion and skew
     - 448.0, 44.4 ps, 3,064 sinks
     - 449.1, 44.8 ps, 3,320 sinks
   * - cclk port registers from the mean, SS
     - 19.6 ps
     - 19.2 ps
   * - top's own scan chains (flops)
     - 2,548 and 2,548
     - 2,659 and 2,697
   * - scan_en settling at SS, top's own flops, all flops
     - 847.0, 1,286.3 ps
     - 853.1, 1,295.0 ps
   * - flat timing, boundary inputs' setup, SS
     - +90.7 ps
     - +83.0 ps

The worst setup and hold paths are release 1.2's, so the ECO's own paths all have more slack. On the step path the
slack fell without any new logic on it: at SS the credit count's worst input has 40.6 ps against 52.4 ps before,
the step queue's write pointer 90.6 against 102.5 ps and ``total_live`` itself 102.3 ps, because ``total_live``
sits where the gaps were and drives the step condition in place of ``total_valid``. The 256 ungated mask flops and
their clock leaves add 0.46 mW, which takes the top above release 1.1's 157.60 mW.

The project's checks ran on the ECO's top with its sign-off netlist and parasitics (``make checks-pair_mask``)
and passed, and each bad-input case was refused (``make checks-cases-pair_mask``). The scan flush shifted all 22
chains in order, the four-state reset check found no unknown control output on the patched RTL, flat timing and
the region table passed at SS and FF, the level counts gave 52.2% (window 50 to 54%), the partition's views
matched flat timing within 3.8 ps and the hand-off views, bump sources, clock crossings and scan enable arrival
passed. The results are in ``runs/pair_mask/``.

Testbench, coverage and mutants
-------------------------------

The testbench patch adds the run ``pair_mask`` and changes no base run or check. With it the bench passed all 12
runs on the patched copy in 23.7 s (29,383 cycles and 3.4 s for ``pair_mask``). Across its offsets the mask
write at a pair's lookup changed pair 10's outcome exactly once in every channel: a write up to 47 cycles after
the SWEEPS write that starts the update decided it, and one from 48 cycles on acted from the next update.
Coverage of the patched RTL reached 99.0% of lines and 97.3% of branches, the new register cases included. The
sign-off command's mutants caught 28 of 30 and 19 of 20 in control logic on the patched copy, as in the landing
test of commit 05de44f. The three survivors lie in base logic and are among those of the top's own draws (run
record Mutants at both levels): ``~rd_arm`` stuck at 1 in ``ch_fifo.sv``, the reference delay's fill count
condition and the correlation bank's clock gate enable. A second draw (``--seed 2``) caught 27 of 30 and 17 of 20,
its survivors also in base logic. No mutant of the new logic survived.

Five worst paths
----------------

Setup, at SS in the functional mode: the four partitions' ``obs_phase[0]`` outputs at +15.5 to +15.7 ps and
``u_ch1``'s ``obs_phase[1]`` at +16.2 ps, as in release 1.2. Hold, at FF, all but the last on scan paths: +6.3 ps
``u_learn1.word_sum[47]`` to ``u_pkt.queue[3][19]``'s scan input, +11.0 ps ``u_learn0.flags[60]`` to ``u_pkt.read_addr[3]``'s scan input, +14.6 ps
``u_learn0.updates[11]`` to the new flop ``u_pkt.pair_mask[109]``'s scan input, +14.7 ps ``u_learn1.flags[193]`` to
``u_pkt.queue[3][21]``'s scan input and +15.6 ps ``ing_data[39]`` to ``u_ing0.live[39]``.

Picture
-------

.. image:: pictures/dac_backend_pair_mask.png

The ECO's top with the cells that release 1.2 lacks in red. Most sit beside the packet unit at the centre, the
lookups beside each engine, and repair buffers along the mask's wires.

What failed or went unchecked
-----------------------------

- The first layout failed the sign-off extraction on 837 nets: the scan swap read the new cells' names as Tcl lists,
  which dropped their escapes, so the DEF named ``u_pkt.pair_mask[120]...`` as a bus bit. The names are now read
  as text (commit ea89ff4).
- In the same layout, 57 base cells had moved by a site or two, which the frozen check found. Repair had placed its
  buffers with the base cells held only by ``dont_touch``; they are now locked in place through repair as well.
- Power rises by 0.46 mW, above release 1.1's figure. No power step was tried on the ECO, since the mask flops
  must stay ungated so that a write lands while the engine's gate is off.

# dac_backend

`dac_backend` is the digital back end of the Georgina-DAC, a four-channel 8 GS/s direct RF synthesis DAC, built in
ASAP7 for 1.0 GHz. Every cycle it takes eight 12-bit samples per channel, remaps them into return-to-zero
quad-switching controls for 31 thermometer and 7 binary cells, and learns each switch pair's delay trim from an
observation receiver. Each channel is one hardened partition, `dac_channel`, placed four times. The top holds the
ingress, the reference delay memories, the long-term learning engines, the packet lanes and the cclk trunk.

![routed top level](runs/pictures/dac_backend_routed_1.4.png)

Release 1.4's routed top level (commit 266bcbc), from its release run.

![pair mask ECO on the routed top](runs/pictures/dac_backend_pair_mask_1.4.png)

Release 1.4's top with the cells that the pair mask ECO added in red, from the same run. The spare cell
clusters of both levels are drawn in `runs/pictures/dac_channel_spares.png` and
`runs/pictures/dac_backend_spares.png`.

## Status

Release 1.4 (commit 266bcbc) rebuilds both levels from release 1.3's frozen RTL, model, vectors and testbench
(specification, section Release 1.4; run record Release 1.4). Each level carries spare cell clusters, about 1%
of its cells, and a scan enable tree that is built once and kept from repair; the hold repair no longer pads
endpoints that already meet its margin, and every step reads one FF library list. The pair mask ECO is applied
to the rebuilt routed top by the same scripts, in a patch revision that gives the mask registers clock gates
(design review, row P12). The shift-mode power check joins the project's checks.

Its release run, in a clean clone with an empty build folder and the machine to itself, ended `make signoff`
with exit status 0:

- SIGNOFF PASS at `dac_channel` (28 checks) and at `dac_backend` (30).
- SIGNOFF OPEN at `dac_backend_pair_mask`: 30 checks passed and one is open, the release's power goal for the
  ECO's top, 157.46 mW against 157.32 mW (estimates). It stands in `signoff/pending` with its cause, after three
  attempts. The sign-off command gives an open verdict exit status 0.
- The ECO's routed netlist proved equal to the patched RTL, and its frozen exceptions equal to the cells that it
  removed.
- Every project check passed on the base top and on the ECO's, each once refusing its bad input.

`signoff run --release` then passed at `dac_channel` and `dac_backend` and failed at `dac_backend_pair_mask`,
where nothing may be open, on the same power goal alone. The figures below come from this release run; the
commits after 266bcbc change only records, documents and comments: the comment above the sample FIFO's lap check
and the reason beside its entries' crossing in the partition's constraints and sign-off configuration. No RTL
statement, constraint value, exception or layout setting changed.

So release 1.4's partition and base top are signed off, and its top with the pair mask ECO, which is the top
that is handed off, is not: an open item is not signed off. Release 1.3 (commit e5643bf) stays the signed-off
release of the ECO's top.

Release 1.4's goals (specification, section Release 1.4), from its release run:

| goal | bound | result |
|---|---|---|
| sign-off | SIGNOFF PASS at all three configurations | PASS, PASS, OPEN on the power goal |
| power of the ECO's top at TT on the workload | at most 157.32 mW | 157.46 mW, missed; pending (estimate) |
| power of the partition at TT on the workload | at most 16.66 mW | 16.570 mW (estimate) |
| hold buffers of the base top | at most 1,752 | 1,280 (380 in the partition) |
| spread of the partitions' `scan_en` pins, SS | at most 100 ps | 2.4 ps, 3.7 ps on the ECO's top (release 1.3: about 540 ps) |
| latest scan enable pin of the flat design, SS | at most 600 ps | 379.6 ps, 382.2 ps on the ECO's top (release 1.3: 1,324.9 ps) |
| utilization inside the level counts' windows | 56 to 60%, 50 to 54% | 58.5%, 51.9% base top, 52.2% ECO's top |
| die area, outlines unchanged | inside the locked goals | 9,946 and 99,031 um2, unchanged |

The spares take 364 cells (40.0 um2) in the partition and 377 (41.4 um2) at the top. In the shift mode the
ECO's top with its partitions takes 31.72 mW at TT, with static drops of 0.25% at the top and 0.05% in a
partition (estimates; integration notes, Shift mode power and IR drop). The landing test runs in about 20
minutes.

Open: the ECO's power goal (`signoff/pending`); a metal-only fix with the spares has not been tried; the ECO's
new flops join kept scan enable leaves without a bound on their load (design review, row Q4); the partition's
power lies within the spread between layout runs; the abstract-against-flat check's single-pin column can show
a pin far more pessimistic than it is (run record Release 1.2); four mutants survive at the base levels, judged
by reading the RTL (run record Mutants at both levels), and the same three base-logic survivors come up in the
ECO's draw. The run record Release 1.4 gives the traces of the items that release 1.3 left untraced, the
rebuild, the release run and what went unchecked.

Release 1.3 (commit e5643bf) is release 1.2 with the pair mask (specification, section Pair mask (release 1.3)),
added as a functional ECO on release 1.2's routed top. Its release run ended `make signoff` with exit status 0
and SIGNOFF PASS at all three configurations, and `--release` passed on each (run record Release 1.3).
Release 1.2 (commit 7b14e8e) is the frozen design under that ECO (run record Release 1.2).

The ECO's changes to the RTL, the model and the testbench are patches in `eco/pair_mask/` that make applies to a
copy under `build/`, so the RTL, model and testbench in the tree stay those of the base design. The ECO is a
scripted stage (`make eco-pair_mask`) on the routed database, signed off by its own configuration
`signoff/dac_backend_pair_mask.toml`, which includes the top's locked limits unchanged and adds the ECO's
targets and the release's goals. The partitions do not change.

The RTL is frozen. After the freeze an RTL change needs a reason from a report, a review or a failing test.

### Releases

A clone carries no tags, so each release is named here by its commit. To build one, check out its commit
into a clean folder with an empty build folder and run `make signoff`. Each release was judged against the
locked limits of its own commit. Release 1.2's limits moved the die area goals to the new outline, so a
rebuild of 1.0 or 1.1 beside the newer locked limits shows that difference in the sign-off command's lock
check, and their dies lie outside the new goals.

| release | commit | what it is |
|---|---|---|
| 1.4 | 266bcbc | release 1.3's design rebuilt with spare cells, a planned scan enable tree and the hold repair fixed, and the pair mask ECO applied again with clock gates for its mask registers. make signoff exit status 0 with SIGNOFF PASS at dac_channel and dac_backend and SIGNOFF OPEN at dac_backend_pair_mask on the release's power goal (pending); --release passed at both levels and failed at the ECO's configuration on that goal; the partition and base top are signed off, the top with the ECO is not; run record Release 1.4 |
| 1.3 | e5643bf | release 1.2 with the pair mask ECO on its routed top; signed off: make signoff exit status 0 with SIGNOFF PASS at dac_channel, dac_backend and dac_backend_pair_mask, and --release passed on all three. Its first release run, of 05de44f, made the same layouts but failed the ECO configuration's record check, whose rows were committed after it; run record Release 1.3 |
| 1.2 | 7b14e8e | release 1.1 on an outline derived again from its recovered cell area; signed off: make signoff exit status 0 with SIGNOFF PASS at both levels, and --release passed at both levels. Its first release run, of bd199eb, made the same layouts but failed the abstract-against-flat check at the clock pins; run record Release 1.2 |
| 1.1 | fe90c2e | release 1.0 with its hold and scan causes removed. SIGNOFF PASS at both levels, but not signed off: the level counts failed on the partition's utilization (55.97%, window 56 to 60%); run record Release 1.1 |
| 1.0 | 5bb68c2 | the first signed-off release; run record Release 1.0 |

### Memory

A whole `make signoff` run alone was seen to peak at about 19 GB of used memory; in the release run of 1.1 it
took 38 minutes on 15 cores, and in the two release runs of 1.2 50 and 91 minutes (in the second, the top's
design rule check alone took 44 minutes). Its sign-off steps must not share the machine with another sign-off run: in the
release run of 1.0, and in the first attempt at the release run of 1.1 (the partition's `--release` run beside
the top's sign-off step), the top's sign-off step was stopped by the out-of-memory killer on a 47 GB machine.
Give `make signoff` the machine, or at least 20 GB to spare, and run the `--release` runs after it. With the
ECO, the release run of 05de44f took 172 minutes with a landing test beside it, that of e5643bf 140 minutes
alone, followed by 85 minutes of `--release` on the three configurations, and that of 266bcbc (release 1.4)
144 minutes alone, followed by 89 minutes of `--release`.

## Targets and results

The top's rows come from release 1.4's top with the pair mask ECO, the top that is handed off, and the
partition's rows from the partition of the same run. Every figure comes from the release run of commit 266bcbc:
the sign-off command's runs in its `make signoff`, or the project's own checks that it ran on the ECO's top
(region table, flat timing, level counts, abstract against flat). Release 1.3's figures are in the run records
Release 1.3 and Pair mask ECO (release 1.3), and both releases side by side in the run record Release 1.4.

| target | limit | result | run |
|---|---|---|---|
| throughput | 8 samples per channel per cycle | 8 | bench, test=workload |
| ingress to DAC port latency | at most 10 cycles, equal in all channels | 9, spread 0 | bench, test=workload |
| partition setup, SS with OCV | 0 ps or more | +24.1 ps | sign-off of dac_channel (slack) |
| partition hold, SS and FF | 0 ps or more | +32.5 ps SS, +9.8 ps FF | sign-off of dac_channel (slack) |
| top setup / hold | 0 ps or more | +37.5 / +6.1 ps (hold +28.3 ps at SS) | sign-off of dac_backend_pair_mask (slack) |
| flat timing across the boundary | 0 ps or more | +73.5 ps setup, +44.8 ps hold (FF) | flat timing result on the ECO's top |
| dclk insertion, skew (partition) | 350 ps, 80 ps | 255.8 ps, 21.1 ps at SS | region table |
| cclk through the hierarchy | 595 ps, 100 ps | 472.0 ps, 81.1 ps over every sink with the SRAMs, at SS | region table on the ECO's top |
| cclk planned trunk | M6 trunk, one M7 drop a slice | built; slice drops 229 to 253 ps and centre 184 ps from the pin at SS | region table on the ECO's top |
| DAC port registers to the clock mean | 25 ps | 8.7 ps (dclk), 13.4 ps (cclk ports) | region table on the ECO's top |
| utilization | partition 58%, top 52% | 58.5%, 52.2% | level counts on the ECO's top |
| outline | about 3.5:1; 9,800 to 10,100 and 97,500 to 100,500 um2 | 3.51:1; 9,946 and 99,031 um2 | level counts, sign-off goals |
| SLVT share | at most 28% | 0.9% partition, 5.8% top, 1.9% over all levels | level counts on the ECO's top |
| channels between partitions | at most 10 um | 8.2 um | level counts |
| M7 reserved for the chip | a third | 33.4%, all 54 stripes open in the abstract | level counts, hand-off view reader |
| static IR drop | 0.5% partition, 1.5% top | 0.42%, 1.15% (estimates) | sign-off power and IR |
| mutants | 85% (26 of 30), control 70% | 30 of 30 and 19 of 20; 28 of 30 and 19 of 20 at the top and on the ECO's patched copy | sign-off of each configuration (mutants) |
| power at TT on the workload | none (release goals: 16.66 mW partition, 157.32 mW top) | 16.570 mW partition, 157.46 mW top with partitions, over its goal (estimates) | sign-off power |
| scan enable | partitions' pins within 100 ps, every pin by 600 ps, SS | 3.7 ps, 382.2 ps | scan enable arrival on the ECO's top |
| placed instances (planned size) | 38,000 partition, 39,000 top | 36,209 and 38,177 (37,816 without spares, taps, fill and decap); the size check counts 21,879 synthesized cells, buffers aside, against its bar of 45,000 | sign-off of each level |
| abstract against flat | 5 ps | every clock pin within 1.2 ps; boundary groups' worst paths within 2.6 ps at SS (the view 7.8 to 10.3 ps pessimistic on cclk input hold) and 1.7 ps at FF, on the ECO's top | abstract-vs-flat on the ECO's top |
| ECO cells added, moved | at most 2,336, none | 1,964, 0 (138 removed) | sign-off of dac_backend_pair_mask (frozen, goals) |
| ECO nets rerouted | at most 4,050 | 2,906 | sign-off of dac_backend_pair_mask (frozen, goals) |

The run records are in `runs/`, with a row in its table for every layout run that decided something.

## Test command

```
make test
```

`.ci/run` installs what the test uses and runs this command. It runs the reference model's self-test, the bench,
mutants and coverage at both levels through the sign-off command (`signoff run --only ...`), synthesis and the flow through
detailed placement of `dac_channel`, the equivalence check of that netlist against the RTL, `signoff run --early` on both
levels, and the floorplan and scan check. For the pair mask ECO it runs the patched model's self-test, and the lock,
design, bench and mutants checks of `signoff/dac_backend_pair_mask.toml` on the patched copy of the RTL, model and
testbench that `make eco-src` writes under `build/eco/pair_mask/src/`.
The steps run side by side in five lanes that take 15 threads together, the cores of the CI machine. Within a lane
the steps run one after another, each held to the lane's thread count (`THREADS` for synthesis, placement and the
equivalence check, and the sign-off command's `-j`, which `SIGNOFF_CORES` sets). Each step writes its output to its
own log, `build/test/STEP.log`. The test prints a line as each step starts and ends, and at the end a table of every
step's threads, time and result. A failing step prints the end of its log and stops its lane, the other lanes go
on, and the test fails once they end.

`make signoff` builds both levels from the sources to GDS, then the pair mask ECO on the routed top
(`make eco-pair_mask views-pair_mask equiv-pair_mask`), runs `signoff run` on all three configurations, and then
the project's own checks (scan flush, four-state reset, flat timing, region table, level counts, the partition's
timing view against its layout, the hand-off views, bump sources, clock crossings, scan enable arrival) and each
check once on a bad input, on the base top (`make checks checks-cases`) and on the ECO's (`make checks-pair_mask
checks-cases-pair_mask`). It writes the region table and the flat timing results into `runs/` and, for the ECO,
into `runs/pair_mask/`. `make eco-except` compares the frozen exceptions of the ECO's configuration with the cells
that its run removed. `make handoff` collects the GDS, LEF, DEF, Liberty, netlist, SPEF and SDC of both levels and
of the ECO's top in `build/handoff/`, as the integration notes describe. `make hold-buffers HOLD_LEVEL=LEVEL` counts a routed level's
hold buffers by the kind of path they sit on, and `make hold-margin HOLD_LEVEL=LEVEL` compares the repair's
estimates with a sign-off run endpoint by endpoint and predicts the worst sign-off hold slack at each margin
(run record Hold and scan recovery (release 1.1)).

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and
Python 3 with NumPy. Only SIGNOFF PASS from the sign-off command counts as signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench, the SRAM models and the generated vectors |
| `model/` | the reference model in Python and the vector generator |
| `constraints/` | SDC for each level and mode |
| `flow/` | flow settings and the floorplan, power grid, pin, scan and clock scripts of each level, and the ECO's placement, scan and routing steps (`flow/pair_mask/`) |
| `eco/pair_mask/` | the pair mask ECO's patches to the RTL, the model and the testbench |
| `designs/` | the design descriptions of each level and of the ECO's patched copy |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | scenario inputs that the project writes |
| `tools/` | tool-specific scripts and notes |

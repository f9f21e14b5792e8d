# dac_backend

`dac_backend` is the digital back end of the Georgina-DAC, a four-channel 8 GS/s direct RF synthesis DAC, built in
ASAP7 for 1.0 GHz. Every cycle it takes eight 12-bit samples per channel, remaps them into return-to-zero
quad-switching controls for 31 thermometer and 7 binary cells, and learns each switch pair's delay trim from an
observation receiver. Each channel is one hardened partition, `dac_channel`, placed four times. The top holds the
ingress, the reference delay memories, the long-term learning engines, the packet lanes and the cclk trunk.

![routed top level](runs/pictures/dac_backend_routed.png)

The routed top level of release 1.1 (commit fe90c2e), from its release run.

## Status

Release 1.1 is commit fe90c2e. Both levels are signed off by the sign-off command: on a clean clone of that
commit with an empty build folder, `make signoff` built both levels from the sources and gave SIGNOFF PASS at
`dac_channel` and at `dac_backend`, and `signoff run signoff/LEVEL.toml --release` then gave SIGNOFF PASS at both
levels. `signoff/pending` is empty. Every project check passed but one: the level counts find the partition's
routed utilization at 55.97%, below the project's window of 56 to 60% around the specification's 58%, so
`make signoff` ends with a failure. Release 1.1 keeps the outline of release 1.0 and takes 1,135 hold buffers out
of the partition; returning to the window needs a smaller partition outline or a wider window, and neither was
made (run record Release 1.1, section Verdicts).

Release 1.1 is release 1.0 with its hold and scan causes removed: the same RTL, outline, limits, testbench and
constraint budgets, with the scan chains stitched again in order of the clock tree, no timing on the scan enable
tree in the layout reading, and the top's hold repaired on its global routes with the kit's hold buffers; the hold
margins were checked again against the measured error of the repair's estimate and stay at 12 ps in the partition
and 20 ps at the top. Hold buffers fell from 1,680 to 545 in each
partition and from 4,700 to 1,752 at the top, and power fell at both levels. The run records Hold and scan
recovery (release 1.1) and Release 1.1 in `runs/` give the figures before and after, the attempts that were
dropped, the verdicts and what went unchecked.

Nothing is open against a limit of the sign-off command. Figures that rest on the SRAMs' typical-only views (IR drop, power, and the
timing and clock rows that touch an SRAM) are estimates. The planned size was corrected at RTL freeze to
38,000 placed instances for the partition and 39,000 for the top (specification, section Planned size).

The RTL is frozen. After the freeze an RTL change needs a reason from a report, a review or a failing test.

### Releases

A clone carries no tags, so each release is named here by its commit. To build one, check out its commit
into a clean folder with an empty build folder and run `make signoff`.

| release | commit | what it is |
|---|---|---|
| 1.1 | fe90c2e | release 1.0 with its hold and scan causes removed; run record Release 1.1 |
| 1.0 | 5bb68c2 | the first signed-off release; run record Release 1.0 |

### Memory

A whole `make signoff` run alone was seen to peak at about 19 GB of used memory; in the release run of 1.1 it
took 38 minutes on 15 cores. Its sign-off steps must not share the machine with another sign-off run: in the
release run of 1.0, and in the first attempt at the release run of 1.1 (the partition's `--release` run beside
the top's sign-off step), the top's sign-off step was stopped by the out-of-memory killer on a 47 GB machine.
Give `make signoff` the machine, or at least 20 GB to spare, and run the `--release` runs after it.

## Targets and results

Every figure comes from the release run of commit fe90c2e: the sign-off command (its run in `make signoff` and its
`--release` run at both levels), or the project's own checks that `make signoff` ran (region table, flat timing,
level counts), or `make hold-buffers` on the same layouts. Release 1.0's figures are in the run record Release 1.0.

| target | limit | result | run |
|---|---|---|---|
| throughput | 8 samples per channel per cycle | 8 | bench, test=workload |
| ingress to DAC port latency | at most 10 cycles, equal in all channels | 9, spread 0 | bench, test=workload |
| partition setup, SS with OCV | 0 ps or more | +31.3 ps | sign-off of dac_channel (slack) |
| partition hold, SS and FF | 0 ps or more | +29.8 ps SS, +10.8 ps FF | sign-off of dac_channel (slack) |
| top setup / hold | 0 ps or more | +14.0 / +6.7 ps (hold +24.7 ps at SS) | sign-off of dac_backend (slack) |
| flat timing across the boundary | 0 ps or more | +126.9 ps setup, +43.9 ps hold (FF) | flat timing result |
| dclk insertion, skew (partition) | 350 ps, 80 ps | 264.5 ps, 34.0 ps at SS | region table |
| cclk through the hierarchy | 595 ps, 100 ps | 453.4 ps, 67.0 ps over every sink with the SRAMs, at SS | region table |
| cclk planned trunk | M6 trunk, one M7 drop a slice | built; slice drops 229 to 252 ps and centre 191 ps from the pin at SS | region table |
| DAC port registers to the clock mean | 25 ps | 10.7 ps (dclk), 19.3 ps (cclk ports) | region table |
| utilization | partition 58%, top 52% | **55.97% (not met: the project's window is 56 to 60%)**, 51.8% | level counts |
| outline | about 3.5:1; 10,200 to 10,400 and 101,000 to 103,000 um2 | 3.56:1; 10,311 and 102,167 um2 | level counts, sign-off goals |
| SLVT share | at most 28% | 2.9% partition, 6.9% top, 3.7% over all levels | level counts |
| channels between partitions | at most 10 um | 8.2 um | level counts |
| M7 reserved for the chip | a third | 33.5%, all 56 stripes open in the abstract | level counts, hand-off view reader |
| static IR drop | 0.5% partition, 1.5% top | 0.41%, 1.04% (estimates) | sign-off power and IR |
| mutants | 85% (26 of 30), control 70% | 30 of 30 and 19 of 20; 28 of 30 and 19 of 20 at the top | sign-off of each level (mutants) |
| power at TT on the workload | none; not to rise in 1.1 | 16.58 mW partition (16.79 in 1.0), 157.60 mW top with partitions (158.92) (estimates) | sign-off power |
| hold buffers | at least halved in 1.1 | 545 partition (1,680 in 1.0), 1,752 top (4,700) | make hold-buffers |
| placed instances (planned size) | 38,000 partition, 39,000 top | 36,085 and 36,998 | sign-off of each level |

The run records are in `runs/`, with a row in its table for every layout run that decided something.

## Test command

```
make test
```

`.ci/run` installs what the test uses and runs this command. It runs the reference model's self-test, the bench,
mutants and coverage at both levels through the sign-off command (`signoff run --only ...`), synthesis and the flow through
detailed placement of `dac_channel`, the equivalence check of that netlist against the RTL, `signoff run --early` on both
levels, and the floorplan and scan check.

`make signoff` builds both levels from the sources to GDS, runs `signoff run` on each, and then the project's
own checks (scan flush, four-state reset, flat timing, region table, level counts, the partition's timing view
against its layout, the hand-off views) and each check once on a bad input. It writes the region table and the
flat timing results into `runs/`. `make handoff` collects the GDS, LEF, DEF, Liberty, netlist, SPEF and SDC of both levels in
`build/handoff/`, as the integration notes describe. `make hold-buffers HOLD_LEVEL=LEVEL` counts a routed level's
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
| `flow/` | flow settings and the floorplan, power grid, pin, scan and clock scripts of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | scenario inputs that the project writes |
| `tools/` | tool-specific scripts and notes |

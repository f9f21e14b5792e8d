# dac_backend

`dac_backend` is the digital back end of the Georgina-DAC, a four-channel 8 GS/s direct RF synthesis DAC, built in
ASAP7 for 1.0 GHz. Every cycle it takes eight 12-bit samples per channel, remaps them into return-to-zero
quad-switching controls for 31 thermometer and 7 binary cells, and learns each switch pair's delay trim from an
observation receiver. Each channel is one hardened partition, `dac_channel`, placed four times. The top holds the
ingress, the reference delay memories, the long-term learning engines, the packet lanes and the cclk trunk.

![routed top level](runs/pictures/dac_backend_routed.png)

## Status

Release 1.0 is commit 5bb68c2, tagged `v1.0`. Both levels are signed off: `make signoff` on a clean checkout of
that commit ran the sign-off command at both levels and every project check, and `signoff run
signoff/LEVEL.toml --release` gave SIGNOFF PASS at `dac_channel` and at `dac_backend`. `signoff/pending` is
empty. The run record Release 1.0 in `runs/` quotes the verdicts, the figures and the worst paths, and says
what went unchecked. In the `make signoff` run the top's sign-off step was stopped by the machine running out of
memory, because other runs shared it, and was run again on its own from the same checkout.

Nothing is open against a limit. Figures that rest on the SRAMs' typical-only views (IR drop, power, and the
timing and clock rows that touch an SRAM) are estimates. The planned size was corrected at RTL freeze to
38,000 placed instances for the partition and 39,000 for the top (specification, section Planned size).

The RTL is frozen. After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Every figure comes from the release runs of commit 5bb68c2: the sign-off command (its whole run and its `--release` run at
both levels), or the project's own checks that `make signoff` ran (region table, flat timing, level counts).

| target | limit | result | run |
|---|---|---|---|
| throughput | 8 samples per channel per cycle | 8 | bench, test=workload |
| ingress to DAC port latency | at most 10 cycles, equal in all channels | 9, spread 0 | bench, test=workload |
| partition setup, SS with OCV | 0 ps or more | +54.1 ps | sign-off of dac_channel (slack) |
| partition hold, SS and FF | 0 ps or more | +29.3 ps SS, +9.3 ps FF | sign-off of dac_channel (slack) |
| top setup / hold | 0 ps or more | +15.2 / +13.1 ps (hold +26.3 ps at SS) | sign-off of dac_backend (slack) |
| flat timing across the boundary | 0 ps or more | +83.8 ps setup, +54.1 ps hold (FF) | flat timing result |
| dclk insertion, skew (partition) | 350 ps, 80 ps | 291.4 ps, 37.0 ps at SS | region table |
| cclk through the hierarchy | 595 ps, 100 ps | 452.3 ps, 68.5 ps over every sink with the SRAMs, at SS | region table |
| cclk planned trunk | M6 trunk, one M7 drop a slice | built; drops 222 to 289 ps from the pin at SS | region table |
| DAC port registers to the clock mean | 25 ps | 8.9 ps (dclk), 23.2 ps (cclk ports) | region table |
| utilization | partition 58%, top 52% | 57.0%, 52.1% | level counts |
| outline | about 3.5:1; 10,200 to 10,400 and 101,000 to 103,000 um2 | 3.56:1; 10,311 and 102,167 um2 | level counts, sign-off goals |
| SLVT share | at most 28% | 3.5% partition, 4.9% top, 3.8% over all levels | level counts |
| channels between partitions | at most 10 um | 8.2 um | level counts |
| M7 reserved for the chip | a third | 33.5%, all 56 stripes open in the abstract | level counts, hand-off view reader |
| static IR drop | 0.5% partition, 1.5% top | 0.36%, 1.22% (estimates) | sign-off power and IR |
| mutants | 85% (26 of 30), control 70% | 30 of 30 and 19 of 20; 28 of 30 and 19 of 20 at the top | sign-off of each level (mutants) |
| power at TT on the workload | none | 16.8 mW partition, 158.9 mW top with partitions (estimates) | sign-off power |
| placed instances (planned size) | 38,000 partition, 39,000 top | 36,996 and 39,965 | sign-off of each level |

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
`build/handoff/`, as the integration notes describe.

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

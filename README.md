# dac_backend

`dac_backend` is the digital back end of the Georgina-DAC, a four-channel 8 GS/s direct RF synthesis DAC, built in
ASAP7 for 1.0 GHz. Every cycle it takes eight 12-bit samples per channel, remaps them into return-to-zero
quad-switching controls for 31 thermometer and 7 binary cells, and learns each switch pair's delay trim from an
observation receiver. Each channel is one hardened partition, `dac_channel`, placed four times. The top holds the
ingress, the reference delay memories, the long-term learning engines, the packet lanes and the cclk trunk.

![routed top level](runs/pictures/dac_backend_routed.png)

## Status

Nothing is signed off. Both levels reach GDS with timing met in the flow's own reports, and the partition's
whole sign-off run passes its layout, timing, equivalence, DRC and LVS checks. Open: the bench-based checks of
a whole run (mutants, gate simulation, power, IR drop), coverage (which joins at RTL freeze, not yet declared),
the top's whole run on the current layout, and the items in `signoff/pending`. The figures below come from
commit 85b9c94 unless a row names another run.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 8 samples per channel per cycle | 8 | bench, test=workload |
| ingress to DAC port latency | at most 10 cycles, equal in all channels | 9, spread 0 | bench, test=workload |
| partition setup, SS with OCV | 0 ps or more | +56 ps | whole sign-off run of dac_channel (slack) |
| partition hold, SS and FF | 0 ps or more | +11.6 ps | whole sign-off run of dac_channel (slack) |
| top setup / hold | 0 ps or more | +35 / +15.5 ps (earlier top layout) | whole sign-off run of dac_backend (slack) |
| dclk insertion, skew (partition) | 350 ps, 80 ps | 240 ps, 34 ps | flow clock report, routed partition |
| cclk through the hierarchy | 595 ps, 100 ps | 297 ps, 18.7 ps over registers; 188 ps skew with the SRAM clock pins | flat timing and region table scripts |
| DAC port registers to the clock mean | 25 ps | 11.1 ps | flow clock report, routed partition |
| utilization | partition 58%, top 52% | 56.9%, 53.1% | level counts script, routed |
| SLVT share | at most 28% | 4.3% partition, 6.2% top | level counts script, routed |
| channels between partitions | at most 10 um | 8.2 um | level counts script |
| M7 reserved for the chip | a third | 32.8% (open) | level counts script, earlier placed top |
| static IR drop | 0.5% partition, 1.5% top | not measured by sign-off (open) | |
| instances | about 26,000 per partition, 15,000 top | about 38,500 and 31,000 (estimates exceeded) | runs table |

The run records are in `runs/`, the open items with their figures in `signoff/pending`.

## Test command

```
make test
```

`.ci/run` installs what the test uses and runs this command. It runs the reference model's self-test, the bench at
both levels through the sign-off command (`signoff run --only lock,design,bench`), synthesis and the flow through
detailed placement of `dac_channel`, the equivalence check of that netlist against the RTL, `signoff run --early` on both
levels, and the floorplan and scan check.

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys and
Python 3 with NumPy. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`.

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

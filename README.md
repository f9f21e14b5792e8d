# dac_backend

`dac_backend` is the digital back end of the Georgina-DAC, a four-channel 8 GS/s direct RF synthesis DAC, built in
ASAP7 for 1.0 GHz. Every cycle it takes eight 12-bit samples per channel, remaps them into return-to-zero
quad-switching controls for 31 thermometer and 7 binary cells, and learns each switch pair's delay trim from an
observation receiver. Each channel is one hardened partition, `dac_channel`, placed four times. The top holds the
ingress, the reference delay memories, the long-term learning engines, the packet lanes and the cclk trunk.

![routed top level](runs/pictures/dac_backend_routed.png)

## Status

Nothing is signed off. Both levels reach GDS with timing met, and their whole sign-off runs pass slack,
clocks, electrical, routing, DRC, LVS, equivalence and power. The partition's run also passes gate
simulation, coverage and IR drop, and the top's static drop passes with the bump array of the integration
notes. Open: mutants at both levels, the top's bench-based checks on the current testbench, the top's
levels check (which waits for the partition's PASS), the planned cclk trunk and the instance estimate, each
with its figure in `signoff/pending`. The figures below come from commit fb6c582 unless a row names another
run, and `runs/` describes the whole runs (Whole sign-off runs of both levels).

The RTL is frozen. After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| throughput | 8 samples per channel per cycle | 8 | bench, test=workload |
| ingress to DAC port latency | at most 10 cycles, equal in all channels | 9, spread 0 | bench, test=workload |
| partition setup, SS with OCV | 0 ps or more | +56.3 ps | whole sign-off run of dac_channel (slack) |
| partition hold, SS and FF | 0 ps or more | +11.6 ps | whole sign-off run of dac_channel (slack) |
| top setup / hold | 0 ps or more | +22.2 / +14.7 ps | whole sign-off run of dac_backend (slack) |
| dclk insertion, skew (partition) | 350 ps, 80 ps | 257.9 ps, 32.0 ps at SS | region table script, routed |
| cclk through the hierarchy | 595 ps, 100 ps | 358.6 ps, 88.4 ps over every sink with the SRAMs, at SS | region table script, routed |
| DAC port registers to the clock mean | 25 ps | 11.8 ps | region table script, routed |
| utilization | partition 58%, top 52% | 56.6%, 53.3% | level counts script, routed |
| SLVT share | at most 28% | 4.6% partition, 6.7% top | level counts script, routed |
| channels between partitions | at most 10 um | 8.2 um | level counts script |
| M7 reserved for the chip | a third | 33.5% | level counts script, hand-off DEF |
| static IR drop | 0.5% partition, 1.5% top | 0.45%, 1.41% (estimates, typical SRAM views) | sign-off power and IR runs |
| power at TT on the workload | none | 16.9 mW partition, 158.5 mW top with partitions (estimates) | whole sign-off runs |
| instances | about 26,000 per partition, 15,000 top | 38,345 and 38,807 placed (estimates exceeded) | whole sign-off runs |

The run records are in `runs/`, the open items with their figures in `signoff/pending`.

## Test command

```
make test
```

`.ci/run` installs what the test uses and runs this command. It runs the reference model's self-test, the bench,
mutants and coverage at both levels through the sign-off command (`signoff run --only ...`), synthesis and the flow through
detailed placement of `dac_channel`, the equivalence check of that netlist against the RTL, `signoff run --early` on both
levels, and the floorplan and scan check.

`make signoff` builds both levels from the sources to GDS, runs `signoff run` on each, and then the project's
own checks (scan flush, four-state reset, flat timing, region table, level counts) and each check once on a
bad input. `make handoff` collects the GDS, LEF, DEF, Liberty, netlist, SPEF and SDC of both levels in
`build/handoff/`, as the integration notes describe.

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

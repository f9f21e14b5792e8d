# dac_backend

`dac_backend` is the digital back end of the Georgina-DAC, a four-channel 8 GS/s direct RF synthesis DAC, built in
ASAP7 for 1.0 GHz. Every cycle it takes eight 12-bit samples per channel, remaps them into return-to-zero
quad-switching controls for 31 thermometer and 7 binary cells, and learns each switch pair's delay trim from an
observation receiver. Each channel is one hardened partition, `dac_channel`, placed four times. The top holds the
ingress, the reference delay memories, the long-term learning engines, the packet lanes and the cclk trunk.

![placed layout](runs/pictures/dac_channel_placed.png)

## Status

This is the trial netlist. Nothing is signed off yet: the open items are listed in `signoff/pending`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|

## Test command

```
make test
```

`.ci/run` installs what the test uses and runs this command. It runs the reference model's self-test, the bench at
both levels through the sign-off command (`signoff run --only lock,design,bench`), synthesis and the flow through
global placement of `dac_channel`, the equivalence check of that netlist against the RTL, `signoff run --early` on both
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

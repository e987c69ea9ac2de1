# GDDR6 Test-Head Traffic Engine

FPGA image of a GDDR6 test head on an LFE5U-85F, speed grade 8, CABGA554. Two channels
each have eight pattern threads, an issue scheduler with a GDDR6 timing checker, replay
and retry, EDC CRC-8 generate and compare, read compare with fail capture, and an LVDS
link to a pin-electronics ASIC. One SDRAM fail log and one USB FIFO bridge with a
register bus serve both. The RTL is SystemVerilog, built with Yosys (read_slang,
synth_ecp5), nextpnr-ecp5 and ecppack, and simulated with Verilator and Icarus.

The documents are in `doc/`, starting at `doc/index.rst`. The specification is
`doc/specification.rst`; `doc/interface.rst` gives what is seen at the ports and
registers.

## Build and test

The test command is

    make test

It runs every check side by side (lint, unit and top-level simulations, the pin check
and its bad tables, whole-design synthesis with packing, device fit and a smoke test of
the netlist, and the planted faults) and ends with a line `N passed, N failed`. A
failure listed in `tests/known_issues.tsv` counts as failed but does not fail the run;
any other failure does. CI runs `bash .ci/run`, which checks for the tools and calls
`make test`.

Other targets are given in the following table.

| Target | Runs |
|---|---|
| `make synth` | whole-design synthesis into `build/synth/` (about 11 minutes) |
| `make pack` | nextpnr packing of that netlist |
| `make netlist-smoke` | the smoke test on that netlist in Verilator (about 5 minutes after synthesis) |
| `make pnr` | place and route of seeds 1 to 4 side by side, hold and crossing checks, placement picture, bitstream where timing is met |
| `make model` | the Murphi protocol models (needs the Debian package rumur) |
| `make ooc` | out-of-context timing of each unit |
| `make release` | all of the above from a clean tree |

`build/` may be a link to a folder outside the checkout. Flow stages compare the content
of their inputs, not their dates, and skip when nothing changed.

## Tools

Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 and ecppack (Project Trellis), Verilator
5.046, Icarus Verilog 13 and Python 3 are used from the machine image. `.ci/run` installs
missing ones from Debian's packages where it can and fails otherwise. The protocol models
need Debian's `rumur`, compiled with `cc -O2 -mcx16`.

## Status

STATUS_TABLE

## Known issues

KNOWN_ISSUES

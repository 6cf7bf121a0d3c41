# Piopio-ACB

Piopio-ACB is the eight-link CPRI antenna-carrier bonder of the baseband pooling chip. Each link enters a hardened
partition (`acb_link`) that frames the line, extracts the antenna-carrier containers and moves the samples into the
1.0 GHz core clock. The top (`acb_top`) deskews the links in eight 256x128 SRAMs, aligns them on the hyperframe and
reads eight 32-bit IQ samples a beat onto a 256-bit credit-based bus to the pool fabric. The kit is ASAP7, at SS,
0.63 V and 100 C with 5% OCV for setup and FF for hold.

![Placed top](runs/acb_top_placed.png)

The specification, the interface, the integration notes and the design review are in `doc/`. Run records are in
`runs/`.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Tools and test command

The project needs the tools installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and GNU make.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock, design, bench and mutant checks of both sign-off configurations, the partition's flow through global
placement and scan stitching with its stage and floorplan checks (each also run on a bad input), and the early sign-off
checks of both levels. `make` builds every level and view from the committed files, and `make signoff` runs the full
sign-off of both levels and the project's own scripts. Build products go to `build/`, which can be a link to a cache
folder.

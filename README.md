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

Figures come from the runs named in `runs/runs.rst`: the partition from its first routed run and full sign-off
(run link-2, partition RTL as committed in 066fb4d, flow as committed in a510df4), the top from its clock-tree run
(run top-2, commit df7a0f1) and the bench from commit df7a0f1. Figures on SRAM paths rest on the kit's typical-only
SRAM model and are estimates. A dash means not yet measured.

| Target | Limit | Partition `acb_link` | Top `acb_top` |
|---|---|---|---|
| Setup, clk_core 1000 ps at SS | slack >= 0 | +178 ps (sign-off) | +14.3 ps after the clock tree (flow, placement parasitics) |
| Setup, rx_clk 2712 ps | slack >= 0 | passes in sign-off (+1,381 ps in the flow) | +1,141 ps after the clock tree |
| Hold at FF | slack >= 0 | -1.9 ps on three scan-in pins (open) | -5.0 ps on 142 endpoints after the clock tree (open) |
| Crossing bounds, Gray pointers | 600 ps, 150 ps spread | all crossings bounded at 600 ps and pass in sign-off; Gray bits at most 157.6 ps (write) and 186.4 ps (read), spread 61.6 and 78.2 ps (`scripts/gray_pointers.tcl`) | - |
| clk_core insertion, flat | <= 595 ps | 115 ps inside the partition (SS mean) | 548.6 ps flat across both levels, early (`scripts/flat_clock.tcl` on the top's clock-tree database) |
| clk_core skew, flat | <= 100 ps | 39 ps (all clocks, sign-off) | 155 ps at the top's registers; 270 ps flat across both levels, early (miss, open) |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 224 ps, 68 ps | no rx flops at the top |
| Output rate, eight links at the high rate | >= 5,529 Msps | - | 5,529.6 Msps (bench `workload`) |
| Read latency | <= 5 cycles | - | 4 pipeline edges (RTL assertion); credit to `pool_valid` 6 cycles at the ports |
| Cells (estimates) | 22,000, 16,000, 192,000 | 11,707 at EB_DEPTH 24 | 41,712 of its own; 135,368 in all |
| SLVT share | <= 35% of cells | 10.4% | 8.5% |
| Static IR drop | 0.5% partition, 2.5% top | 0.21% | - |
| Starting utilization | 58% | 57.8% | - |
| DRC, LVS | no class beyond a stock block's | 0 router markers, DRC and LVS pass | - |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | 26 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 99.3% lines, 99.2% branches (partition run) | 98.2%, 97.5% |

## Status

Closed: the specification, interface, integration notes and design review; the full RTL of both levels; the reference
model and the self-checking testbench (12 runs, all passing, with mutants above the bars); constraints for both modes
at both levels; the partition from synthesis to GDS, with its first full sign-off run; the top through placement and
its clk_core tree; the project's own check scripts; CI.

Open, and listed in `signoff/pending` where sign-off judges them:

- The partition's first full sign-off run is SIGNOFF FAIL. Its gate-level runs and structure check failed and have
  been fixed since (the bench now asserts every reset before the first clock edge, and unused register bits are listed),
  hold misses by 1.9 ps at FF on three scan-in pins, and `runs/signoff.csv` has no row yet.
- The top is not routed. Global routing overflows over link 3's SRAM (3,352 at the best trial), and the clock tree
  leaves 155 ps of skew at the top's registers and 325 ps from the pin to the partition pins, against 100 ps and the
  250 ps budget. About 20,000 hold buffers that the tree's skew calls for fill the centre and feed the congestion. The
  top has no GDS, views or sign-off run yet, so neither level is signed off. The flat clock script, run early on the
  top's clock-tree database, reads 548.6 ps of insertion and 270 ps of skew, with flat hold at -86.4 ps, and the top's
  clock gates are RVT where the specification asks for LVT.
- The cell estimates are not met: the partition is about half its estimate and the top's own logic 2.6 times its
  estimate, with neither padded nor cut.
- The RTL is not yet frozen, and coverage is not yet in CI.

## Tools and test command

The project needs the tools installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and GNU make.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock, design, bench and mutant checks of both sign-off configurations, the partition's flow through global
placement and scan stitching with its stage and floorplan checks, the four-state reset simulation and the partition's
scan shift (each check also run on a bad input), and the early sign-off checks of both levels. `make` builds every level and view from the committed files, and `make signoff` runs the full
sign-off of both levels and the project's own scripts. Build products go to `build/`, which can be a link to a cache
folder.

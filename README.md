# Piopio-ACB

Piopio-ACB is the eight-link CPRI antenna-carrier bonder of the baseband pooling chip. Each link enters a hardened
partition (`acb_link`) that frames the line, extracts the antenna-carrier containers and moves the samples into the
1.0 GHz core clock. The top (`acb_top`) deskews the links in eight 256x128 SRAMs, aligns them on the hyperframe and
reads eight 32-bit IQ samples a beat onto a 256-bit credit-based bus to the pool fabric. The kit is ASAP7, at SS,
0.63 V and 100 C with 5% OCV for setup and FF for hold.

![Top after global routing, run top-3](runs/acb_top_global_route.png)

The specification, the interface, the integration notes and the design review are in `doc/`. Run records are in
`runs/`.

## Targets and results

Figures come from the runs named in `runs/runs.rst`: the partition from its full sign-off run with `--record` (run
link-3, recorded at commit 35a4fb9, figures in `runs/signoff.csv`), the top from its routed run (run top-4, flow as
committed in 69d6338, record in `runs/top_routed.rst`) and the bench from the partition's sign-off run. The early flat
clock figures come from run top-3 (flow 9f7fa71). The top's mutant and coverage figures come from its function checks at commit df7a0f1, whose RTL is the frozen RTL. Figures on SRAM paths rest on the kit's
typical-only SRAM model and are estimates. A dash means not yet measured.

| Target | Limit | Partition `acb_link` | Top `acb_top` |
|---|---|---|---|
| Setup, clk_core 1000 ps at SS | slack >= 0 | +178 ps (sign-off) | -33.5 ps after global routing, +12.7 ps after the routed ECO's setup repair on the extracted wires, before its reroute (flow; open) |
| Setup, rx_clk 2712 ps | slack >= 0 | passes in sign-off | +1,094 ps after global routing (flow) |
| Hold at FF | slack >= 0 | +7.5 ps (sign-off) | -49.9 ps on 182 clk_core endpoints and -15.2 ps at rx inputs after global routing; +2.9 ps after the routed ECO's hold repair, before its reroute (flow; open) |
| Crossing bounds, Gray pointers | 600 ps, 150 ps spread | all crossings bounded at 600 ps and pass in sign-off; Gray bits at most 157.6 ps (write) and 186.4 ps (read), spread 61.6 and 78.2 ps (`scripts/gray_pointers.tcl`) | - |
| clk_core insertion, flat | <= 595 ps | 101.6 ps inside the partition (SS, from its view) | 545.9 ps flat across both levels, early (`make check-flat-clock-early`: top at global route with wires estimated from placement, routed partition) |
| clk_core skew, flat | <= 100 ps | 39 ps (all clocks, sign-off) | 111.0 ps flat, early, from an SRAM at 434.8 ps to a register at 545.9 ps (miss, open); 44.5 ps at the top's registers alone |
| clk_core budget, pin to partition pin | 250 ps | - | 411 ps (miss, open) |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 224 ps, 68 ps | no rx flops at the top |
| Output rate, eight links at the high rate | >= 5,529 Msps | 5,529.6 Msps (bench `workload`) | same bench |
| Read latency | <= 5 cycles | - | 4 pipeline edges (RTL assertion); credit to `pool_valid` 6 cycles at the ports |
| Cells (estimates) | 22,000, 16,000, 192,000 | 11,707 at EB_DEPTH 24 | 41,712 of its own at synthesis, 54,976 after global routing |
| SLVT share | <= 35% of cells | 10.4% | 8.6% after placement |
| Static IR drop | 0.5% partition, 2.5% top | 0.21% | - |
| Starting utilization | 58% | 57.8% | - |
| Global route overflow | 0 | 0 | 0 |
| DRC, LVS | no class beyond a stock block's | DRC and LVS pass | 0 router markers after detailed routing; no GDS yet |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | 26 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 99.3% lines, 99.2% branches | 98.2%, 97.5% |

## Status

The RTL is frozen at commit adcece3, the last commit that changed `rtl/`. A later RTL change needs a reason from a
report, a review or a failing test.

Closed: the specification, interface, integration notes and design review (with a review of the floorplan and clocking
changes); the full RTL of both levels; the reference model and the self-checking testbench (12 runs, all passing, with
mutants above the bars); constraints for both modes at both levels; the partition from synthesis to GDS and views,
signed off (SIGNOFF PASS, recorded in `runs/signoff.csv`); the top through detailed routing with no overflow and no
router marker; the project's own check scripts; CI with coverage.

Open:

- The top is not signed off and has no GDS or views. Run top-4 routed it in detail with 0 router markers, after a
  global route with setup at -33.5 ps (14 endpoints in the alignment manager) and hold at -49.9 ps (registers on
  clock leaves loaded by an SRAM branch). Its routed ECO stage repaired both on the extracted wires (+12.7 ps setup, +2.9 ps
  hold, before rerouting) and then stopped on pins without access points, one pin a try, five minutes a try, and it
  did not finish. `runs/top_routed.rst` gives the causes and the next run's fixes. The flat
  timing and flat clock scripts, the top's scan shift and the top's IR drop have not run on a routed top.
- The SRAM clocks now branch from the register tree and arrive at 504 to 575 ps at SS, after the earliest register,
  so the top's own clock spread is 78.6 ps. The early flat skew figure (111.0 ps) is from run top-3 and has not been
  measured again.
- The top's trunk reaches the partition pins at 411 ps against the plan's 250 ps budget, because the partitions' flops
  are balanced to the top's own 500 ps register tree. Flat insertion stays inside 595 ps in the flow's estimate.
- The cell estimates are not met: the partition is about half its estimate and the top's own logic 2.6 times its
  estimate, with neither padded nor cut.
- `signoff/pending` lists the project's own misses only, because no full run of the top exists whose misses it could
  list.

## Tools and test command

The project needs the tools installed on the build machine: `signoff` (the project's sign-off command), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and GNU make.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock, design, bench, coverage and mutant checks of both sign-off configurations, the partition's flow through global
placement and scan stitching with its stage and floorplan checks, the four-state reset simulation and the partition's
scan shift (each check also run on a bad input), and the early sign-off checks of both levels. `make` builds every level and view from the committed files, and `make signoff` runs the full
sign-off of both levels and the project's own scripts. Build products go to `build/`, which can be a link to a cache
folder.

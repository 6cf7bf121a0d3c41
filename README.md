# Piopio-ACB

Piopio-ACB is the eight-link CPRI antenna-carrier bonder of the baseband pooling chip. Each link enters a hardened
partition (`acb_link`) that frames the line, extracts the antenna-carrier containers and moves the samples into the
1.0 GHz core clock. The top (`acb_top`) deskews the links in eight 256x128 SRAMs, aligns them on the hyperframe and
reads eight 32-bit IQ samples a beat onto a 256-bit credit-based bus to the pool fabric. The kit is ASAP7, at SS,
0.63 V and 100 C with 5% OCV for setup and FF for hold.

![Top GDS, run top-5](runs/acb_top_final.png)

![Partition GDS, run top-5's rebuild of link-3](runs/acb_link_final.png)

The specification, the interface, the integration notes and the design review are in `doc/`. Run records are in
`runs/`.

## Targets and results

Figures come from the runs named in `runs/runs.rst`: the partition from its full sign-off run with `--record` (run
link-3, recorded at commit 35a4fb9, figures in `runs/signoff.csv`; rebuilt from an empty build folder in run top-5 with
the same figures), the top from run top-5 (flow as committed in 6f78557, record in `runs/top_final.rst`, sign-off
run without the DRC deck and a DRC run of its own on that GDS) and the bench from the partition's sign-off run. The
flat clock figures come from `make check-flat-clock` on run top-5's final netlists and extractions. The top's mutant
and coverage figures come from its function checks at commit df7a0f1, whose RTL is the frozen RTL. Figures on SRAM
paths rest on the kit's typical-only SRAM model and are estimates. A dash means not yet measured.

| Target | Limit | Partition `acb_link` | Top `acb_top` |
|---|---|---|---|
| Setup, clk_core 1000 ps at SS | slack >= 0 | +178 ps (sign-off) | -8.0 ps on 1 endpoint (sign-off, miss); -11.8 ps on 4 endpoints in flat timing |
| Setup, rx_clk 2712 ps | slack >= 0 | passes in sign-off | passes in sign-off (+1,208 ps or more in the final report) |
| Hold at FF | slack >= 0 | +7.5 ps (sign-off) | passes in sign-off (+2.0 ps clk_core in the final report); -3.6 ps on 1 endpoint in flat timing, inside a partition |
| Crossing bounds, Gray pointers | 600 ps, 150 ps spread | all crossings bounded at 600 ps and pass in sign-off; Gray bits at most 157.6 ps (write) and 186.4 ps (read), spread 61.6 and 78.2 ps (`scripts/gray_pointers.tcl`) | - |
| clk_core insertion, flat | <= 595 ps | 101.6 ps inside the partition (SS, from its view) | 639.5 ps at a flop of link 4 (miss) |
| clk_core skew, flat | <= 100 ps | 39 ps (all clocks, sign-off) | 228.6 ps, from 410.9 ps (early, a top register) to 639.5 ps (miss) |
| clk_core budget, pin to partition pin | 250 ps | - | 479.7 to 504.0 ps in the final report (miss; 411 ps at the tree stage) |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 224 ps, 68 ps | no rx flops at the top |
| Output rate, eight links at the high rate | >= 5,529 Msps | 5,529.6 Msps (bench `workload`) | same bench |
| Read latency | <= 5 cycles | - | 4 pipeline edges (RTL assertion); credit to `pool_valid` 6 cycles at the ports |
| Cells (estimates) | 22,000, 16,000, 192,000 | 11,707 at EB_DEPTH 24 | 41,712 of its own at synthesis, 57,228 in the final database |
| SLVT share | <= 35% of cells | 10.4% | 6.9% in the final database (`make check-cells`, run top-5) |
| Static IR drop | 0.5% partition, 2.5% top | 0.21% | 1.44% on VSS, 1.15% on VDD (sign-off) |
| Starting utilization | 58% | 57.8% | 49.5% in the final database, cells, taps and SRAMs over the core |
| Global route overflow | 0 | 0 | 0 |
| DRC, LVS | no class beyond a stock block's | DRC and LVS pass | LVS: 8 shorts (each partition's constant csr_rdata[24..31] share one tie cell; miss); DRC passes in sign-off (a run of its own); 341 router markers left by the routed ECO |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | 26 of 30, 20 of 20 (again in run top-5's sign-off run) |
| Coverage | 90% of lines and branches | 99.3% lines, 99.2% branches | 98.9%, 98.3% (run top-5's sign-off run) |

## Status

The RTL is frozen at commit adcece3, the last commit that changed `rtl/`. A later RTL change needs a reason from a
report, a review or a failing test.

Closed: the specification, interface, integration notes and design review (with a review of the floorplan and clocking
changes); the full RTL of both levels; the reference model and the self-checking testbench (12 runs, all passing, with
mutants above the bars); constraints for both modes at both levels; the partition from synthesis to GDS and views,
signed off (SIGNOFF PASS, recorded in `runs/signoff.csv`, and again SIGNOFF PASS when rebuilt from an empty build
folder in run top-5); the top from synthesis to GDS (run top-5); the top's scan shift through all 37 chains on its final netlist with the
partition's in each instance (`make check-scan-top`, run top-5: 72 checks, 0 misses); the project's own check scripts;
CI with coverage.

Open (run top-5, `runs/top_final.rst`; each sign-off miss is a row of `signoff/pending`):

- The top is not signed off. Its sign-off run without the DRC deck (every other check, both modes, every corner;
  23 passed) passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, placement, macros,
  grid, routing, power, IR, corners, parasitics, sdc, constrained, exceptions, levels and goals, and failed on setup
  (-8.0 ps, one endpoint), data slew (94 pins at SS), clock slew at TT (366 pins, worst 142 ps against 60 ps), LVS
  (8 shorts, below), crossings and record (no `--record` row for the top). That run had no crossing entries; a
  crossings run with the entries now in `signoff/acb_top.toml` leaves the two misses below. The drc check ran on the
  same GDS in a run of its own and passed (191 of 954 windows; markers only in rules that stock blocks break too).
- The routed ECO added 335 hold buffers in the middle of the top; the incremental detailed route then stopped on a
  pin without an access point, and the full reroute that follows such a stop ended with 341 router markers where
  the first detailed route of the same placement had none. The clock and data slew misses come after that reroute,
  with no repair after it.
- Each partition drives its constant read-data bits csr_rdata[24..31] from one tie cell, so its ports are joined
  inside it: LVS at the top finds 8 shorts and the crossings check reads the bits as asynchronous. The partition needs
  a tie cell for each constant port, which means a new partition run and a new top run.
- The crossings check takes the partitions' reset pins for loads that are no flip-flop, since it does not look inside
  a hardened block: a 'tool:' row, with the partition's own crossings check standing in.
- Flat clock (`make check-flat-clock`, run top-5): insertion 639.5 ps against 595 ps and skew 228.6 ps against 100 ps.
  After the full reroute the partition pins see 480 to 504 ps (411 ps at the tree stage), so the partitions' flops
  come at 596 to 640 ps, after the top's registers (470.9 to 602.7 ps). Flat timing: setup -11.8 ps on 4 endpoints,
  hold -3.6 ps on 1.
- The trunk budget to the partition pins (250 ps) is missed by design of the current tree, which balances the
  partitions' flops to the top's 500 ps register tree.
- The cell estimates are not met: the partition is about half its estimate and the top's own logic 2.6 times its
  estimate, with neither padded nor cut.
- The project's cell report (`make check-cells`, run top-5) finds clock-tree dummy loads that are not LVT at both levels
  and four SLVT repair buffers on the top's clock nets.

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

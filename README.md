# Piopio-ACB

Piopio-ACB is the eight-link CPRI antenna-carrier bonder of the baseband pooling chip. Each link enters a hardened
partition (`acb_link`) that frames the line, extracts the antenna-carrier containers and moves the samples into the
1.0 GHz core clock. The top (`acb_top`) deskews the links in eight 256x128 SRAMs, aligns them on the hyperframe and
reads eight 32-bit IQ samples a beat onto a 256-bit credit-based bus to the pool fabric. The kit is ASAP7, at SS,
0.63 V and 100 C with 5% OCV for setup and FF for hold.

![Top standard cells by unit, run top-9](runs/acb_top_units.png)

![Top clk_core nets by layer, run top-9](runs/acb_top_clock_nets.png)

![Partition GDS, run link-4](runs/acb_link_final.png)

The specification, the interface, the integration notes and the design review are in `doc/`. Run records are in
`runs/`.

## Targets and results

Figures come from the runs named in `runs/runs.rst`: the partition from run link-4 (run link-3's routed database with a
tie cell for each constant output; full sign-off run SIGNOFF PASS, within 2% of its `--record` row of run link-3 in
`runs/signoff.csv`), the top from run top-7 (run top-6's databases and a second round of the routed ECO, flow as committed in 2ee827c,
record in `runs/top6.rst`, full sign-off run with `--record`, check lines in `runs/top7_signoff.txt`) and the bench
from the sign-off runs. The flat clock and cell figures come from `make check-flat-clock` and `make check-cells` on
run top-7's final netlists and extractions. The top's mutant and coverage figures come from run top-7's sign-off
run, on the frozen RTL. Figures on SRAM paths
rest on the kit's typical-only SRAM model and are estimates. A dash means not yet measured.

| Target | Limit | Partition `acb_link` | Top `acb_top` |
|---|---|---|---|
| Setup, clk_core 1000 ps at SS | slack >= 0 | +178 ps (sign-off) | +0.8 ps (sign-off); +0.8 ps in flat timing |
| Setup, rx_clk 2712 ps | slack >= 0 | passes in sign-off | passes in sign-off |
| Hold at FF (sign-off: every corner) | slack >= 0 | +7.5 ps (sign-off) | misses in sign-off: -0.15 ps at SS (1 endpoint), -0.83 ps at FF (2); -7.7 ps on 10 endpoints in flat timing |
| Crossing bounds, Gray pointers | 600 ps, 150 ps spread | all crossings bounded at 600 ps and pass in sign-off; Gray bits at most 157.6 ps (write) and 186.4 ps (read), spread 61.6 and 78.2 ps (`scripts/gray_pointers.tcl`) | - |
| clk_core insertion, flat | <= 595 ps | 101.6 ps inside the partition (SS, from its view) | 568.1 ps at a top register (run top-9, `make check-flat-clock`) |
| clk_core skew, flat | <= 100 ps | 39 ps (all clocks, sign-off) | 151.2 ps, from 416.9 ps (early) to 568.1 ps (run top-9, miss) |
| clk_core budget, pin to partition pin | registers' midpoint less 101.6 ps, within 10 ps (specification, Clocking and floorplan) | - | 397.0 to 415.9 ps against 408.3 to 428.3 ps (run top-9 final report, miss) |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 224 ps, 68 ps | no rx flops at the top |
| Output rate, eight links at the high rate | >= 5,529 Msps | 5,529.6 Msps (bench `workload`) | same bench |
| Read latency | <= 5 cycles | - | 4 pipeline edges (RTL assertion); credit to `pool_valid` 6 cycles at the ports |
| Cells (estimates) | 22,000, 16,000, 192,000 | 11,707 at EB_DEPTH 24 (13,218 in the final database) | 41,696 of its own at synthesis, 54,997 in the final database |
| SLVT share | <= 35% of cells | 10.4% | 7.2% in the final database (`make check-cells`, run top-7) |
| Static IR drop | 0.5% partition, 2.5% top | 0.21% | 1.44% on VSS, 1.15% on VDD (sign-off) |
| Starting utilization | 58% | 57.8% | 49.5% in run top-5's final database, cells, taps and SRAMs over the core |
| Global route overflow | 0 | 0 | 0 |
| DRC, LVS | no class beyond a stock block's | DRC and LVS pass | DRC and LVS pass in sign-off; 0 router markers |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | 26 of 30, 20 of 20 (run top-7's sign-off run) |
| Coverage | 90% of lines and branches | 99.3% lines, 99.2% branches | 98.9%, 98.3% (run top-7's sign-off run) |

## Status

The RTL is frozen at commit adcece3, the last commit that changed `rtl/`. A later RTL change needs a reason from a
report, a review or a failing test.

Closed: the specification, interface, integration notes and design review (with a review of the floorplan and clocking
changes); the full RTL of both levels; the reference model and the self-checking testbench (12 runs, all passing, with
mutants above the bars); constraints for both modes at both levels; the partition from synthesis to GDS and views,
signed off (SIGNOFF PASS in run link-4, with a tie cell for each constant output; recorded in `runs/signoff.csv`);
the top from synthesis to GDS with a full sign-off run in both modes at every corner, recorded with `--record`
(run top-7: SIGNOFF OPEN, 26 checks passed, every miss on a pending row); the top's crossings (the partitions'
constant read-data bits and reset pins are listed with their reasons); LVS and DRC of the top in sign-off; the top's
scan shift through all 37 chains on run top-7's final netlist with the partition's in each instance
(`make check-scan-top`: 72 checks, 0 misses);
the project's own check scripts; CI with coverage.

Open (runs top-7 and top-9, `runs/top6.rst`, `runs/top9.rst`; each sign-off miss is a row of `signoff/pending`). The design is not signed off. Run top-9's figures come from the flow as committed in 847a060 (ECO stage) on run top-8's routed database (flow of 34a2505).

Run top-8 (`runs/top8.rst`, flow as committed in 34a2505) replaced the top's clock tree with the distribution of the
specification (Clocking and floorplan) and reordered the scan chains by clock leaf. It brought the register skew at the
tree stage from 127.7 to 42.6 ps and the hold buffers after the tree to 3,931, but the skew grew to 75.2 ps at global
route and 97.7 ps routed. A trial on its tree (`make top-trial-gr-clock`) showed why: on the global routes every tap
input came 44 to 59 ps later than the tree stage's estimate, the centre tap's only 18 ps, and the largest taps' inner
spread grew. The specification now derives the budgets from the flat limits and records this; the rebalance on the
global routes that it calls for is not written.

Run top-9 (`runs/top9.rst`) ran the routed ECO again on run top-8's routed database. Its gate now runs to the end and
counts router markers, a driver sizing pass closes the data slews that `repair_design` leaves on extracted wires, and
every round routes the whole top again, since the incremental detailed route left thousands of markers (and 443 on a
59-net change in a trial). Three rounds ended with 0 markers each, but every new route moved setup and hold by up to
13 ps; the third round passed every gate item but setup (-1.29 ps at SS). A last step swaps threshold voltages on the failing path alone, which keeps every wire: it swapped
one cell and the gate passed (setup +3.97 ps, hold +4.25 ps at FF, clock slew at most 56.3 ps at SS). The run reached
GDS. Its full sign-off run (`signoff run signoff/acb_top.toml --record`, started on these databases) found two nets
open on M1 after the full reroute (`_12173_`, `net5844`), which fail LVS and the parasitics check and which neither
the router's markers nor the ECO gate show; slack, data slew and clock slew (with port skew, the clocks check) now pass there, and their pending rows are gone. The
flat clock script on run top-9 passes insertion (568.1 ps against 595 ps) and setup (+4.0 ps) and misses skew
(151.2 ps), hold (-1.0 ps at FF on 8 SRAM write-data endpoints) and parasitics (the two open nets). The figures in
the table below are still run top-7's except where a row names run top-9.

Run top-7's open items:

- The top is not signed off: its full sign-off run passed 26 checks and left three open, each on its pending row:
  hold (-0.15 ps at SS on 1 endpoint, -0.83 ps at FF on 2), clock slew at TT (7 of 9,272 pins over 60 ps, worst
  69.2 ps) and data slew (31 pins over 320 ps at SS, worst 342.5 ps; 2 at TT and FF).
- The routed ECO runs twice: the first round (clock buffers sized on the extracted wires, data slew, setup and hold
  repair, 1,578 hold buffers) left 391 markers of the router's own after its route stalled; the second round
  (79 hold buffers) routed 189 nets to 0 markers. No repair runs on the second round's wires.
- The top's tree: the rebuild's tree stage left the registers 127.7 ps apart (47.3 ps in run top-5), and the routed
  wires spread them to 184.4 ps; the trunk's routed wires put the partition pins 54 to 85 ps later than the tree
  stage's estimate on M5.
- Flat clock (`make check-flat-clock`, run top-7): insertion 618.6 ps against 595 ps, skew 277.3 ps against 100 ps
  (an SRAM clock at 341.3 ps to a top register at 618.6 ps); flat setup +0.8 ps, flat hold -7.7 ps on 10 endpoints.
  In a trial on run top-5's routed database, taking out three of the trunk's delay buffers brought the partition
  pins to 406.7 to 433.6 ps; that trial's hold repair placed 1,794 buffers and its route stopped on a pin without an
  access point, and the balance's own share of that was not separated, so it stayed out of the committed ECO.
- The trunk budget to the partition pins (250 ps) is missed by design of the current tree, which balances the
  partitions' flops to the top's register tree.
- The cell estimates are not met: the partition is about half its estimate and the top's own logic 2.6 times its
  estimate, with neither padded nor cut.
- The project's cell report (`make check-cells`, run top-7) finds clock-tree dummy loads that are not LVT at both levels
  and two SLVT repair buffers on the top's clock nets.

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

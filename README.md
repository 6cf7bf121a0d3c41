# Piopio-ACB

Piopio-ACB is the eight-link CPRI antenna-carrier bonder of the baseband pooling chip. Each link enters a hardened
partition (`acb_link`) that frames the line, extracts the antenna-carrier containers and moves the samples into the
1.0 GHz core clock. The top (`acb_top`) deskews the links in eight 256x128 SRAMs, aligns them on the hyperframe and
reads eight 32-bit IQ samples a beat onto a 256-bit credit-based bus to the pool fabric. The kit is ASAP7, at SS,
0.63 V and 100 C with 5% OCV for setup and FF for hold.

![Top standard cells by unit, run top-11](runs/acb_top_units.png)

Release 1.0 (tag `v1.0`, runs link-5 and top-10): both levels pass the sign-off command, the hand-off is built and
checked, and the block is not signed off as a whole, because the flat clk_core skew (159.2 ps against 100 ps), the
trunk budget and the clock cells' threshold voltage stay open.

After the release the top's routed ECO stage gained a clock trim on the routed wires (every clock cell LVT, the
partition pins brought into their budget window) and a second hold check with the FF corner alone, with delay cells
for a small miss (the specification, Clocking and floorplan; `runs/top11.rst`). Run top-11, the first run of that
stage, passes the top's full sign-off (SIGNOFF PASS) with its partition pins inside their window, which closes the
trunk budget, and with every top clock cell LVT. The flat skew (159.2 ps) and the partition's dummy loads (not all
LVT) stay open (see Status).

The specification, the interface, the integration notes, the design review and the hand-off release notes are in
`doc/`. Run records are in `runs/`, with the pictures: the clk_core nets by layer (`runs/acb_top_clock_nets.png`, run
top-11), the global route's usage map (`runs/acb_top_congestion.png`, run top-10, whose global route run top-11 kept)
and the partition's GDS (`runs/acb_link_final.png`, run link-4, whose final figures run link-5 repeats).

## Targets and results

Figures come from runs link-5 and top-11. Run link-5 is the partition built by `make` from an empty build folder at
commit 9a038c6 and signed off in the release run (`runs/release.rst`). Run top-11 (`runs/top11.rst`) is run top-10's
top carried on from its routed database by `make`: its ECO stage ran at commit 00891b1, and `make top-signoff` at
commit 0be0d62 went on from that stage's result through fill, the final stage, the GDS and the top's full sign-off;
`make checks` and `make link-gray` then ran on the final databases
of both levels. Figures on SRAM paths rest on the kit's typical-only SRAM model and are estimates.

| Target | Limit | Partition `acb_link` (run link-5) | Top `acb_top` (run top-11) |
|---|---|---|---|
| Setup, clk_core 1000 ps at SS | slack >= 0 | +178.1 ps (sign-off) | +4.9 ps (sign-off, SIGNOFF PASS); +4.9 ps in flat timing |
| Setup, rx_clk 2712 ps | slack >= 0 | passes in sign-off | passes in sign-off |
| Hold at FF (sign-off: every corner) | slack >= 0 | +7.5 ps (sign-off) | +3.8 ps (sign-off, every corner); +3.8 ps in flat timing at FF |
| Crossing bounds, Gray pointers | 600 ps, 150 ps spread | all crossings bounded at 600 ps and pass in sign-off; Gray bits at most 157.6 ps (write) and 186.4 ps (read), spread 61.6 and 78.2 ps (`scripts/gray_pointers.tcl`) | crossings pass in sign-off |
| clk_core insertion, flat | <= 595 ps | 101.6 ps inside the partition (SS, from its view) | 573.6 ps at a top register (`make check-flat-clock`) |
| clk_core skew, flat | <= 100 ps | 29.9 ps inside the partition (SS, final report) | 159.2 ps, from 414.4 ps (early) to 573.6 ps (miss); 111.5 ps in a trial on run top-10, balanced on the routed wires, with timing unrepaired |
| clk_core budget, pin to partition pin | registers' midpoint less 101.6 ps, within 10 ps (specification, Clocking and floorplan) | - | 418.9 to 426.8 ps against 409.8 to 429.8 ps (final report; run top-10: 400.1 to 418.9 ps, a miss) |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 224.3 ps, 68.7 ps (SS, final report) | no rx flops at the top |
| Output rate, eight links at the high rate | >= 5,529 Msps | 5,529.6 Msps (bench `workload`) | same bench |
| Read latency | <= 5 cycles | - | 4 pipeline edges (RTL assertion); credit to `pool_valid` 6 cycles at the ports |
| Cells (estimates) | 22,000, 16,000, 192,000 | 11,707 at EB_DEPTH 24 (13,218 in the final database) | 41,712 of its own at synthesis, 49,160 in the final database |
| SLVT share | <= 35% of cells | 10.4% | 7.4% in the final database (`make check-cells`) |
| Static IR drop | 0.5% partition, 2.5% top | 0.21% | 1.45% (sign-off) |
| Starting utilization | 58% | 57.8% | 49.5% in run top-5's final database (not measured again) |
| Global route overflow | 0 | 0 | 0 |
| DRC, LVS | no class beyond a stock block's | DRC and LVS pass in sign-off | DRC and LVS pass in sign-off; 0 router markers |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | 27 of 30, 20 of 20 (sign-off) |
| Coverage | 90% of lines and branches | 99.3% lines, 99.2% branches | 98.7% lines, 98.1% branches (sign-off) |

## Status

The design is not signed off: both levels pass the sign-off command, but the project's flat clock script misses the
flat skew, and two more items stay open (below).

The RTL is frozen at commit adcece3, the last commit that changed `rtl/`. A later RTL change needs a reason from a
report, a review or a failing test.

Signed off by the sign-off command:

- The partition, run link-5: SIGNOFF PASS (28 checks passed, record within its bounds on all 17 figures), in the one
  `make signoff` run from a clean checkout of release 1.0 (`runs/release.rst`).
- The top, run top-11: SIGNOFF PASS (30 checks passed, record within its bounds), with setup +4.9 ps, hold +3.8 ps
  at FF, static IR drop 1.45% and 76.3 mW, from `make top-signoff` at commit 0be0d62 in the checkout with its build
  cache (`runs/top11.rst`), and SIGNOFF PASS again (29 passed, lock not applicable outside the working folder) in a
`make signoff` from a clean checkout of commit 546bb46 with `build/` linked to the build cache, which rebuilt nothing.

On run top-11's and run link-5's final databases, `make checks` and `make link-gray` (and the same scripts in that
clean checkout's `make signoff`, with `make check-flat-clock` run after it) passed the Gray pointer script
(16 checks), the four-state reset simulation (39), the scan shift of the partition (6) and through all 37 chains from
the top's pins (72), and the floorplan check (26). They failed on the cell report (1 miss) and the flat clock script
(skew), both below; the flat clock script's setup (+4.9 ps at SS) and hold (+3.8 ps at FF) pass.

Release 1.0 (tag `v1.0`) is runs link-5 and top-10: `make signoff` in one piece from a clean checkout, the release
runs (`signoff run signoff/NAME.toml --release`) with SIGNOFF PASS at both levels, and the hand-off from those two
final databases, with its check in plain sta agreeing with sign-off's worst setup and hold to 0.000 ps in both modes
at SS and FF (`runs/release.rst`). The hand-off and the release runs have not been made again from run top-11.

Closed as well: the specification, interface, integration notes and design review; the full RTL of both levels; the
reference model and the self-checking testbench with the mutant and coverage bars met; constraints for both modes at
both levels; both levels from synthesis to GDS in one `make` from an empty build folder, at pinned thread counts
(partition six threads, top ten); the top's routed ECO as one scripted stage with a gate and a failing stop; flat
timing, which now times each corner in a run of its own and passes setup and hold (`runs/top10_flat.rst`); the
project's own check scripts, each seen to fail on a bad input; CI with coverage.

Open, each on a row of `signoff/pending` with its figure and cause:

- Flat clk_core skew: 159.2 ps against 100 ps (`make check-flat-clock`, runs top-10 and top-11), from a register of
  the read path's alignment logic at 414.4 ps (early) to a read-path register at 573.6 ps (run top-11). Three designs
  were tried: the trunk of run top-7 (277.3 ps), the distribution of runs top-8 to top-10 balanced at the tree stage
  (151.2 ps in run top-9, 159.2 ps in run top-10), and that distribution balanced again on run top-10's routed wires
  (a trial, 111.5 ps, the best, with setup -52.3 ps and hold -14.5 ps left unrepaired; `runs/top10_flat.rst`). With
  the constraints' 5% derate, the early arrival at a sink is about 0.875 of its late one, so at the trial's earliest
  sink (545.8 ps late) the derate takes about 68 ps of the 100 ps, and the late arrivals of all 14,252 sinks must lie
  within about 32 ps. The measure takes no credit for the part of the tree that two sinks share. The late arrivals
  alone spread over 104.3 ps in run top-10 and over 43.3 ps in the trial. Run top-11's trim moved only the partition
  pins, so its skew is run top-10's. The top rebuilt on run link-6's views (run top-12, not signed off) read 143.0 ps on a trial of its
  routed ECO result (`runs/top12.rst`), its registers' late arrivals spread over 88.6 ps.
- Cell report (`make check-cells` on runs link-5 and top-11): the partition's clock tree dummy loads are not all LVT
  (112 of 169). Every clock cell of the top is LVT since run top-11. A partition stage that swaps the dummy loads is
  built and signed off at the partition (run link-6, `runs/link6.rst`), but the top has not yet been signed off on
  its views, so it is not in the default flow. The top rebuilt on them (run top-12, `runs/top12.rst`, on branch
  `next`) failed its routed ECO stage after the clock trim's round: 3 register clock pins at 58.2 ps against the
  stage's 58 ps at SS (sign-off's limit is 60 ps at TT) and 5 port hold endpoints under the stage's margin. The stage
  now has a clock slew finishing step; started again, it ended clean, and fill, the final stage and the GDS followed
  (final report: setup +12.9 ps, hold +4.7 ps at FF). The top's sign-off on it had not been read at this commit.
- The cell estimates are not met: the partition is about half its estimate and the top's own logic 2.6 times its
  estimate, with neither padded nor cut.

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

# Piopio-ACB

Piopio-ACB is the eight-link CPRI antenna-carrier bonder of the baseband pooling chip. Each link enters a hardened
partition (`acb_link`) that frames the line, extracts the antenna-carrier containers and moves the samples into the
1.0 GHz core clock. The top (`acb_top`) deskews the links in eight 256x128 SRAMs, aligns them on the hyperframe and
reads eight 32-bit IQ samples a beat onto a 256-bit credit-based bus to the pool fabric. The kit is ASAP7, at SS,
0.63 V and 100 C with 5% OCV for setup and FF for hold.

![Top standard cells by unit, run top-12](runs/acb_top_units.png)

Release 1.1 (tag `v1.1`, runs link-6 and top-12): both levels pass the sign-off command in one `make signoff` from a
clean checkout and in the release runs, the hand-off is built and checked, and every project script passes but the
flat clock script, so the block is not signed off as a whole: the flat clk_core skew (143.0 ps against 100 ps) stays
open. Release 1.0 (tag `v1.0`, runs link-5 and top-10) had the trunk budget and the clock cells' threshold voltage
open as well.

Since release 1.1 the RTL has changed. Tests at the block's and the partition's ports found six faults: a new
alignment by itself lost the places of links earlier than its first link, two advances of a link between its reads
counted as one, a slow-filling link readmitted near the late end of its window was dropped by blocking at every
hyperframe and never flagged, the collection accepted hyperframe words up to 4,476 cycles apart, `SYNC_LOSSES` counted
an rx reset, and the enable handshake acknowledged a withdrawn request after an rx reset. Each is mended, with a bench
run that fails on the RTL before the mend. Six reviews of the changed plan followed (the design review, from "Review
of the alignment, scheduler and handshake mends" on), and each case that they mended in the RTL has a run that fails
before its mend. The readmission rules changed most. A lost link is readmitted from 32 cycles before its due time,
whatever the reserve, so that a link whose rate changes can rejoin. A readmitted link whose start word is not written
by the due time, or that is lost by its wait limit or by blocking in its first hyperframe, is flagged for realignment.
A flagged link that stays locked waits for a full realignment. A flagged link that loses sync, is held in rx reset or
is disabled loses its flag and its kept delay, and is readmitted when it locks again inside its bounds, so a link
whose `rx_clk` stopped and runs again in its place comes back (run `clock_return`). A new alignment by itself takes
only links that keep a delay, with the delays that they had when it started. Four findings stay open: a link
readmitted later than its place can hold the beats of its first hyperframe up to its wait limit, and the start beats
keep that slip (the design review, P1); a link flagged for holding up the beats can do so again after each sync loss
(F2); a flag clears while a failing full realignment waits for its link (F3); and a delay measured from a stopped
framer's late word inside the bounds stays kept after the sync loss that follows (F6).

On the current RTL every top run of the default list passes with seeds 1 to 5, and the sign-off command's function
checks pass at both levels. The partition of the current RTL (run link-7, `runs/link7.rst`) passes its full sign-off.
No layout of the top from the current RTL has finished. The last finished layout of the top is run top-12, built on
run link-6 from the RTL of release 1.1 (commit adcece3), so the top's layout figures below are run top-12's, and the
block is not signed off at the current commit. That layout still carries the four top faults above that release 1.1
had (the lost places of earlier links, the two advances counted as one, the slow-filling link dropped unflagged and
the collection time-out), and run link-6 the partition's two. The mend of the readmission of a link whose `rx_clk`
stopped and ran again in its place (commit c6808f8, run `clock_return`) mends a fault of a rule made after release
1.1 (commit c0d538a) and is not laid out in any finished top.

Since release 1.0, the top's routed ECO stage trims the clock on the routed wires (every clock cell LVT, the partition
pins brought into their budget window), checks hold with the FF corner alone and mends small misses with finishing
steps (the specification, Clocking and floorplan; `runs/top11.rst`). The partition gives every clock cell, its tree's
dummy loads included, its LVT twin after fill (run link-6, `runs/link6.rst`), and the top built on those views (run
top-12, `runs/top12.rst`) passes the top's full sign-off with its partition pins inside their window, and the cell
report passes at both levels. The trunk budget and the clock cells' threshold voltage are closed; the flat skew
(143.0 ps) stays open (see Status).

The specification, the interface, the integration notes, the design review and the hand-off release notes are in
`doc/`. Run records are in `runs/`, with the pictures of run top-12: the clk_core nets by layer
(`runs/acb_top_clock_nets.png`), the global route's usage map (`runs/acb_top_congestion.png`), and the partition's GDS
(`runs/acb_link_final.png`, run link-7).

## Targets and results

Figures come from runs link-6 and top-12, both built by `make` from synthesis on the committed files and both of the RTL
of release 1.1; the mutant and coverage rows give the current RTL's figures as well. Run link-6 is run link-5's
partition flow with its clock cells given their LVT twins after fill (commit 3c06718). Run top-12 is the top synthesized
against run link-6's views; its routed ECO stage ended at commit 7c37604, and `make top-signoff` at that commit went on
through fill, the final stage, the GDS and the top's full sign-off; `make link-gray checks` then ran on the final
databases of both levels at commit f234e7e. Figures on SRAM paths rest on the kit's typical-only SRAM model and are
estimates.

| Target | Limit | Partition `acb_link` (run link-6) | Top `acb_top` (run top-12) |
|---|---|---|---|
| Setup, clk_core 1000 ps at SS | slack >= 0 | +178.1 ps (sign-off) | +12.9 ps (sign-off, SIGNOFF PASS); +12.9 ps in flat timing |
| Setup, rx_clk 2712 ps | slack >= 0 | passes in sign-off | passes in sign-off |
| Hold at FF (sign-off: every corner) | slack >= 0 | +7.5 ps (sign-off) | +4.7 ps (sign-off, every corner); +4.7 ps in flat timing at FF |
| Crossing bounds, Gray pointers | 600 ps, 150 ps spread | all crossings bounded at 600 ps and pass in sign-off; Gray bits at most 157.6 ps (write) and 186.4 ps (read), spread 61.6 and 78.2 ps (`scripts/gray_pointers.tcl`) | crossings pass in sign-off |
| clk_core insertion, flat | <= 595 ps | 101.5 ps inside the partition (SS, from its view) | 554.6 ps at a top register (`make check-flat-clock`) |
| clk_core skew, flat | <= 100 ps | 30.0 ps inside the partition (SS, final report) | 143.0 ps, from 411.6 ps (early) to 554.6 ps (miss); 111.5 ps in a trial on run top-10, balanced on the routed wires, with timing unrepaired |
| clk_core budget, pin to partition pin | registers' midpoint less the partition's insertion from its view (101.5 ps in run link-6's), within 10 ps (specification, Clocking and floorplan) | - | 410.0 to 415.4 ps against 398.8 to 418.8 ps (final report) |
| rx_clk insertion and skew | <= 350 ps, <= 80 ps | 224.3 ps, 68.7 ps (SS, the flow's final clock report, which judges nothing); run link-7: 223.3 ps, 68.7 ps (`make link-rx-clock`) | no rx flops at the top |
| Output rate, eight links at the high rate | >= 5,529 Msps | 5,529.6 Msps (bench `workload`) | same bench |
| Read latency | <= 5 cycles | - | 4 pipeline edges (RTL assertion); credit to `pool_valid` 6 cycles at the ports |
| Cells (estimates) | 22,000, 16,000, 192,000 | 11,707 at EB_DEPTH 24 (13,218 in the final database) | 41,712 of its own at synthesis, 49,149 in the final database |
| SLVT share | <= 35% of cells | 9.8% | 7.4% in the final database (`make check-cells`) |
| Clock cells LVT | every clock cell | 389 clock cells and 169 dummy loads, all LVT (`make check-cells`) | 1,702 clock cells, all LVT (`make check-cells`) |
| Static IR drop | 0.5% partition, 2.5% top | 0.21% | 1.45% (sign-off) |
| Starting utilization | 58% | 57.8% | 49.5% in run top-5's final database (not measured again) |
| Global route overflow | 0 | 0 | 0 |
| DRC, LVS | no class beyond a stock block's | DRC and LVS pass in sign-off | DRC and LVS pass in sign-off; 0 router markers |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (current RTL: the same) | 27 of 30, 20 of 20 (sign-off; current RTL: the same, 26 of 30 by the design's own bench) |
| Coverage | 90% of lines and branches | 99.3% lines, 99.2% branches (current RTL: the same) | 98.7% lines, 98.1% branches (sign-off; current RTL: 99.5%, 99.0%) |

## Status

The design is not signed off. The RTL changed after runs link-6 and top-12. Run link-7, the partition of the changed
RTL, passes its full sign-off with the current top RTL. No layout of the top from the changed RTL has finished (see
Open). On the RTL of release 1.1, both levels passed the sign-off command and every project script but one passed;
the flat clock script misses the flat skew (below).

The RTL's logic last changed at commit c6808f8, and the partition's at fac8c3d. Every logic change since adcece3
mends a fault that a bench run shows failing on the RTL before it (`tb/README.rst` lists the runs). Commit 29a10fd
added an assertion alone to the register block's core half: the partition select `csr_target` never changes on the
edge into CSR_READ, which holds the two setup cycles that the top's constraints now give the select's paths into the
CSR read-back register (`runs/top18.rst` gives the reason and the bad input that fails it). A later RTL change needs
a reason from a report, a review or a failing test.

On the current RTL, the sign-off command's lock, design, bench, coverage and mutant checks pass at both levels. The
top bench has 29 runs in its default list, the twelve of the design's bench entry and seventeen in an extra bench of the
top's configuration, and two more runs that fail on the current RTL, the listed misses of design review findings F2
and F3 (`tb/README.rst`); the partition bench has three. Every run of the default list passes with seeds 1 to 5. The
top's bench, coverage and mutant checks at commit 29a10fd gave 99.5% of lines, 99.0% of branches and 27 of 30 mutants
(26 by the design's own bench, 20 of 20 control; survivors 12, 13 and 25), as at commit bb8fc2a. Run link-7's full sign-off at
commit 8d5b77c gave the partition's 99.3%, 99.2%, 29 of 30 and 20 of 20. The top synthesizes to 42,804 cells of its
own against run link-7's views (run top-14's synthesis at commit c6808f8).

Signed off by the sign-off command on the current RTL:

- The partition, run link-7: SIGNOFF PASS (27 checks passed) at commit 8d5b77c, setup +174.8 ps and hold +4.3 ps at
  FF (a port path whose budget follows the tree; run link-6 had +178.1 ps and +7.5 ps), static IR drop 0.26%, its
  figures now in `runs/signoff.csv` (`runs/link7.rst`). Rebuilt by `make` from an empty build folder on four new
  machines, it gave the same final report each time and SIGNOFF PASS again (28 checks passed) at commits e0b4109,
  299a4cd, 484023b and 29a10fd.

Signed off by the sign-off command, on the RTL of release 1.1:

- The partition, run link-6: SIGNOFF PASS (28 checks passed), setup +178.1 ps and hold +7.5 ps at FF, static IR drop
  0.21% (`runs/link6.rst`).
- The top, run top-12: SIGNOFF PASS (30 checks passed, record within its bounds), with setup +12.9 ps, hold +4.7 ps
  at FF, static IR drop 1.45% and 76.1 mW, from `make top-signoff` at commit 7c37604 in the checkout with its build
  cache (`runs/top12.rst`); its figures are in `runs/signoff.csv`.

On run top-12's and run link-6's final databases, `make checks` and `make link-gray` passed the Gray pointer script
(16 checks), the four-state reset simulation (39), the scan shift of the partition (6) and through all 37 chains from
the top's pins (72), the floorplan check (26) and the cell report (9). They failed on the flat clock script (skew),
below; its insertion (554.6 ps), setup (+12.9 ps at SS) and hold (+4.7 ps at FF) pass.

Release 1.1 (tag `v1.1`) is runs link-6 and top-12 (`runs/release11.rst`): `make signoff` in one piece from a clean
checkout of commit 8877d91 with `build/` linked to the build cache, which rebuilt nothing and gave the verdicts and
script results above (SIGNOFF PASS at both levels, the flat skew the only miss); the release runs (`signoff run
signoff/NAME.toml --release`) at commit 33a1e86 with SIGNOFF PASS at both levels and the locked files compared; and
the hand-off from the two final databases, whose check in plain sta agrees with sign-off's worst setup and hold to
0.000 ps in both modes at SS and FF. Release 1.0 (tag `v1.0`) was made in the same way from runs link-5 and top-10
(`runs/release.rst`).

Closed as well: the specification, interface, integration notes and design review; the full RTL of both levels; the
reference model and the self-checking testbench with the mutant and coverage bars met; constraints for both modes at
both levels; both levels from synthesis to GDS in one `make` from an empty build folder, at pinned thread counts
(partition six threads, top ten), as runs link-5 and top-10 were built (run top-12 was built by `make` from synthesis,
but its routed ECO stage was started again at later commits after it had stopped on a script fault or a failing gate;
the partition was built again from an empty folder at commit 3a74108 and gave run link-6's final report, netlist, DEF
and SPEF exactly, `runs/link6.rst`; the top, built again so at commit afda98c, gave run top-12's results exactly up to
and including the clock trim of its routed ECO stage, and has not yet been run to its end, so one `make` of the top
from an empty folder is not complete, `runs/top12.rst`); the top's
routed ECO as one scripted stage with a gate and a failing stop; a gate ahead of detailed routing
(`make top-clock-gate`), which runs the flat clock script at the tree stage and on the global routes' parasitics with
its limits tightened to the specification's aim and stops the route on an insertion over it, on overflow or on a run
that did not finish (while the flat skew is pending, a skew over the aim is waived up to the pending figure plus
10 ps; on run top-12 it passed with 483.2 ps and 559.8 ps of insertion, `runs/top12.rst`); the trunk budget
(partition pins inside their window since run top-11); every clock cell LVT at both levels (run top-12); flat timing, which times each corner in a run of
its own and passes setup and hold (`runs/top10_flat.rst`); the project's own check scripts, each seen to fail on a bad
input; CI with coverage.

Open, on a row of `signoff/pending` with its figure and cause:

- Flat clk_core skew: 143.0 ps against 100 ps (`make check-flat-clock`, run top-12), from a register of the read
  path's alignment logic at 411.6 ps (early) to a deskew register at 554.6 ps. Three designs were tried: the trunk of
  run top-7 (277.3 ps), the distribution of runs top-8 to top-12 balanced at the tree stage (151.2 ps in run top-9,
  159.2 ps in runs top-10 and top-11, 143.0 ps in run top-12), and that distribution balanced again on run top-10's
  routed wires (a trial, 111.5 ps, the best, with setup -52.3 ps and hold -14.5 ps left unrepaired;
  `runs/top10_flat.rst`). With the constraints' 5% derate, the early arrival at a sink is about 0.875 of its late
  one, so at the trial's earliest sink (545.8 ps late) the derate takes about 68 ps of the 100 ps, and the late
  arrivals of all 14,252 sinks must lie within about 32 ps. The measure takes no credit for the part of the tree that
  two sinks share. In run top-12 the top's registers' late arrivals spread over 88.6 ps (466.0 to 554.6 ps), and the
  partitions' flops lie at 516.4 to 533.9 ps. The global routes' parasitics read the same tree at 144.9 ps of skew
  and 559.8 ps of insertion, within 5.2 ps of the routed figures, so the routed skew is known before detailed routing.
  There, single branches spread their registers over up to 72.3 ps, because the leaf nets route mostly on M2 to M4 at
  about 4.4 times the wire resistance that the tree was built on. A trial tree built on the leaf nets' figure spread
  them no less (`runs/top12.rst`).

Open, and not a pending row, since the sign-off command has not yet judged the new layouts:

- A link readmitted later than its aligned place (the design review, P1, serious in the review). It keeps less
  headroom than the alignment gave it, so where its table needs the reserve for a later word, the beats of its first
  hyperframe can wait for that word up to its wait limit without a loss, and the hyperframe-start beats keep the slip
  until the next full realignment. The specification states it. A floor that takes each table's own reserve would
  avoid it, but needs a reserve register for each link, and the floor of `32 + R` turned away a link whose rate
  changes (M11). No run covers the case.
- The clock gate split of the top's tree stage. The mends of the copies' review (the design review, Review of the
  clock gate copies, C1 to C6) and of two reviews of the changed rule (Review of the changed clock gate split) are in
  the tree stage and its repair stage: every gate and copy is placed at its registers' centre before the taps are
  chosen, and the copies' shared enables are buffered after the tree. No routed top carries them yet. Open and minor:
  the span is measured in x only (C3, S8), a cut is chosen one at a time, so a group can stay over 60 um where four
  could meet it (T1, reported when it happens), the keep-out move looks only along x and y (T3), and a copy's name
  follows its gate's enable driver (T6).
- The top of the current RTL. Run top-14 (`runs/top14.rst`) stopped in its routed ECO stage: every new route put four
  to nine pins back over the slew limit, and the step that sized their drivers did not route clean. Run top-15
  (`runs/top15.rst`), with the mended tree stage and slew aims 20% under the kit's limit at the global route stage
  (10% at placement and in the routed ECO's rounds), stopped in its global route stage on four nets whose routes
  missed drivers that hold repair's legalization had moved. The global route stage now locks every placed cell
  during hold repair, and routes again any net that the estimate finds off a pin, by moving the pin's cell 40 sites
  in one incremental route and back in a second (`make top-missing-routes-case` shows the check finding such nets
  and the mend leaving none). Runs top-16 (`runs/top16.rst`, commit 299a4cd) and top-17 (`runs/top17.rst`, commit
  484023b), each built by `make top-gds` with the partition on a new machine, left no net off its route, passed the
  flat clock gate and ended detailed routing with 0 markers, 0 antenna violations and no unrouted net; their setup
  misses after global routing were on the CSR read-back register (-82.1 ps and -15.9 ps at SS). Run top-16's routed
  ECO's first round left setup at -22.3 ps at SS, hold at -6.2 ps at FF, two slew pins and 76 register clock pins
  over the gate's 58 ps, with 0 router markers; run top-17 stopped in that round. The read-back register takes the
  partitions' read data through the select `csr_target` two states after the select is set, and the select's round
  trip to the partitions and back was the worst of its paths by about 108 ps on a placed top; the constraints now
  give those paths two cycles for setup, held by an RTL assertion (commit 29a10fd). Run top-18 (`runs/top18.rst`,
  commit 29a10fd) is the top with that exception, built by `make top-gds` after the partition on a new machine. Its
  global route stage left setup at -69.4 ps on one endpoint, a read-data path from `u_link2` that keeps its one
  cycle, and hold at -0.1 ps at FF, with no net off its route; the flat clock gate passed, and detailed routing
  ended with 0 markers, 0 antenna violations and no unrouted net in 28 minutes. The routed ECO's first round left
  setup at -21.3 ps at SS, now on the read scheduler's `next_entry` (a register clocked 77.6 ps before its source,
  with a delay cell of the round's hold repair on the path), hold at -12.5 ps at FF, no slew pin and 127 register
  clock pins over the gate's 58 ps, with 0 router markers. Its second round left setup at -11.5 ps at SS, hold at
  -0.04 ps at FF (14 endpoints under the gate's 1 ps margin), no slew pin, no register clock pin over 58 ps and 0
  router markers; its third round had started when these figures were taken. The routed ECO's
  result, fill, the final stage, the GDS, the top's full sign-off, the project's scripts on it, the hand-off views
  and the pictures are still to come, so `make signoff` has not yet run to its end on the current RTL, and the
  README's top figures stay run top-12's. The trials of run top-14's slew misses (`make top-trial-slew-vt` and `make
  top-trial-slew-keep-guides`, under `flow/acb_top/trials/`) read that run's third ECO round and ran at commit
  184d15f. No flow stage, `make` or CI runs them.
- The rx_clk insertion and skew check (`make link-rx-clock`, in `make signoff`) reads the final partition's netlist
  and extraction at SS with the constraints' derates and fails above 350 ps or 80 ps. On run link-7 it passed with
  223.3 ps and 68.7 ps, and on its bad input (`make link-rx-clock-case`, the five clock buffers in front of a framer
  flop swapped for the kit's weakest hold buffer) it failed both items, with 524.4 ps and 350.5 ps
  (`runs/link7.rst`). Run link-6's 224.3 ps and 68.7 ps in the table are from the flow's clock report, which prints
  the figures and judges nothing.
- The top's static crossing entry now names only the partitions' tied read-data bits 30 to 24. The top's sign-off has
  not run since, so it is not yet shown to pass with it.

Not met, and not a pending row: the cell estimates. The partition is about half its estimate and the top's own logic
2.6 times its estimate, with neither padded nor cut.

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

Top run to GDS
==============

This run (top-5) rebuilt both levels from the committed files on an empty build folder: the partition at the flow of
run link-3, then the top with the flow as committed in 6f78557, at six threads a level. The figures below are from
that run's logs and reports.

Partition
---------

The partition's flow gave the same databases as run link-3: its full sign-off run again gave SIGNOFF PASS
(27 passed; setup +178.1 ps at SS, hold +7.5 ps at FF, IR and power as recorded, the record check within 2% of
``runs/signoff.csv`` on all 17 figures). Its Gray pointer check (``make link-gray``) read 157.6 ps and 186.4 ps at
most, spread 61.6 ps and 78.2 ps; its scan shift (``make check-scan-link``) passed all four chains; the four-state reset
simulation (``make check-reset``) passed 39 outputs.

Clock tree
----------

The tree stage gave exactly the figures of run top-4 (same placed database, same thread count)::

    report: 4_1_cts clk_core slow registers latency_ps 496.7 to 544.1 mean 513.6 skew_ps 47.3
    report: 4_1_cts clk_core slow partition pins latency_ps 410.5 to 411.1 skew_ps 0.6
    report: 4_1_cts clk_core slow SRAMs latency_ps 504.0 to 575.3
    report: 4_1_cts setup slow clk_core   WNS     12.7 ps TNS        0.0 ps failing 0 of 20336
    report: 4_1_cts hold fast clk_core   WNS     -3.2 ps TNS      -51.4 ps failing 115 of 20336

Global route
------------

The global route stage of run top-4's flow did not repeat run top-4's figures from the same tree: its repair left
+6.9 ps of setup and hold met, but the legalization after it, with every cell free, shifted cells over the whole top
(5,303 um in all, 23.7 um at most) to make room for 901 hold buffers, the incremental route then routed 27,073 nets
anew, and timing fell to -132.6 ps setup (35 endpoints) and -68.3 ps hold (322 endpoints). That database was not
routed further. The stage now locks every cell that the repair neither added nor resized around the legalization, as
the routed ECO stage already did; 1,109 cells were legalized and 1,431 nets routed anew::

    report: 5_1_global_route setup slow clk_core   WNS    -29.8 ps TNS      -34.3 ps failing 2 of 20336
    report: 5_1_global_route hold fast clk_core   WNS     -0.5 ps TNS       -0.5 ps failing 2 of 20336
    report: 5_1_global_route hold fast rx_clk7    WNS    -30.3 ps TNS      -46.2 ps failing 3 of 76
    report: 5_1_global_route cells 54679 cell_area_um2 8227
    report: 5_1_global_route route first usage_pct 13.88 overflow 0
    report: 5_1_global_route route incremental usage_pct 13.92 overflow 0

Both setup misses end on the CSR read-back register ``u_regs_core.access_rdata``, whose select gathers the eight
partitions' read data across the top: the worst starts at ``u_regs_core.csr_target[7]`` and passes three buffers on
long wires (``place8558``, ``place8557``, ``wire19182``, 288 ps together) before the select. The rx hold misses are
the rx inputs, whose budget counts from the ideal rx edge (see the README's open items); the routed ECO repairs them.

Detailed route
--------------

The router went from 29,620 violations after its first pass to 8,368, 6,976, 288, 39, 12, 7, 7 and 0, in 38.2
minutes at six threads, with 818,162 um of signal wire and 741,594 vias::

    report: 5_2_route drc_markers 0
    report: 5_2_route antenna_violations 0
    report: 5_2_route unrouted_nets 0

Routed ECO
----------

On the extracted wires one endpoint missed setup, and one threshold voltage swap brought it to +6.5 ps. Hold repair
found 2,809 endpoints within its 8 ps margin and inserted 335 hold buffers (worst +8.0 ps on the extracted wires of
5_2_route). The repair itself takes out the wires of the nets whose pins it changes, so the stage's own count of
wires to take out read 0 (the partition's stage reads 0 for the same reason); no cell that the repair did not add
moved.

The incremental detailed route then ran two passes (4,653 and 430 violations) and stopped on a pin without an access
point (DRT-1231, ``u_read_path.u_align.operand_time[6]/SI``), a flop that the repair did not touch. The stage then
took out every signal wire and routed the whole top again on the guides of the incremental global route.
The full reroute took 35.5 minutes and did not converge: 30,663 violations after its first pass, then 8,577, 7,593,
783, 360 and 341, where it stayed for the remaining fifteen passes::

    report: 5_3_hold rerouted_nets 54316
    report: 5_3_hold full_reroute 1
    report: 5_3_hold drc_markers 341

The 341 markers are shorts (139), metal spacing (80, many of them to the VDD and VSS rails), end-of-line keep-out
(94), end-of-line spacing (22) and cut spacing (6), on M2 to M5. They lie in the middle of the top (x 170 to 340 um,
y 10 to 100 um), the read path and stripe table, where the 335 hold buffers went; the first detailed route of the
same placement without those buffers, on the first global route's guides, reached 0. This database was taken on to
fill, the final extraction and GDS as it is, so that the full sign-off run could judge it.

Final report
------------

The final stage's report on the extracted wires of the ECO's route (``flow/acb_top/final.tcl``)::

    report: 6_final setup slow clk_core   WNS     -8.0 ps TNS       -8.0 ps failing 1 of 20336
    report: 6_final hold fast clk_core   WNS      2.0 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final hold fast cfg_clk    WNS     14.2 ps TNS        0.0 ps failing 0 of 213
    report: 6_final hold fast rx_clk4    WNS      5.1 ps TNS        0.0 ps failing 0 of 76
    report: 6_final setup slow path_delay WNS    706.1 ps TNS        0.0 ps failing 0 of 102
    report: 6_final cells 57228 cell_area_um2 8450
    report: 6_final clk_core slow registers latency_ps 470.9 to 602.7 mean 514.3 skew_ps 131.8
    report: 6_final clk_core slow partition pins latency_ps 479.7 to 504.0 skew_ps 24.2
    report: 6_final clk_core slow SRAMs latency_ps 500.1 to 534.9

The clock figures moved from the tree stage's (registers 496.7 to 544.1 ps, partition pins 410.5 to 411.1 ps): the
clock nets were routed again in the full reroute, and these figures come from their extracted wires where the tree
stage's came from wires estimated at M5's resistance. The cause of the 131.8 ps register spread has not been read
from the paths yet.

The GDS (``make top-gds``) and its picture (``runs/acb_top_final.png``, drawn by ``flow/acb_top/picture.py``) were
written from this database; in the picture the top's own area shows as one flat colour, and only the partitions and
the SRAM outlines stand out, so it tells little of the top's routing.

Sign-off run
------------

``signoff run signoff/acb_top.toml`` with every check but drc, both modes, every corner (``--out
build/signoff/top_nodrc``, configuration as committed in 6f78557 plus a patience of 3), on the GDS above: SIGNOFF
FAIL, 23 passed, failed crossings, lvs, slack, clocks, electrical and record; frozen, antenna, rebuilt and faults not
applicable. Its figures line::

    figures: bench_output_msps=5529.6 bench_latency_cycles=6 synth_cells=41696 die_area_um2=91361
    core_area_um2=89859 cell_area_um2=8449.7 wire_length_um=8.1919e+05 power_mw=75.546 period_ns=1
    setup_slack_ns=-0.008047 hold_slack_ns=0.001983 timed_endpoints=42356 exceptions=10 excepted_endpoints=408

The misses, each a row of ``signoff/pending``::

    FAIL  slack      setup/func/SS: -0.008047 ns, u_read_path.u_sched.under_way to
                     u_read_path.u_sched.next_entry[47]; 1 of 20835 endpoints
    FAIL  electrical slew/func/SS: 94 pins over; worst _37564_/Y 0.4301 ns (at most 0.32); 5 at TT and FF
    FAIL  clocks     slew/func/TT: 142.11 ps (at most 60), u_deskew6.start_pointer[5]/CLK; 366 of 9272 pins over
    FAIL  lvs        shorts: 8 shorts: csr_rdata[248] to csr_rdata[249] to csr_rdata[250] to csr_rdata[251], ...
    FAIL  crossings  unlisted/func: 158 crossings with no [[crossing]] entry
    FAIL  record     runs/signoff.csv has no row for acb_top

IR drop passed at 1.44% on VSS and 1.15% on VDD (limit 2.5%) from the 60 feed points a net; power was 75.5 mW;
mutants 26 of 30 and 20 of 20; coverage 98.9% of lines and 98.3% of branches; gatesim, equiv and rtl passed on the
final netlist.

The LVS shorts come from the partition: its netlist drives csr_rdata[24] from one TIELOx1 and assigns bits 25 to 31
from it, so the eight ports are one net inside the partition's layout, while the top connects them to eight nets. The
same bits have no timing arc in the partition's view, which is why the crossings check reads them as asynchronous.

The configuration then got the top's crossing entries (CSR request and done as synchronizers, the reset pins, the
held CSR command and read data as qualified). A crossings run with them (``--only crossings --out
build/signoff/top_crossings``) failed on two items: the 56 crossings from the constant csr_rdata bits above, and the
reset scheme, which takes the partitions' reset pins for loads that are no flip-flop, since the check does not look
inside a hardened block (a 'tool:' row; the partition's own crossings check passed those resets).

The DRC deck ran on the same GDS in a run of its own (``--only drc --out build/signoff/top_drc``, three cores, 2,277
s): PASS, 3 of 3 items. Its notes: the deck ran on 191 of the die's 954 windows (``--seed`` draws others); 140,788
markers lie in 16 rules that stock blocks break too, and are not judged; the SRAMs, which have no layout, were taken
as their LEF pins. Most of those markers are via-enclosure rules (V2.M3.AUX.2 to V6.M7.AUX.2), M4.S.5, LIG.S.4-5 and
M5.S.5, counted from the windows' raw reports while the run went on.

So every check of the top has run on this GDS, in two runs: drc in one, all others in the other. No single run with
every check, and so no ``--record`` row, exists yet.

Flat clock and flat timing
--------------------------

``make check-flat-clock`` on the final netlists and extractions of both levels (``scripts/flat_clock.tcl``)::

    flat_clock: figure acb_top flop sinks 9180 late_arrival_ps 470.9 to 602.7
    flat_clock: figure acb_top sram sinks 8 late_arrival_ps 500.1 to 534.9
    flat_clock: figure u_link4 flop sinks 633 late_arrival_ps 627.5 to 639.5
    flat_clock: MISS insertion: latest clk_core arrival 639.5 ps at u_link4/u_register_slice.wdata_low_q[3]/CLK, limit 595 ps
    flat_clock: MISS skew: 228.6 ps from the earliest early arrival 410.9 ps at u_deskew1.g_entry[0].word[33]/CLK
                to the latest 639.5 ps, limit 100 ps
    flat_clock: MISS setup_clk_core: worst slack -11.8 ps at SS, u_regs_core.access_rdata[0]/D, 4 failing endpoints
    flat_clock: MISS hold_clk_core: worst slack -3.6 ps at FF, u_link4/u_core_half.frame_count_q[2]/D, 1 failing endpoint

The partitions' flops come at 596 to 640 ps, because the partition pins now see 480 to 504 ps on the rerouted trunk
(411 ps at the tree stage). The early run of the same script on this run's global route (wires estimated from
placement) read insertion 575.3 ps (pass) and skew 142.6 ps.

Cell report
-----------

``make check-cells``: SLVT 6.9% of the top's 57,228 cells and 10.4% of the partition's 13,212; every flop LVT; four
repair buffers on the top's clock nets SLVT, and clock dummy loads not all LVT at both levels (405 of 573 at the top,
112 of 169 in the partition); utilization 49.5% at the top (cells, taps and SRAMs over the core); read latency 6
cycles credit to valid.

Next run
--------

- Give each constant output of the partition a tie cell of its own, then rebuild the partition and the top.
- Keep the routed ECO's hold buffers out of the crowded middle, or repair hold at global route with the margin that
  the routed wires need, so that the routed ECO stays small; after any full reroute, repair slew and setup again.
- Read the clock slew misses and the trunk's 70 to 90 ps growth after the reroute before the next tree.

Scan shift
----------

``make check-scan-top`` on the final databases of both levels: 37 chains traced with 9,266 scan flops at the top and
3,055 in the partition, 2,495 cycles shifted in Icarus on every clock, 72 checks, 0 misses, PASS (about 45 minutes).

Views
-----

``make top-views`` wrote the top's LEF, netlist, SDC and, one openroad run a corner, its SS, TT and FF Liberty and
SPEF from the final database. They were not read by any check in this run.

Runs top-6 and top-7: tied partition, top rebuilt, routed ECO on the clock edge
===============================================================================

This run gave the partition a tie cell for each constant output (run link-4), rebuilt the top from synthesis against
the new partition views, and replaced the top's routed ECO. The figures below are from this run's logs and reports
in the build folder; the flow is as committed in d9add84 unless a section says otherwise.

Partition: run link-4
---------------------

Synthesis maps every constant to one tie cell, so the partition drove its constant read-data bits csr_rdata[30:24]
(zero in every register of the link map) from one TIELOx1, and its seven ports were one net inside its layout. The
top's LVS found that as 8 shorts in run top-5. A new stage, ``flow/acb_link/ties.tcl`` (5_4_ties, between the routed
ECO and fill), gives each such port a TIELOx1 and a net of its own on the routed database, legalized with every other
cell locked::

    report: 5_4_ties tie_cells_added 6
    report: 5_4_ties rerouted_nets 1
    report: 5_4_ties drc_markers 0

The stage's detailed route took 18.7 minutes. The partition's views changed only in area (2,195.95 to 2,196.21 um2
in the SS view) and in the clock pin's capacitance and clock-path values (92.778 to 92.795 ps and the like); the LEF
and the FF view came out unchanged.

The partition's full sign-off run on it (``signoff run signoff/acb_link.toml``, both modes, every corner): SIGNOFF
PASS, 27 passed (lvs 7 of 7, crossings 10 of 10, record 17 of 17 within 2% of ``runs/signoff.csv``)::

    figures: bench_output_msps=5529.6 bench_latency_cycles=6 synth_cells=11707 die_area_um2=3054.2
    core_area_um2=2876.6 cell_area_um2=2196.1 wire_length_um=64121 power_mw=2.3138 period_ns=1
    setup_slack_ns=0.17805 hold_slack_ns=0.007503 timed_endpoints=12542 exceptions=10 excepted_endpoints=1896

Gray pointers (``make link-gray``): 16 checks, 0 misses, read pointer bits 108.2 to 186.4 ps, spread 78.2 ps. Scan
shift of the partition's four chains (``make check-scan-link``): 6 checks, 0 misses.

Top crossings
-------------

With the tied partition and two new entries in ``signoff/acb_top.toml`` (the constant bits as static, the
partitions' reset pins as taken into the partitions' own synchronizers), a crossings run on run top-5's top
(``--only crossings``) passed every item; both crossings rows left the pending list.

What run top-5's routed top showed
----------------------------------

Read on run top-5's 5_2_route database and its extraction (scratch scripts, not committed):

- Clock slew. At TT, 364 register clock pins were over 60 ps already after the first detailed route, before any
  ECO, so the clocks miss did not come from the ECO's full reroute. The worst leaves were the tree stage's BUFx4 pad
  buffers with 16 registers: clk_core_pad_0_352 drove its registers with a 148 ps edge at TT (168 ps at SS) on a
  detoured leaf wire. The SS edge was 1.14 to 1.43 times the TT edge on the pads read.
- Register spread. The registers ran from 470.1 to 602.6 ps at SS (skew 132.5 ps against 47.3 ps at the tree
  stage); the 73 registers after 560 ps all hang on six pad buffers with 16 loads each.
- Trunk latency. The partition pins came at 477.1 to 504.0 ps against 410.5 to 411.1 ps at the tree stage. The gain
  is on the trunk: the wire from clk_core_trunk_top to the level-1 buffers took 77.8 ps routed against 28.5 ps
  estimated (its guide runs as a staircase of M5 and M6 jogs between y = 61 and y = 115 um, with no M7), and the
  level-1 buffers, driven by that slower edge, took 71.0 ps against 54.6 ps. Parasitics estimated from the global
  route read the pins at 237.8 to 250.8 ps, so neither estimate predicts the routed trunk.
- Data slew. 481 pins over 320 ps at SS on the first detailed route's extraction (the project's own count, which
  is not sign-off's).

A trial of the new ECO on that database also took out three of the trunk's five delay buffers (23.2 to 23.4 ps each
with their wires), which brought the partition pins to 406.7 to 433.6 ps. That trial's hold repair then placed 1,794
hold buffers, and its incremental route stopped on DRT-1231 at two scan inputs (u_deskew0.g_entry[1].word[30] and
u_read_path.u_align.operand_time[6], the latter the same pin as in run top-5) despite the new cells' one-site
clearance; it was stopped there. The trunk balance was left out of the committed ECO.

Top rebuilt from synthesis
--------------------------

The partition's SS view changed, so the top was rebuilt from synthesis (``make top-gds``, six threads). Synthesis
gave the same 41,712 cells as before; the tree stage did not repeat run top-5's tree::

    top: register tree 356.4 to 507.6 ps, mean 420.1 ps
    top: padded register tree 434.6 to 562.4 ps, mean 461.3 ps, 1171 pad buffers
    report: 4_1_cts clk_core slow registers latency_ps 434.9 to 562.7 mean 463.4 skew_ps 127.7
    report: 4_1_cts clk_core slow partition pins latency_ps 362.3 to 363.0 skew_ps 0.7
    report: 4_1_cts setup slow clk_core   WNS     12.0 ps TNS        0.0 ps failing 0 of 20336
    report: 4_1_cts hold fast clk_core   WNS     -2.3 ps TNS      -64.6 ps failing 121 of 20336

The pad buffers delay early leaves but cannot advance late ones, and this tree's latest leaves came 49 ps after the
97th percentile (507.6 against 458.8 ps), so its register skew stayed at 127.7 ps where run top-5's was 47.3 ps.
Global route (overflow 0)::

    report: 5_1_global_route setup slow clk_core   WNS    -13.6 ps TNS      -21.5 ps failing 5 of 20336
    report: 5_1_global_route hold fast clk_core   WNS     -4.7 ps TNS       -4.7 ps failing 1 of 20336

Detailed route: 30,330 violations after the first pass, then 8,595, 7,262, 534, 91, 10, 6, 6 and 0, in 35.6 minutes.

Routed ECO
----------

``flow/acb_top/hold_eco.tcl`` as committed in e69c139 (d9add84 stopped on a gated branch's buffer whose name holds
escaped brackets). On the extracted wires of the detailed route the tree read::

    report: 5_3_hold_routed clk_core slow registers latency_ps 436.4 to 616.7 mean 483.4 skew_ps 180.2
    report: 5_3_hold_routed clk_core slow partition pins latency_ps 416.8 to 448.2 skew_ps 31.4

- Clock edge: 187 size steps over nine rounds; four drivers stayed over 65 ps at the largest buffer
  (clkbuf_leaf_119_clk_core_regs, clk_core_pad_0_332, clk_core_pad_0_240 and a gated branch's buffer of the stripe
  table) and were split, each half on a BUFx12.
- Data slew: repair_design found 84 slew misses, resized 19 cells and put 26 buffers on 80 nets.
- Setup: 4 endpoints, mended by 4 threshold voltage swaps.
- Hold (margin 5 ps): 1,664 endpoints, 1,578 hold buffers. The hold repair started from -29.2 ps (-2,809 ps in
  all, both with the margin); the worst endpoint that its log names every tenth step was a scan input 94 times
  in 169.
- Legalization of 1,724 new or resized cells, a site clear of their neighbours; 1,790 more wires taken out; 3,398
  nets to route.
- Routing: the first attempt stopped on DRT-1231 at u_deskew7.g_lane[3].sample[14]/SI after two passes (6,776 and
  511 violations); the second, without that net's wire, went 7,166, 902, 722, 399, then stayed at 391 from the
  fifth pass to the twentieth. 311 of the 391 markers lie between x = 200 and 300 um, in the read path; 147 shorts,
  117 end-of-line keep-out, 67 metal spacing, 30 cut spacing, 25 end-of-line spacing and 5 cut shorts, on M2 (155)
  and M3 (132) mostly. The stage took 45 minutes.

Final report
------------

``flow/acb_top/final.tcl`` on the extraction of the ECO's route::

    report: 6_final setup slow clk_core   WNS      0.9 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final hold fast clk_core   WNS     -7.4 ps TNS      -51.3 ps failing 19 of 20336
    report: 6_final cells 54915 cell_area_um2 8255
    report: 6_final clk_core slow registers latency_ps 434.1 to 618.9 mean 481.2 skew_ps 184.7
    report: 6_final clk_core slow partition pins latency_ps 418.1 to 454.9 skew_ps 36.8
    report: 6_final clk_core slow SRAMs latency_ps 388.5 to 509.7

The worst hold paths after the route: u_regs_core.csr_select[6] to u_link6/csr_select (-7.4 ps, a top register into a
partition input) and u_deskew5.fill[1] to u_deskew5.g_lane[2].sample[11]/SI (-6.3 ps at FF), whose
capture leaf clk_core_pad_0_20 (sized from BUFx4 to BUFx5) arrives 36 ps after the launch's.

Own checks on this run
----------------------

- Flat clock and timing (``make check-flat-clock``): 26 checks, 3 misses. Insertion 618.9 ps at
  u_deskew5.g_lane[0].sample[4] (limit 595 ps); skew 277.4 ps, from an SRAM clock's early arrival (341.5 ps,
  u_deskew1) to 618.9 ps (limit 100 ps); flat setup +0.9 ps; flat hold -16.9 ps on 30 endpoints at FF, worst
  u_link6/u_register_slice.select_q, the csr_select path above seen through the partition.
- Scan shift (``make check-scan-top``) through all 37 chains of the final netlist, the partition's netlist in each
  instance: 72 checks, 0 misses.
- Cell report (``make check-cells``): 9 checks, 3 misses. SLVT 7.2% at the top and 10.4% in the partition; the top's
  clock networks hold two SLVT repair buffers (wire10836, load_slew10835); dummy loads not LVT: 112 of 169 in the
  partition, 409 of 589 at the top.

Sign-off run
------------

``signoff run signoff/acb_top.toml --record`` on the final database and GDS of this run, every check, both modes,
every corner, patience 3 (``--out build/signoff/top6``, eight jobs): SIGNOFF FAIL, 25 passed (drc among them, 2,043
s), failed lvs, slack and record, open clocks and electrical. Its check lines are in ``runs/top6_signoff.txt``, and
``--record`` wrote the top's 15 figures to ``runs/signoff.csv``::

    figures: bench_output_msps=5529.6 bench_latency_cycles=6 synth_cells=41696 die_area_um2=91361
    core_area_um2=89859 cell_area_um2=8255.1 wire_length_um=8.211e+05 power_mw=75.232 period_ns=1
    setup_slack_ns=0.000891 hold_slack_ns=-0.023133 timed_endpoints=42356 exceptions=10 excepted_endpoints=408

- lvs and record failed only on pending rows under which nothing failed any more (the tie shorts and the missing
  record row); both rows were removed. LVS found no short with the tied partition.
- slack: setup passes at every corner (+0.9 ps); hold misses at SS (-23.1 ps, 1 endpoint), TT (-10.5 ps, 3) and
  FF (-7.4 ps, 19), the paths named in the final report above.
- clocks: 12 of 9,272 clock pins over 60 ps at TT (worst 67.9 ps), against 366 in run top-5.
- electrical: 37 pins over 320 ps at SS (worst 351 ps) and 2 at TT and FF, against 94 and 5 in run top-5.
- crossings, drc (3 of 3; the deck ran on 191 of the die's 954 windows, and 142,829 markers lie in 16 rules that
  stock blocks break too), IR, power (75.2 mW), gatesim, equiv, mutants (the same four survivors as before) and
  coverage passed.

The pending list was then rewritten for this run, and a run of lvs, slack, clocks, electrical and record alone
(``--out build/signoff/top6_pending``) checked it: lvs and record passed, and slack, clocks and electrical came out
OPEN, each miss on a pending row (SIGNOFF PARTIAL, since the other checks were left out).

Run top-7: a second round of the routed ECO
-------------------------------------------

The same ECO script, run again with run top-6's first-round database (5_3_hold) as its routed database and that
database's own extraction, clears what the first round's route left. It ran by hand in a scratch folder
(``openroad -threads 6``, ``flow/acb_top/hold_eco.tcl`` of e69c139 with only its first report's name changed), and
its result was then put in place as stage 5_3_hold2 (``flow/acb_top/acb_top.mk`` as committed in 2ee827c, which runs
the same script on the same inputs); ``make top-gds`` then made fill, the final database and the GDS from it.

- The routed tree read as in run top-6's final report (registers 434.1 to 618.9 ps, partition pins 418.1 to
  454.9 ps at SS).
- Clock edge: 23 size steps and one split (clkbuf_leaf_127_clk_core_regs); 0 register clock pins over 65 ps at SS
  after it, with the split's new nets not yet extracted.
- Data slew: repair_design found 56 misses, resized 6 cells and put 2 buffers on 50 nets. Setup: no miss.
- Hold (margin 5 ps): from -23.0 ps (-49.9 ps in all, with the margin), 82 endpoints and 79 hold buffers.
- 105 new or resized cells legalized, 189 nets to route. The route took one attempt: 1,234, 66, 43 and 0
  violations, 14.3 minutes. The stage took 21 minutes with its extraction.

Final report (``flow/acb_top/final.tcl``)::

    report: 6_final setup slow clk_core   WNS      0.8 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final hold fast clk_core   WNS     -0.8 ps TNS       -0.9 ps failing 2 of 20336
    report: 6_final cells 54997 cell_area_um2 8263
    report: 6_final clk_core slow registers latency_ps 434.2 to 618.6 mean 480.9 skew_ps 184.4
    report: 6_final clk_core slow partition pins latency_ps 418.4 to 455.1 skew_ps 36.7

Own checks on run top-7: flat clock (``make check-flat-clock``) 26 checks, 3 misses: insertion 618.6 ps, skew
277.3 ps (an SRAM clock at 341.3 ps to 618.6 ps), flat hold -7.7 ps on 10 endpoints at FF (worst
u_deskew7.u_sram.u_ram/addr_in[5]); flat setup +0.8 ps. Cell report (``make check-cells``): 9 checks, the same 3
misses as in run top-6; SLVT 7.2% at the top. Scan shift (``make check-scan-top``) on run top-7's final netlist: 72
checks, 0 misses.

Sign-off run of run top-7: ``signoff run signoff/acb_top.toml --record`` on its final database and GDS, every
check, both modes, every corner, patience 3 (``--out build/signoff/top7``, ten jobs): SIGNOFF OPEN, 26 passed (drc,
lvs, crossings, routing, IR 1.44% on VSS and 1.15% on VDD, power 75.2 mW, mutants 26 of 30 and 20 of 20, coverage
98.9% and 98.3% among them), open slack, clocks and electrical on the pending rows of run top-6, record not
applicable (``--record`` wrote the 15 figures to ``runs/signoff.csv``). Check lines in ``runs/top7_signoff.txt``::

    figures: bench_output_msps=5529.6 bench_latency_cycles=6 synth_cells=41696 die_area_um2=91361
    core_area_um2=89859 cell_area_um2=8263.2 wire_length_um=8.2104e+05 power_mw=75.233 period_ns=1
    setup_slack_ns=0.000799 hold_slack_ns=-0.000826 timed_endpoints=42356 exceptions=10 excepted_endpoints=408

- slack: setup passes (+0.8 ps); hold -0.15 ps at SS (1 endpoint, u_deskew6.start_time[20] to
  u_deskew6.g_lane[3].sample[28]/SI) and -0.83 ps at FF (2, worst u_deskew7.sram_addr[5] to its SRAM's addr_in[5]);
  TT passes.
- clocks: 7 of 9,272 clock pins over 60 ps at TT, worst 69.2 ps at u_read_path.u_stripe_table.g_copy[1].g_beat[11].
  low_word[22].
- electrical: 31 pins over 320 ps at SS (worst place8771/Y, 342.5 ps), 2 at TT and FF.

The pending list was then rewritten with run top-7's figures.

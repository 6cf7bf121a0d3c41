Run top-10: both levels rebuilt from an empty build folder
==========================================================

The build machine was replaced, and every database with it. This run is ``make`` from an empty ``build/`` on a new
checkout: the partition first (run link-5, cores 3 to 8 at six threads), then the top against the partition's views
(cores 5 to 14). The top now runs at ten threads, where runs top-3 to top-9 used six, so that the whole chain fits a
working day; the flow is otherwise run top-9's, with the routed ECO's open-net item and finishing step added
(commit 9a038c6 and later). Figures are from the stages' own reports and logs in ``build/``.

Partition (run link-5)
----------------------

Synthesis to GDS and views took 1 hour 55 minutes (detailed routing and the two routed ECO stages most of it). The
final report repeats run link-4's figures: 13,218 cells, 2,196.1 um2, setup +216.8 ps on clk_core in the flow's own
report, hold +7.5 ps on rx_clk at FF, clk_core insertion 99.2 to 129.1 ps at SS. Its full sign-off run (``signoff
run signoff/acb_link.toml -j 4``) gave SIGNOFF PASS with 28 checks passed, setup +178.1 ps, hold +7.5 ps at FF and
the record check within its bounds on all 17 figures. The Gray pointer script gave run link-4's figures (write bits
96.0 to 157.6 ps, spread 61.6 ps; read bits up to 186.4 ps, spread 78.2 ps), the four-state reset simulation 39 checks
and 0 misses, and the partition's scan shift 6 checks and 0 misses.

Top to routing
--------------

The tree stage and global routing repeated run top-8's figures to the tenth of a picosecond although the thread
count changed: registers 439.8 to 482.4 ps at SS (skew 42.6 ps) and 3,931 hold buffers after the tree; after global
routing, registers 473.6 to 548.8 ps (skew 75.2 ps), partition pins 395.8 to 412.4 ps, SRAMs 508.4 to 519.7 ps, setup
-1.1 ps on 1 endpoint, hold 0.0 ps at FF, overflow 0. Detailed routing ended with 0 markers, 0 antenna violations
and 0 unrouted nets. The global route's usage map is ``runs/acb_top_congestion.png`` (made by ``make top-pictures``
from this run's ``5_1_global_route.odb``): peak usage in the read path's area between the SRAMs of links 3 and 4, 0
GCells over capacity on any layer.

Routed ECO
----------

Figures are from each round's own extraction (``flow/acb_top/eco_check.tcl``), which now also lists the nets that the
extraction leaves open (sta's parasitic annotation report).

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers
     - Clock buffer steps, splits
     - Slew driver steps
     - Markers
     - Gate on its own extraction
   * - 1
     - 941
     - 166, 44
     - 33
     - 0
     - setup -10.47 ps; hold +6.26 ps at SS, -9.48 ps at FF; 25 slew pins; 27 register clock pins over 58 ps at SS
       (worst 76.2 ps); no open net
   * - 2
     - 110
     - 9, 3
     - 8
     - 0
     - setup +2.95 ps; hold +15.88 ps at SS, +2.56 ps at FF; 1 slew pin; clock slew passes (worst 56.1 ps); no open
       net
   * - 3
     - 13
     - 2, 0
     - 1
     - 0
     - clean: setup +4.42 ps; hold +15.64 ps at SS, +3.92 ps at FF; slew and capacitance pass; clock slew worst
       56.0 ps at SS; no open net

The stage ended clean after its third round, so neither finishing step ran. Each round routed the whole top again
and took 45 to 52 minutes with its extraction and gate (about 53 at six threads in run top-9); the whole stage took
2 hours 24 minutes. No round left an open net, where run top-9's run of the same flow at six threads had two after its rounds;
the gate's new item read 0 partially annotated drivers and 1 driver without parasitics and no load in every round.

Trial of the open-net step
--------------------------

The step was tried on this run's routed database (``5_2_route.odb``) with two nets listed as open, at five threads on
cores 0 to 4 while the ECO ran. The router stopped twice on DRT-1231 (a scan input of ``u_deskew1``, then a data input
of the read path's stripe table, neither on a listed net) after six to eight minutes each, and the step then routed
every signal net again. That route ended with 25 markers, so on a real open the step would have failed the stage's
gate on markers. The step stays as written, since no run has needed it; an open that a round leaves still stops the
stage, and it does not reach sign-off unseen.

Final database
--------------

Fill, the final stage and the GDS followed (``make top-gds``). From the final stage's own report::

    report: 6_final setup slow clk_core   WNS      4.4 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final hold fast clk_core   WNS      3.9 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final cells 49139 cell_area_um2 7769
    report: 6_final clk_core slow registers latency_ps 469.1 to 573.4 mean 521.4 skew_ps 104.4
    report: 6_final clk_core slow partition pins latency_ps 400.1 to 418.9 skew_ps 18.8
    report: 6_final clk_core slow SRAMs latency_ps 504.4 to 524.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-9 (final)
     - Run top-10 (final)
   * - Hold buffers in the routed ECO
     - 936, 112 and 15, and one threshold voltage swap
     - 941, 110 and 13
   * - Setup, hold at FF (final report)
     - +4.0 ps, +4.2 ps
     - +4.4 ps, +3.9 ps
   * - Register skew at SS
     - 96.3 ps
     - 104.4 ps
   * - Latest register at SS
     - 568.1 ps
     - 573.4 ps
   * - Partition pins at SS
     - 397.0 to 415.9 ps
     - 400.1 to 418.9 ps
   * - Open nets
     - 2 (found by sign-off)
     - 0 (ECO gate and sign-off)

Flat clock
----------

``make check-flat-clock`` on the final netlists and extractions of both levels (log excerpt)::

    flat_clock: ok   parasitics: 0 drivers without full parasitics , 1353 without a net or tied
    flat_clock: ok   sinks: 14252 clk_core sinks timed, 0 without a clk_core arrival
    flat_clock: ok   insertion: latest clk_core arrival 573.4 ps at u_read_path.u_stripe_table.g_copy[0].g_beat[14].low_word[11]$_DFF_P_/CLK, limit 595 ps
    flat_clock: MISS skew: 159.2 ps from the earliest early arrival 414.3 ps at u_read_path.u_align.realign_needed[6]$_SDFF_PP0_/CLK to the latest 573.4 ps, limit 100 ps
    flat_clock: ok   setup_clk_core: worst slack 4.4 ps at SS, u_read_path.u_align.operand_time[3]$_SDFFE_PN0P_/D, 0 failing endpoints
    flat_clock: MISS hold_clk_core: worst slack -0.7 ps at FF, u_deskew4.u_sram.u_ram/wd_in[122], 5 failing endpoints
    flat_clock: 26 checks, 2 misses, FAIL

Insertion is met and the parasitics item now passes; skew (159.2 ps, run top-9 151.2 ps) and hold at one SRAM's write
data (-0.7 ps, the pin of run top-9's -1.0 ps) stay open on their pending rows. The earliest arrival is again a
register of the read path's alignment logic (``u_read_path.u_align``), as in run top-9; which tap drives it was not
read in this run. The hold miss was later traced to the flat script loading both corners in one sta session; timed
with FF alone, flat hold is +3.9 ps (``runs/top10_flat.rst``).

Sign-off
--------

The first full sign-off run (``signoff run signoff/acb_top.toml -j 10 --record``, cores 5 to 14, 27 minutes) on the
final databases passed 27 checks: slack (setup +4.4 ps, hold +3.9 ps, both modes, every corner), electrical, clocks,
DRC, routing, gatesim, equivalence, IR (1.45%), power (76.2 mW), bench, coverage (98.7% lines, 98.1% branches) and
mutants (27 of 30, 20 of 20 in control) among them. It failed lvs and parasitics only on run top-9's pending rows for
the two open nets, under which nothing failed any more; its check lines are in ``runs/top10_signoff.txt``, and it wrote
its figures to ``runs/signoff.csv``. With those two rows taken out, a run of the two checks alone (``--only
lvs,parasitics``) passed both: lvs 7 of 7 items, parasitics 3 of 3.

The gate's new item was run once on a bad input (``make top-eco-check-case``, on this run's ``5_3_eco.odb``): with
the first placed buffer by name (``clkbuf_0_cfg_clk``) moved 3 um off its wires, it failed on parasitics ("2 open
nets; 1 drivers without parasitics, 2 partially annotated") and named both of the buffer's nets, ``net10829`` and
``clknet_0_cfg_clk``; every other item passed. A first attempt picked a fixed buffer of the distribution, which odb
does not move (ODB-0359), and the case now takes placed buffers only.

The second full sign-off run, with those two rows out of ``signoff/pending`` (same command, 26 minutes), gave
``SIGNOFF PASS acb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``. Its check lines are in
``runs/top10_signoff2.txt``; it wrote the same figures to ``runs/signoff.csv``. Both levels are now signed off by the
sign-off command; the flat clock script's skew and hold items and the other rows of ``signoff/pending`` stay open.

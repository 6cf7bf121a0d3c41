Run top-16: the top of the current RTL with hold repair locked and missed routes mended
=====================================================================================

Run top-16 is the top built by ``make top-gds`` from synthesis against run link-7's views, on ten threads on cores 5
to 14, in the checkout of commit 299a4cd. Its RTL and flow are run top-15's but for the global route stage, which now
locks every placed cell while hold repair inserts its buffers and routes again, by a move over two incremental
routes, any net whose route misses a pin (``flow/acb_top/missing_routes.tcl``).

Partition
---------

The machine was new and the build folder empty, so ``make link-views link-gds`` built the partition first, at commit
050c3f0 on six threads on cores 3 to 8, in 2 hours 43 minutes. Its final report equals run link-7's (13,253 cells,
2,203.7 um2, 1,367 SLVT cells, setup +169.5 ps, hold at FF +8.1 ps for clk_core and +6.3 ps for rx_clk). ``make
link-signoff`` at commit 299a4cd, on cores 0 to 4, gave::

    SIGNOFF PASS acb_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +174.8 ps and hold +4.3 ps, as in ``runs/signoff.csv``.

Up to the tree repair stage
---------------------------

Synthesis gave 42,804 cells of the top's own, and every stage through the tree repair stage gave run top-15's figures
again::

    report: 4_2_cts_repair clk_core slow registers latency_ps 405.4 to 462.0 mean 434.0 skew_ps 56.6
    report: 4_2_cts_repair setup slow clk_core   WNS     11.4 ps TNS        0.0 ps failing 0 of 20757
    report: 4_2_cts_repair hold fast clk_core   WNS     -1.8 ps TNS      -25.0 ps failing 32 of 20757

Global route stage
------------------

Run top-15's hold repair had legalized every unlocked cell as it inserted its buffers (48,399 cells in its placement
summary), and four nets then kept routes that missed their drivers. With every placed cell locked, each of this run's
legalizations inside hold repair moved only new buffers (132, 154 and 399 cells in its three placement summaries),
and the stage took 25 minutes against run top-15's 55. After the incremental route the estimate warned of no missing route, so the new mend had
nothing to do::

    global route: 0 nets with a pin off their route

.. list-table::
   :header-rows: 1

   * - Step
     - Run top-15, second try
     - Run top-16
   * - Slew repair, 20% under the limit
     - 406 violations, 243 buffers on 189 nets, 255 cells resized
     - 383 violations, 212 buffers on 170 nets, 249 cells resized
   * - Setup repair
     - -125.8 ps to +6.6 ps
     - -116.6 ps to +5.2 ps
   * - Hold repair
     - 518 buffers
     - 388 buffers, hold +0.03 ps after it
   * - Nets routed again by the incremental route
     - not recorded
     - 800
   * - Setup at SS after the incremental route
     - -47.3 ps, 24 endpoints
     - -82.1 ps, 23 endpoints (TNS -1,089.1 ps)
   * - Hold at FF after the incremental route, clk_core
     - -9.6 ps, 25 endpoints
     - 0.0 ps, no endpoint failing
   * - Latest register at SS
     - 505.5 ps
     - 509.0 ps
   * - Overflow
     - 0
     - 0

The slew repair found fewer violations than in run top-15, although the stage read the same database, so the first
route or the repair does not repeat exactly on ten threads. The setup loss after the incremental route is now on the
CSR read path (``u_regs_core.access_rdata[8]``, -84.5 ps in the flat clock script), which the routed ECO repairs.
The stage's own report also shows hold misses of up to -36.2 ps at FF on the rx input ports' paths into the
partitions (19 endpoints of rx_clk2), which the flat clock script, with the partitions' netlists, reads as -0.8 ps on
one endpoint. Both are left to the routed ECO.

The flat clock gate ahead of detailed routing then passed::

    clock_gate: ok   5_1_global_route_insertion: latest clk_core arrival 507.2 ps at u_deskew5.g_lane[3].sample[26]$_DFF_P_/CLK, limit 585 ps
    clock_gate: waived 5_1_global_route_skew: 116.6 ps from the earliest early arrival 390.6 ps ... limit 77 ps (pending row flat_clock_skew)
    clock_gate: left to the routed ECO: setup_clk_core: worst slack -84.5 ps at SS, u_regs_core.access_rdata[8]$_DFFE_PP_/D, 22 failing endpoints
    clock_gate: 13 checks, 0 misses, PASS

Missing route case
------------------

``make top-missing-routes-case`` (commit 0450e2a) copied the stage's database with the first of every 250 placed
buffers by name moved 60 sites along its row (five clock buffers and three others), restored the routes from the stored
guides in a new session and ran the stage's check and mend with the stage's layer settings::

    missing_routes: before 16 nets
    route_missing: 8 cells of 16 nets moved and back
    missing_routes: after 0 nets

A net of every moved buffer was among the 16. The same mend had first been tried on two small designs of the kit
(``gcd`` and an 8,710-cell multiply-accumulate block), where a database saved after moving 24 drivers restored routes
that missed 79 and 51 nets, and it left none. On those, a move of one site and back within one incremental route,
connecting the driver again, or clearing the net's guides each left most of the nets missed.

Detailed routing
----------------

Detailed routing ran after the gate in 34.5 minutes and ended clean::

    report: 5_2_route drc_markers 0
    report: 5_2_route antenna_violations 0
    report: 5_2_route unrouted_nets 0

Routed ECO, first round
-----------------------

The routed ECO stage's first round sized 236 clock cells, split 51 clock nets, sized 5 slew drivers, routed 51,988
nets again with 0 router markers, and its gate on the new extraction read::

    eco_check: MISS setup        worst -22.31 ps at SS, margin 1.0 ps
    eco_check: pass hold_slow    worst 1.33 ps, margin 1.0 ps
    eco_check: MISS hold_fast    worst -6.21 ps, margin 1.0 ps
    eco_check: MISS slew         2 pins over their limit
    eco_check: pass markers      0 router markers
    eco_check: MISS clock_slew   76 register clock pins over 58 ps at SS, worst 71.5 ps at u_read_path.u_stripe_table.g_copy\[0\].g_beat\[3\].low_word\[9\]$_DFF_P_
    eco_check: MISS hold_alone   worst -6.21 ps at FF alone, 30 endpoints under their margin (1.0 ps, 6.0 ps from a port)

Run top-14's best round (its third) had left setup at -27.16 ps and nine slew pins. The stage went on to its second
round.

Not run yet
-----------

The routed ECO's later rounds, the setup margin stage, fill, the final stage, the GDS, the top's full sign-off, the
project's scripts on the top, the hand-off views and the pictures are not part of this record.

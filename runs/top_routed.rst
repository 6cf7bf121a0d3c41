Top routed run
==============

This run (top-4) took the top from its placed database (run top-3) through a new clock tree and global routing to
detailed routing, with the flow as committed in 69d6338. The stages after detailed routing are listed at the end with
what ran of them.

Clock tree
----------

In run top-3 the SRAMs hung on the trunk, and the trunk, whose delay is mostly long wires, tracks the corners
differently from the register tree, whose delay is mostly cells. At SS the SRAMs came about 50 ps before the
registers and at FF within them, and the only path that they shared with the registers was the clock port, so no
reconvergence credit came back. Hold repair at FF then put strings of HB4xp67 cells on the SRAMs' write data, and
those took 110 to 170 ps each at SS. In this run each SRAM's branch starts from a buffer of the register tree that no
clock gate drives, HB4xp67 stays out of hold repair, and hold repair keeps 40 ps of setup slack::

    report: 4_1_cts clk_core slow registers latency_ps 496.7 to 544.1 mean 513.6 skew_ps 47.3
    report: 4_1_cts clk_core slow partition pins latency_ps 410.5 to 411.1 skew_ps 0.6
    report: 4_1_cts clk_core slow SRAMs latency_ps 504.0 to 575.3
    report: 4_1_cts clk_core fast SRAMs latency_ps 263.4 to 342.3

The SRAM branches came out later than their target of 468 ps, because a branch drives 40 to 58 um of wire from its
tap, and one extra BUFx4 in the delay loop took about 100 ps. They now come after the earliest registers at SS, and
the latest SRAM (575.3 ps) sets the top's clock spread at 78.6 ps.

Global route
------------

The global route had no overflow, first or after the repair. The repair now runs inside the incremental route, so
only the nets that it changed were routed again (in top-3, 30,000 nets were, and setup fell from +5.6 ps after the
repair to -79.7 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-3
     - top-4
   * - Setup at SS, clk_core, after global routing
     - -79.7 ps, 80 endpoints
     - -33.5 ps, 14 endpoints
   * - Hold at FF, clk_core, after global routing
     - -34.9 ps, 148 endpoints
     - -49.9 ps, 182 endpoints
   * - Hold at FF, rx inputs, after global routing
     - -40.5 ps
     - -15.2 ps
   * - Hold buffers after the tree
     - 6,369
     - 8,329
   * - Cells after global routing
     - 54,677
     - 54,976
   * - Overflow
     - 0
     - 0

All 14 setup misses start in the alignment manager (``u_read_path.u_align``) and pass long nets, one of them behind a
BUFx2 that takes 187 ps. The worst hold misses are registers of link 4's write side, on register tree leaves that
also feed an SRAM branch: the branch's long wire loads the leaf, and the global route repair put a BUFx16f on it,
so those registers arrive up to 100 ps late at FF::

    clkbuf_4_15_0_clk_core_regs/Y   229.95
    wire10835/Y (BUFx16f_ASAP7_75t_SL)   253.08
    clkbuf_leaf_118_clk_core_regs/Y   347.22
    u_deskew4.write_pointer[5]$_SDFFE_PN0P_/CLK   386.81
    slack (VIOLATED)   -40.34

Global route repair left these hold misses in place because it keeps 20 ps of setup slack; the routed ECO stage
(5_3_hold) repairs setup first and then hold on the extracted wires.

A trial of the tree with a BUFx12 tap beside the leaf's own buffer, so that the leaf sees one small input, was run
beside this one (not committed): its SRAMs spread from 479 to 619 ps at SS, past the 595 ps flat insertion limit,
because the branch delay was not measured before the delay loop. The branch needs a tap chosen by its measured
arrival.

Detailed route
--------------

The router started from the global routes with 30,550 violations after its first pass, then 8,690, 7,496, 487, 38,
7 and 0, in 43.7 minutes at six threads. The routed top has 838,523 um of signal wire and 758,917 vias::

    report: 5_2_route drc_markers 0
    report: 5_2_route antenna_violations 0
    report: 5_2_route unrouted_nets 0

Routed ECO
----------

The routed ECO stage (5_3_hold) read the extracted wires and repaired setup first: 14 endpoints missed, and three
threshold voltage swaps brought the worst to +12.7 ps on the extracted wires. Hold repair then found 1,570 endpoints
within its 4 ps margin and ended at +2.9 ps (RSZ-0064: not every check within the margin). Its summary line reports
11 hold buffers, while the legalization after it moved 1,503 new or changed cells; the two figures were not
reconciled.
The router then stopped on a pin without an access point (DRT-1231) five times in a row, each time on a flop of the
stripe table or the lanes whose net kept its wire, and each try took about five minutes because the stage took out
only that pin's net. That run was stopped. The stage now takes out the wires of every net within a micron of each
such pin's cell, for all pins that a try names, and was started again from the routed database. It stopped on the
same pins in the same order, one a try (the router names only the first), and was still on its fifth try when this
was recorded, so it did not finish. The next attempt must free those surroundings before the first try, around every
cell that the repair added, resized or moved.

Not run on this top: fill, the final extraction and report, GDS, views, the top's full sign-off, the flat timing and
flat clock scripts on routed parasitics, the top's scan shift and its IR drop.

Trial of a tap buffer
---------------------

The trial tree described above (SRAM branches behind a BUFx12 beside the leaf's own buffer) was taken to global
routing beside this run. It was worse on every count, so it was not committed::

    report: 5_1_global_route setup slow clk_core   WNS    -90.2 ps TNS     -972.6 ps failing 21 of 20336
    report: 5_1_global_route hold fast clk_core   WNS    -60.4 ps TNS    -7564.8 ps failing 591 of 20336

Next run
--------

- Choose each SRAM's tap by the branch's measured arrival, with a buffer of its own beside the tap, and keep the
  SRAMs between the earliest register and 595 ps.
- Repair the long nets of the alignment manager before the tree, where setup after placement had only 12.7 ps.
- Free the wires around every added, resized or moved cell before the routed ECO's first detailed route.
- Finish the routed ECO, fill, GDS and the top's sign-off run, leaving drc out until the rest passes.

Run top-15: the top of the current RTL with the mended tree stage and slew aims
================================================================================

Run top-15 is the top built by ``make top-gds`` from synthesis against run link-7's views, on ten threads on cores 5
to 14, in the checkout of commit e0b4109 up to its tree repair stage and of commit 89ee8f7 from its global route stage
on (the stages before it have the same inputs at both commits). The RTL is run top-14's (the top's RTL last changed at
commit c6808f8). The flow differs from run top-14's in two ways:

- The tree stage places every clock gate and copy at its registers' centre before the taps are chosen, and the tree
  repair stage buffers the copies' shared enables (commit 5007c9c, the design review's C1 to C6, S1 to S9 and T1 to
  T7).
- Slew and capacitance are repaired 10% under the kit's limits after placement and 20% under them at the global
  route stage. The routed ECO's rounds size slew drivers to 288 ps (was 315 ps), before and after their timing
  repairs (commits e0b4109 and d32acf3).

Partition
---------

The build folder was empty, so the partition was built first, from synthesis by ``make link-views link-gds`` at commit
184d15f, on six threads on cores 3 to 8. Its final report equals run link-7's: 13,253 cells, 2,203.7 um2, 1,367 SLVT
cells (10.3%), setup +169.5 ps (clk_core) and +0.7 ps (``path_delay``), hold at FF +8.1 ps (clk_core) and +6.3 ps
(rx_clk). The partition's scripts gave run link-7's figures again (``make link-gray``: 16 checks, 0 misses; ``make
link-rx-clock``: 223.3 ps and 68.7 ps, 4 checks, 0 misses). Its full sign-off (``make link-signoff`` at commit
e0b4109, six jobs on cores 0 to 4) gave SIGNOFF PASS with 28 checks passed and the record within its bounds, at setup
+174.8 ps and hold +4.3 ps, as run link-7's figures in ``runs/signoff.csv``. The partition therefore stands as run
link-7.

Trial of the tree stage and of the routed slew
----------------------------------------------

Before the run, a trial of the top was built from synthesis on early partition views (the placed partition's
timing views, written by the partition's ``views.tcl`` from ``3_4_detail_place``) in a scratch folder, on eight
threads. Such views give each partition clock pin the unbuffered clock pins of its flops, so the trial's partition
pins came out at 585 to 610 ps and its tree repair stage put in 16,084 hold buffers, which failed to legalize. Its
tree stage, placement and routed wires are therefore not the run's, and it served two purposes only.

The tree stage split 37 clock gates into 89 groups with 52 copies and left no group over 60 um. Its registers
arrived at 415.5 to 460.1 ps at SS on the tree stage's estimate (tap target 434.0 ps; run top-14's was 456.5 ps on
its own views). A replay of the final split and tap choice on the trial's placed database found all 176 gates and
copies on the tap nearest their registers' centre.

The trial was then taken on without hold repair, through the global route stage of commit 5007c9c and detailed
routing, and extracted. Pins over 250 ps of slew at SS, without the partitions' and the rx clock ports' own pins,
whose loads the early views misstate:

.. list-table::
   :header-rows: 1

   * - Pins over
     - Global routes' parasitics
     - Extracted after detailed routing
   * - 288 ps
     - 143
     - 272
   * - 320 ps
     - 21
     - 130

For the 289 pins over 250 ps in both, the extracted slew was a median 1.08 times the global routes' figure, a tenth of
them over 1.24 times, and at most 1.44 times. Of the 130 pins over 320 ps after routing, 113 had been inside the limit
on the global routes, 49 under 288 ps and 16 under 256 ps, which set the global route stage's aim at 20% under the
limit. The same stage's repairs left 21 pins over 320 ps on its own estimate, among them the load of a buffer that the
stage's own slew repair had put in, 212 um from that load (381.7 ps), hence a second repair on the stage's new routes,
which the run then took out again (below). On the trial's database, at a 10% aim, that second repair found 36 slew
violations and its route no overflow. A round of the routed ECO on the trial's routed wires, cut short before its hold
repair and its route, sized 12 drivers in its first slew pass, and its second pass after setup repair found only the
rx clock port buffers, which it cannot size.

State of the run
----------------

Synthesis gave 42,804 cells of the top's own, as in run top-14. Placement repair, 10% under the limits, found 37
slew violations and put in 68 buffers on 36 nets.

The tree stage split 37 clock gates with 49 copies and left no group over 60 um. Its tap target came to 431.8 ps,
against run top-14's 456.5 ps, and its registers to 406.0 to 462.0 ps at SS on its estimate. Tap nc, on the die's
centre line, now takes the stripe table's gates, whose registers lie nearest it, and serves 1,777 registers. The
tree repair stage's slew repair found 8 violations (17 buffers), hold repair put in 3,905 buffers, and the stage
ended at setup +11.4 ps at SS and hold -1.8 ps at FF on 32 endpoints, with its latest register at 462.0 ps (run
top-14: 480.9 ps)::

    report: 4_2_cts_repair clk_core slow registers latency_ps 405.4 to 462.0 mean 434.0 skew_ps 56.6
    report: 4_2_cts_repair setup slow clk_core   WNS     11.4 ps TNS        0.0 ps failing 0 of 20757
    report: 4_2_cts_repair hold fast clk_core   WNS     -1.8 ps TNS      -25.0 ps failing 32 of 20757

The global route stage's first try, at commit e0b4109, repaired slew 20% under the limit (406 violations, 243
buffers on 189 nets and 255 cells resized), setup from -125.8 ps to +6.6 ps, and hold with 518 buffers. Its second
slew repair, on the incremental route's result, then stopped the stage with a segmentation fault in the router's pin
access::

    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool) in /usr/local/bin/openroad.bin
     4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*) in /usr/local/bin/openroad.bin

Ahead of it, the hold repair's own incremental routes and the parasitics estimate had warned of routes that miss
moved pins (623 GRT-0304 and EST-0026 warnings, such as ``Missing route to pin place7430/Y in net net7430``). The
trial had run the same second repair without a hold repair and on one thread. Commit d32acf3 takes the second repair
out, so the stage is run top-14's with the 20% aim, and the stage was started again at 10:17 from the tree repair
stage's database.

The second try, at commit d32acf3, repeated the first up to its hold repair (518 buffers) and ended with no
overflow. On the global routes' parasitics the registers arrived at 446.2 to 505.5 ps at SS (run top-14: up to
520.3 ps), with setup at -47.3 ps on 24 endpoints, mostly ``u_align.operand_time``, as in run top-14, and hold at
-9.6 ps at FF, both left to the routed ECO::

    report: 5_1_global_route clk_core slow registers latency_ps 446.2 to 505.5 mean 477.4 skew_ps 59.4
    report: 5_1_global_route setup slow clk_core   WNS    -47.3 ps TNS     -383.0 ps failing 24 of 20757
    report: 5_1_global_route hold fast clk_core   WNS     -9.6 ps TNS      -44.6 ps failing 25 of 20757
    report: 5_1_global_route route incremental usage_pct 13.87 overflow 0

The flat clock gate ahead of detailed routing then passed its insertion items (462.0 ps at the tree stage and
503.4 ps on the global routes, against 518 ps and 585 ps) and waived its skew items on the pending row (108.8 ps and
113.6 ps), but missed the parasitics item, so detailed routing did not start::

    clock_gate: MISS 5_1_global_route_parasitics: 4 drivers without full parasitics _51227_/Y _61799_/Y place7430/Y wire11648/Y, 1409 without a net or tied
    clock_gate: 15 checks, 2 misses, FAIL

The four drivers are those that the stage's parasitics estimate had warned of (``Missing route to pin place7430/Y in
net net7430``). The hold repair's own legalization had moved them, and the incremental route had kept their nets'
old routes (``Fail to restore routing segments from guides for net net7430. The following pins are not covered:
place7430/Y``). Commit 89ee8f7 finds such nets from the estimate's warnings after the incremental route, connects
each one's driver again so that one more incremental route takes it, and stops the stage if any is left. A test of
that step on the saved database, in a new session, was not conclusive: a route restored from the guides there missed
pins on 124 nets, and its incremental route ended on congestion (the test left out the stage's layer adjustment).

The third try, at commit 89ee8f7, repeated the second up to its incremental route and found the same four nets. The
new step's incremental route did not take them (the router restored their old routes from the guides again), so the
stage stopped as written::

    global route: 4 nets with a pin off their route
    Error: global_route.tcl, 100 global route: 4 nets still miss a pin: net7430 net11642 _30000_ {u_deskew1.push_word\[47\]}

Connecting a driver again does not mark its net for the incremental route. Ways not yet tried: lock every placed
cell while hold repair inserts its buffers, so that its own legalization moves none of them, or move each such driver
by a site and back inside the incremental route.

Not run yet in this run: detailed routing, the routed ECO, the setup margin stage, fill, the final stage, the GDS, the
top's full sign-off, the project's scripts on the top, the hand-off views and the pictures.

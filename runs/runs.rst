Runs
====

One row a run that reached a stage worth keeping. Slack is at SS with 5% OCV and the specification's uncertainties
(setup) and at FF (hold); before the clock tree, clocks are ideal and hold is not analysed. Area is the standard-cell
area without taps and fill. The record that each row cites is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - clk_core WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - link-1
     - ``acb_link``, EB_DEPTH 16
     - detailed placement
     - +258.7 ps
     - 0
     - not analysed
     - not routed
     - not routed
     - 1,696.5 um2
     - Partition first synthesis and placement
   * - top-1
     - ``acb_top``
     - detailed placement
     - +5.8 ps
     - 0
     - not analysed
     - not routed
     - not routed
     - 6,851 um2
     - Top first placement
   * - link-2
     - ``acb_link``, EB_DEPTH 24
     - GDS, first full sign-off
     - +216.6 ps (crossings -6.8 ps in the flow's own report)
     - 0 (crossings -130 ps)
     - -1.9 ps (rx_clk, FF)
     - 0
     - 0 router markers
     - 2,190.5 um2
     - Partition first routed run
   * - top-2
     - ``acb_top``
     - clock tree
     - +14.3 ps
     - 0
     - -5.0 ps (FF, 142 endpoints)
     - not routed
     - not routed
     - 
     - Top first routed run
   * - link-3
     - ``acb_link``, EB_DEPTH 24
     - GDS, full sign-off with ``--record`` (SIGNOFF PASS)
     - +178.1 ps
     - 0
     - +7.5 ps (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 2,195.8 um2
     - ``runs/link_signoff.txt`` (check lines of the run), ``runs/signoff.csv``
   * - top-3
     - ``acb_top``
     - global route
     - -79.7 ps (+12.7 ps after the tree)
     - -2,698.5 ps
     - -34.9 ps (FF, 148 endpoints)
     - 0
     - not routed
     - 8,367 um2
     - Top clock tree and global route
   * - top-4
     - ``acb_top``
     - detailed route (0 router markers); routed ECO, fill, GDS and sign-off not reached
     - -33.5 ps after global routing (+12.7 ps after the tree)
     - -145.6 ps
     - -49.9 ps (FF, 182 endpoints, after global routing)
     - 0
     - 0 router markers
     - 8,255 um2
     - Top routed run
   * - top-5
     - ``acb_top``
     - GDS, with 341 router markers left by the routed ECO's full reroute; sign-off run without drc (23 passed, 6 failed), drc in a run of its own (pass)
     - -8.0 ps (final report; -29.8 ps after global routing)
     - -8.0 ps
     - +2.0 ps (FF, final report)
     - 0
     - 341 router markers
     - 8,450 um2
     - ``runs/top_final.rst``
   * - link-4
     - ``acb_link``, EB_DEPTH 24
     - run link-3's routed database with a tie cell for each constant output; GDS, full sign-off (SIGNOFF PASS)
     - +178.1 ps
     - 0
     - +7.5 ps (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 2,196.1 um2
     - ``runs/top6.rst``
   * - top-6
     - ``acb_top``
     - GDS from a rebuild against link-4's views, 391 router markers left by the routed ECO; full sign-off with
       ``--record`` (25 passed; hold, clock slew and data slew misses)
     - +0.9 ps (sign-off; -13.6 ps after global routing)
     - 0
     - -23.1 ps (sign-off, SS); -7.4 ps (FF, 19 endpoints)
     - 0
     - 391 router markers; DRC and LVS pass in sign-off
     - 8,255 um2
     - ``runs/top6.rst``, ``runs/top6_signoff.txt``, ``runs/signoff.csv``
   * - top-7
     - ``acb_top``
     - run top-6 with a second round of the routed ECO; GDS; full sign-off with ``--record`` (SIGNOFF OPEN, 26
       passed; hold, clock slew and data slew open)
     - +0.8 ps (sign-off)
     - 0
     - -0.15 ps (sign-off, SS); -0.83 ps (FF, 2 endpoints)
     - 0
     - 0 router markers; DRC and LVS pass in sign-off
     - 8,263 um2
     - ``runs/top6.rst``, ``runs/top7_signoff.txt``, ``runs/signoff.csv``
   * - top-8
     - ``acb_top``
     - new clock distribution from run top-7's placement; routed ECO stopped after three rounds (gate crashed in
       its fanout count, 129 router markers); no fill, GDS or sign-off. Hold buffers: 3,931 after the tree, 936,
       59 and 2 in the ECO rounds
     - -1.1 ps after global routing; +1.77 ps after the third ECO round (own extraction)
     - -1.1 ps after global routing
     - +4.98 ps (FF, own extraction after the third ECO round)
     - 0
     - 129 router markers after the third ECO round
     - 7,660 um2 (global route)
     - ``runs/top8.rst``
   * - top-9
     - ``acb_top``
     - run top-8's routed database through the routed ECO (three full-reroute rounds and a threshold voltage step,
       flow of 847a060), fill, final and GDS; full sign-off run: two open nets on M1 fail LVS and parasitics. Hold
       buffers 936, 112 and 15 in the ECO rounds
     - +4.0 ps (final report; +3.97 ps on the ECO gate's extraction)
     - 0
     - +4.2 ps (final report, FF); -1.0 ps at FF in flat timing (8 SRAM write-data endpoints)
     - 0
     - 0 router markers; 2 open nets in sign-off's LVS
     - 7,770 um2
     - ``runs/top9.rst``
   * - link-5
     - ``acb_link``, EB_DEPTH 24
     - rebuilt by ``make`` from an empty build folder on a new machine (commit 9a038c6, flow of run link-4): the
       same final figures as run link-4; full sign-off run SIGNOFF PASS (28 passed, record check 17 of 17)
     - +178.1 ps (sign-off)
     - 0
     - +7.5 ps (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 2,196.1 um2
     - this table; ``runs/top10.rst``, ``runs/release.rst``
   * - top-10
     - ``acb_top``
     - rebuilt by ``make`` from an empty build folder against run link-5's views, at ten threads (commit 9a038c6; the
       ECO ended clean after three full-reroute rounds with no open net); fill, final, GDS; full sign-off run with
       ``--record`` (first run: 27 passed, lvs and parasitics failed only on run top-9's stale pending rows; second run without them: SIGNOFF PASS, 29 passed). Hold buffers 3,931 after the tree, 941, 110 and 13 in the ECO rounds
     - +4.4 ps (final report and flat timing)
     - 0
     - +3.9 ps (final report, FF); flat timing -0.7 ps at FF with both corners in one sta session, +3.9 ps with FF
       alone (commit 9753a9c)
     - 0
     - 0 router markers; DRC and LVS pass in sign-off
     - 7,769 um2
     - ``runs/top10.rst``, ``runs/top10_flat.rst``, ``runs/release.rst``, ``runs/signoff.csv``
   * - top-10 trial
     - ``acb_top``
     - run top-10's ECO result with the clock balanced again on its extracted wires (260 delay buffers), routed again
       (0 markers) and extracted; no repair. Flat skew 111.5 ps, insertion 589.1 ps
     - -52.3 ps (flat timing, 79 endpoints)
     - not summed
     - -14.5 ps (flat timing, FF, 350 endpoints)
     - not run
     - 0 router markers
     - not measured
     - ``runs/top10_flat.rst``
   * - top-11
     - ``acb_top``
     - run top-10 carried on from its routed database by ``make`` (commits 00891b1 and 0be0d62): ECO rounds 1 to 3
       kept, a hold step, the clock trim (every clock cell LVT; six partition stubs with one buffer each), one round
       after it, hold, threshold voltage and open-net steps; fill, final, GDS; full sign-off SIGNOFF PASS (30 passed).
       Hold buffers 941, 110 and 13 (rounds kept from run top-10), 3 and 2 delay cells in the hold steps, 10 in the
       round after the trim. Partition pins 418.9 to 426.8 ps against 409.8 to 429.8 ps; flat skew 159.2 ps
     - +4.9 ps (sign-off, final report and flat timing)
     - 0
     - +3.8 ps (sign-off, every corner; flat timing at FF)
     - 0
     - 0 router markers; DRC and LVS pass in sign-off
     - 7,772 um2
     - ``runs/top11.rst``, ``runs/signoff.csv``
   * - link-6
     - ``acb_link``, EB_DEPTH 24
     - run link-5's flow with a stage after fill that gives every clock cell its LVT twin (branch ``next``, commit
       3c06718, in main's flow since 8877d91): 112 dummy loads swapped; full sign-off SIGNOFF PASS (28 passed)
     - +178.1 ps (sign-off)
     - 0
     - +7.5 ps (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 2,196.1 um2
     - ``runs/link6.rst``, ``runs/release11.rst``
   * - top-12
     - ``acb_top``
     - rebuilt by ``make`` from synthesis against run link-6's views, tree stage barring RVT and SLVT on its root nets
       (branch ``next``); ECO rounds 1 to 3, slew and hold steps, the clock trim (8 partition stubs, no swap needed),
       a slew step that left 5 markers, one round after the trim, which missed the gate on 3 register clock pins at
       58.2 ps (58 ps at SS) and 5 port hold endpoints: the stage failed (commit 77a9f7a). Started again at commit
       7c37604 with a clock slew step (one leaf buffer) and a hold step (5 delay cells): ECO clean; fill, final, GDS;
       full sign-off SIGNOFF PASS (30 passed); cell report passes in full; flat skew 143.0 ps. Hold buffers 3,955
       after the tree, 894, 95 and 16 in the rounds, 5 delay cells, 7 in the round after the trim, 5 delay cells.
       Partition pins 410.0 to 415.4 ps against 398.8 to 418.8 ps
     - +12.9 ps (sign-off, final report and flat timing)
     - 0
     - +4.7 ps (sign-off, every corner; flat timing at FF)
     - 0
     - 0 router markers; DRC and LVS pass in sign-off
     - 7,771 um2
     - ``runs/top12.rst``, ``runs/release11.rst``, ``runs/signoff.csv``
   * - top-12 trial
     - ``acb_top``
     - run top-12's placed top with the tree stage and its repair estimating every clock wire at the leaf nets'
       routed 32.8 ohm and 0.172 fF a micron (``make top-trial-leaf-rc``, five threads), then globally routed as the
       stage's first route. Registers 311.5 to 584.6 ps at the tree stage; on the global routes the spread inside a
       tap was wider in four of six taps (n6 96.1 ps against 46.1 ps)
     - not timed
     - not summed
     - not analysed
     - not read
     - not routed
     - not measured
     - ``runs/top12.rst``
   * - link-7
     - ``acb_link``, EB_DEPTH 24
     - run link-6's flow on the changed RTL (rx reset not counted as a sync loss, enable request held until answered
       and cleared under the rx reset), from synthesis in a clean clone of commit fac8c3d; full sign-off SIGNOFF FAIL
       on gate simulation of the top's ``rate_change`` run and on the record (wire length), 26 passed; again at commit
       8d5b77c with the mended top RTL, SIGNOFF PASS (27 passed) with its figures recorded; rx_clk 223.3 ps and
       68.7 ps by ``make link-rx-clock``
     - +174.8 ps (sign-off)
     - 0
     - +4.3 ps (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 2,203.7 um2
     - ``runs/link7.rst``
   * - top-13
     - ``acb_top``
     - the current RTL (commit ad2e36e) from synthesis against run link-7's views, ten threads; the flat clock gate
       ahead of detailed routing missed in two tries (global routes 586.9 ps and 597.9 ps against the aim of 585 ps),
       the second after clock gates were split by their registers' spread; the third, with every clock gate sized to
       ICGx3, passed it (552.3 ps), and detailed routing ended with 0 markers; left unfinished after the flag release
       (its first ECO round, in a trial, took setup from -74.0 ps to +2.1 ps on the old wires)
     - -82.5 ps (global routes, third try, left to the routed ECO)
     - 25 endpoints
     - -2.3 ps (global routes, FF)
     - 0
     - 0 router markers (detailed route)
     - not summed
     - ``runs/top13.rst``
   * - top-14
     - ``acb_top``
     - the RTL of commit c6808f8 from synthesis against run link-7's views, ten threads; the flat clock gate passed on
       its second try (global routes 520.3 ps, skew 111.9 ps) after buffers left without a load by scan stitching
       were removed; detailed routing ended with 0 markers; the routed ECO stopped after three rounds on setup lost to
       each new route, and was started again with a wider threshold voltage finishing step, whose first step (slew)
       did not route clean (24, then 38 markers on two resized nets), so the stage stopped with the third round's
       result as the best
     - -27.2 ps (routed ECO, third round's gate)
     - 
     - +3.3 ps (third round's gate, FF)
     - 0
     - 0 router markers
     - not summed
     - ``runs/top14.rst``
   * - top-15
     - ``acb_top``
     - the RTL of commit c6808f8 from synthesis against run link-7's views, rebuilt with the partition on a new
       machine, ten threads, with the tree stage that places every clock gate and copy at its registers' centre and
       slew repaired 20% under the limit at the global route stage; the tree stage's latest register came to 462.0 ps
       (run top-14: 480.9 ps); the global route stage's first try crashed in a second slew repair, which was taken
       out; the second try ended without overflow, and the flat clock gate stopped the route on four nets whose
       routes miss their moved drivers; a step that connects those drivers again did not get them routed, so the
       stage now stops on them
     - +11.4 ps (tree repair stage)
     - 0
     - -1.8 ps (tree repair stage, FF)
     - 0 (global route, second try)
     - not routed
     - not summed
     - ``runs/top15.rst``
   * - top-16
     - ``acb_top``
     - the RTL of commit c6808f8 from synthesis against run link-7's views, rebuilt with the partition on a new
       machine, ten threads, with every placed cell locked during the global route stage's hold repair and a mend
       for routes that miss a pin; the stages through the tree repair stage gave run top-15's figures, the global
       route stage left no net off its route, the flat clock gate passed, and detailed routing ended clean; the
       routed ECO's first round left setup at -22.3 ps, hold at -6.2 ps at FF and 0 router markers, and its second
       round had started
     - -22.3 ps (routed ECO, first round's gate; global route stage: -82.1 ps)
     - 
     - -6.2 ps (first round's gate, FF)
     - 0
     - 0 router markers
     - not summed
     - ``runs/top16.rst``
   * - top-17
     - ``acb_top``
     - run top-16's RTL, constraints and flow at commit 484023b, rebuilt with the partition on a new machine, ten
       threads; the tree repair stage gave run top-16's figures, the global route stage left no net off its route,
       the flat clock gate passed, and detailed routing ended clean; the machine stopped in the routed ECO's first
       round, before any round was judged
     - -15.9 ps (global route stage; flat clock gate: -17.8 ps)
     - 
     - -6.3 ps (global route stage, FF)
     - 0
     - 0 router markers
     - 7,740 um2 (global route stage)
     - ``runs/top17.rst``
   * - top-18
     - ``acb_top``
     - run top-17's RTL and flow with the partition select's read-back paths given two setup cycles (commit
       29a10fd), rebuilt with the partition on a new machine, ten threads; the global route stage left no net off
       its route and one setup miss on a read-data path, the flat clock gate passed, and detailed routing ended
       clean; the routed ECO's first round left setup at -21.3 ps on the read scheduler, hold at -12.5 ps at FF,
       127 register clock pins over 58 ps and 0 router markers; the second left setup at -11.5 ps, hold at
       -0.04 ps at FF, no clock pin over 58 ps and 0 router markers, and its third round had started
     - -11.5 ps (routed ECO, second round's gate; global route stage: -69.4 ps)
     - 
     - -0.04 ps (second round's gate, FF)
     - 0
     - 0 router markers
     - 7,758 um2 (global route stage)
     - ``runs/top18.rst``

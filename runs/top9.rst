Run top-9: the routed ECO on run top-8's routed top
===================================================

Run top-8 stopped in its routed ECO: the ECO's gate crashed in sta's fanout count, and the router kept 129 markers
after three rounds. This run takes run top-8's routed database unchanged (flow of 34a2505 up to ``5_2_route``) and
runs the ECO stage again with the fixes below. The partition is run link-4's, whose full sign-off passed again with
signoff 1.6d and the current bench on this run's commit (SIGNOFF PASS, 28 checks passed).

Causes and fixes
----------------

- The gate crashed in ``sta::max_fanout_violation_count``. Neither the kit's Liberty nor the constraints set a fanout
  limit, so the gate now checks that no ``set_max_fanout`` stands in the constraints, and it counts the router's
  markers as a gate item of its own. On run top-8's third round it ran to the end and failed on 129 markers, 29 data
  slew pins and 10 ``cfg_clk`` register clock pins (worst 63.3 ps at SS).
- The clock slew sizing looked at ``clk_core`` registers only. It now takes every register, and the ``cfg_clk`` leaf
  of those ten pins was split in the first round.
- ``repair_design`` on SPEF parasitics falls back to wire load models (EST-0027) and takes long routed nets for
  repaired. A pass now sizes up the driver of every pin over 315 ps at SS, one step at a time in its family and Vt,
  up to eight passes. On run top-8's third round this took the 29 pins to 2.
- The incremental detailed route stopped at thousands of markers. A first attempt rerouted every net on a resized
  cell and then, in up to three passes, every net that a marker named: the route stopped at 4,335 markers and the
  three passes left all of them. Each round now takes out every signal wire, keeps the incremental global route's
  guides and routes the whole top again (about 40 minutes at 6 threads), which ended with 0 markers every time.

ECO rounds
----------

Figures are from each round's own extraction (``flow/acb_top/eco_check.tcl``).

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers
     - Clock buffer steps, splits
     - Slew driver steps
     - Markers
     - Gate on its own extraction
   * - 1
     - 936
     - 171, 42
     - 33
     - 0
     - setup -6.70 ps; hold +4.49 ps at SS, -8.81 ps at FF; 17 slew pins; 41 register clock pins over 58 ps at SS
       (worst 73.2 ps)
   * - 2
     - 112
     - 15, 4
     - 5
     - 0
     - setup -12.99 ps; hold +14.63 ps at SS, -3.05 ps at FF; 2 slew pins; clock slew passes (worst 57.5 ps)
   * - 3
     - 15
     - 5, 0
     - 2
     - 0
     - setup -1.29 ps; hold +17.42 ps at SS, +4.25 ps at FF; slew, capacitance and clock slew pass (worst 56.3 ps)
   * - threshold voltage step
     - 0
     - 0, 0
     - 0
     - 0 (wires unchanged)
     - clean: setup +3.97 ps; hold +17.42 ps at SS, +4.25 ps at FF; clock slew worst 56.3 ps

A fourth round of the same kind would have met new wires again, so the stage ends, where only setup misses by less
than 10 ps, with a threshold voltage step (``flow/acb_top/vt_eco.tcl``): ``repair_timing`` with the swap alone, which
keeps every cell's place, footprint and pins, so the wires and the extraction stay. It swapped one cell and the gate
passed on a new extraction. The stage keeps each round's result and verdict under a hash of its inputs, so the step
was added without routing the top again; rounds 1 to 3 above were made by the committed round script before that.

Routing the whole top again clears the markers but moves every wire, so each round's repair meets new wires: the
repair's setup margin of 0 ps left -6.7 and then -13.0 ps on the new routes, and the hold margin of 5 ps left -8.8 and
-3.1 ps at FF. Register skew at SS stayed at 94.8 to 97.7 ps (run top-8's routed 97.7 ps), with the partition pins at
397.0 to 417.9 ps and the SRAMs at 501.3 to 524.4 ps.

Trials
------

Incremental route on a clean database. Round 2's result (0 markers) was given a third round by a copy of the ECO
script that routes incrementally when fewer than 1,000 nets have lost their wires, with a setup margin of 3 ps. The
repair touched 59 nets (15 hold buffers, 5 clock buffer steps, 2 slew steps), and the router stopped at 443 markers
(239 shorts, 141 end-of-line keep-outs) from its 3rd to its 20th pass, most of them on the resized clock buffers'
leaf nets and their neighbours. The router takes the wires that a net kept as fixed, so a new wire that finds no
room shorts them. The trial was stopped there, and the flow keeps the full reroute.

Arrivals on the global routes (``make top-trial-gr-clock``, on run top-8's tree): every tap input came 44 to 59 ps
later on the global routes than on the tree stage's double-width M6 estimate, except the centre tap's (288.4 to
306.8 ps), and the registers' spread inside a tap grew by 5 to 12 ps::

    trial: tap n3  input  163.5 ->  214.7  mean  454.9 ->  523.4  range  438.6.. 470.3 ->  503.3.. 545.3  n 2579
    trial: tap n2  input  197.5 ->  256.7  mean  466.6 ->  532.1  range  454.0.. 478.6 ->  517.6.. 548.8  n 1487
    trial: tap nc  input  288.4 ->  306.8  mean  457.4 ->  478.9  range  453.8.. 462.7 ->  473.6.. 484.0  n 294

The centre tap's short branch is what puts its registers earliest, and the largest taps' inner spread is what puts
theirs latest. The specification (Clocking and floorplan) takes these figures into its budget; the rebalance on the
global routes' parasitics that they call for is not written.

Final database
--------------

Fill, the final stage and the GDS followed the ECO stage (``make top-gds``). From the final stage's own report::

    report: 6_final setup slow clk_core   WNS      4.0 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final hold fast clk_core   WNS      4.2 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final cells 49134 cell_area_um2 7770
    report: 6_final clk_core slow registers latency_ps 471.7 to 568.1 mean 518.5 skew_ps 96.3
    report: 6_final clk_core slow partition pins latency_ps 397.0 to 415.9 skew_ps 19.0
    report: 6_final clk_core slow SRAMs latency_ps 501.4 to 521.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-7 (final)
     - Run top-9 (final)
   * - Hold buffers in the routed ECO
     - 1,578 and 79 (two rounds)
     - 936, 112 and 15 (three rounds)
   * - Register skew at SS
     - 184.4 ps
     - 96.3 ps
   * - Latest register at SS
     - 618.6 ps (flat script)
     - 568.1 ps
   * - Partition pins at SS
     - 418.4 to 455.1 ps
     - 397.0 to 415.9 ps
   * - SRAM clock pins at SS
     - 341.3 ps (earliest, flat script)
     - 501.4 to 521.8 ps
   * - Router markers
     - 0
     - 0

Sign-off and flat clock
-----------------------

The full sign-off run (``signoff run signoff/acb_top.toml --record``, 7 cores) on the final databases gave, among its
first checks::

    FAIL  lvs          6 of 7 items passed, 440 s
            fail opens: 2 of 51882 nets open: _12173_ (_37689_/Y on M1 at 258.836 97.506 um does not reach place5846/A), net5844 (_45802_/B on M1 at 113.751 112.707 um does not reach _45784_/B)
    FAIL  electrical   13 of 14 items passed, 496 s
            fail pending/slew/*: nothing fails under the pending row acb_top:electrical:slew/*: remove the row
    FAIL  parasitics   0 of 3 items passed, 502 s
    FAIL  slack        42 of 43 items passed, 504 s
            fail pending/hold/*: nothing fails under the pending row acb_top:slack:hold/*: remove the row

Later in the same run::

    PASS  ir           2 of 2 items passed, 1088 s
    FAIL  clocks       16 of 17 items passed, 1257 s
            fail pending/slew/*: nothing fails under the pending row acb_top:clocks:slew/*: remove the row
    PASS  constrained  19 of 19 items passed, 1258 s
    PASS  sdc          29 of 29 items passed, 1260 s

Hold, data slew and clock slew now pass in sign-off, so their pending rows were removed. DRC, routing, mutants and
the record had not reported when this record was written. The two open nets are new: the router
ended every round with 0 markers, and the ECO gate counts markers but does not look for opens, so the stage passed
them on. Which round left them was not traced. The ECO gate needs a connectivity item, and the nets a route of their
own; neither was done in this run.

The flat clock script (``make check-flat-clock``) on the final netlists and extractions of both levels::

    flat_clock: ok   insertion: latest clk_core arrival 568.1 ps at u_read_path.u_stripe_table.g_copy[1].g_beat[13].low_word[12]$_DFF_P_/CLK, limit 595 ps
    flat_clock: MISS skew: 151.2 ps from the earliest early arrival 416.9 ps at u_read_path.u_align.collected[6]$_SDFFE_PP0P_/CLK to the latest 568.1 ps, limit 100 ps
    flat_clock: ok   setup_clk_core: worst slack 4.0 ps at SS, u_read_path.u_align.delay_sum[14]$_SDFFE_PN0P_/D, 0 failing endpoints
    flat_clock: MISS hold_clk_core: worst slack -1.0 ps at FF, u_deskew4.u_sram.u_ram/wd_in[122], 8 failing endpoints
    flat_clock: 26 checks, 3 misses, FAIL

The third miss is its parasitics item, on the same two open nets. Insertion is met for the first time (618.6 ps in
run top-7). The pictures (``make top-pictures RUN=top-9``) are ``runs/acb_top_units.png`` and
``runs/acb_top_clock_nets.png``; the global route's usage map is run top-8's, whose global routes this run kept.

Run top-12: the top rebuilt on run link-6's views
=================================================

Run top-12 is the top built by ``make`` on branch ``next`` from synthesis against run link-6's views, whose
partition gives every clock cell its LVT twin after fill (``runs/link6.rst``). Its tree stage bars RVT and SLVT
cells while the tree builder repairs its root nets (commit 3c06718). Its routed ECO stage ran at commits 5db916f
(a clock buffer split twice takes the next free name) and 83128ed (the slew finishing step), and was started again by
``make top-signoff`` at commit 77a9f7a and, with a clock slew finishing step, at commit 7c37604. Figures are from the stage's log (``build/acb_top/logs/5_3_eco.log``), the
final report and sign-off.

ECO rounds
----------

.. list-table:: Gate verdicts of the routed ECO stage
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF alone
     - Other misses
     - Hold buffers or cells
   * - Round 1
     - +7.12 ps
     - -11.64 ps, 35 endpoints under margin
     - 20 slew pins, 49 register clock pins over 58 ps
     - 894
   * - Round 2
     - +13.30 ps
     - -6.59 ps, 6 endpoints
     - 2 slew pins
     - 95
   * - Round 3
     - +2.85 ps
     - +4.71 ps, 5 port endpoints under the 6 ps port margin
     - 1 slew pin (``place8627/Y``, 321.7 ps)
     - 16
   * - Slew step
     - +2.86 ps
     - +4.71 ps, the same 5 port endpoints
     - none
     - ``place8627`` BUFx5 to BUFx6f, 2 nets, 0 markers
   * - Hold step
     - +2.86 ps
     - +4.71 ps, clean
     - none (gate clean)
     - 5 delay cells, 10 nets, 0 markers

The tree stage had put 3,955 hold buffers in. The registers' late arrivals at SS in round 3 spread from 466.7 to
554.1 ps (87.4 ps), against 469.2 to 573.6 ps (104.4 ps) in run top-11, and the partition pins stood at 388.4 to
397.5 ps, early of their window.

Clock trim
----------

From the stage's log::

    report: 5_3_trim clock_cells 1694 swapped_to_lvt 0
    report: 5_3_trim registers 466.2 to 554.1 ps at SS, partition pin window 398.6 to 418.6 ps, centre 408.6 ps
    trim: u_link0 pin at 392.7 ps, one buffer in front of it, BUFx12f, predicted 409.3 ps
    trim: u_link3 pin at 388.4 ps, one buffer in front of it, BUFx3, predicted 408.4 ps
    report: 5_3_trim partition_pins_trimmed 8 over_window 0
    report: 5_3_trim rerouted 51864 drc_markers 0

No clock cell needed a swap: the tree stage had used LVT cells alone. All eight pins got a buffer. The trim's gate
read setup +1.47 ps, hold +4.16 ps at FF alone with 4 port endpoints under their margin, and one slew pin
(``place8751/A``, 324.4 ps).

The slew step on the trim's result sized ``_37447_`` from INVx4 to INVx5 and routed its two nets again. The route
ended with 5 markers (2 shorts and 3 end-of-line keep-outs on M2), all between the inverter's output
``csr_wdata[8]``, which reaches from about x 183 um to x 259 um, and two neighbouring nets, both after the first
attempt and after the open-net step had routed every signal net again on the kept guides. Why the router left the
same shorts twice was not read further. Markers are not a finishing step's to mend, so the stage went on to its round
after the trim, as written.

Round after the trim
--------------------

The round after the trim (``flow/acb_top/hold_eco.tcl``: 1 clock buffer size step, 1 slew size step, 7 hold buffers,
the whole top routed again with 0 markers) left the partition pins at 410.1 to 415.6 ps, inside their window, and
the registers at 465.9 to 554.6 ps at SS. Its gate::

    eco_check: pass setup        worst 12.84 ps at SS, margin 1.0 ps
    eco_check: pass hold_slow    worst 9.34 ps, margin 1.0 ps
    eco_check: pass hold_fast    worst 4.66 ps, margin 1.0 ps
    eco_check: pass slew         0 pins over their limit
    eco_check: pass markers      0 router markers
    eco_check: MISS clock_slew   3 register clock pins over 58 ps at SS, worst 58.2 ps at u_deskew5.start_pointer\[8\]$_SDFFE_PN0P_
    eco_check: MISS hold_alone   worst 4.66 ps at FF alone, 5 endpoints under their margin (1.0 ps, 6.0 ps from a port)
    eco: not clean after the clock trim, its round and the finishing steps

The round had sized the leaf buffer for 55 ps on the trim's wires; the new route of the whole top then gave its
registers a slower edge. A clock edge miss was no finishing step's to mend, so the stage failed as written, after
about 3 h 45 min of this session's part of it (from finishing step 1 before the trim to the last gate).

Clock slew step
---------------

The stage gains a clock slew finishing step (``flow/acb_top/clock_slew_fix.tcl``, commit 7c37604 on branch
``next``): for at most 10 tree buffers whose register clock pins are over 57 ps at SS on the extracted wires, one
step up the tree's LVT buffer sizes, legalized alone, its two nets routed again by the open-net step. It goes before
the other finishing steps, since a larger clock buffer moves its registers' setup and hold. On the failing round's
result, run alone on five threads::

    clock slew fix: pass 0, clkbuf_leaf_4_clk_core_tap_n5_net_regs from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L for 6 pins, worst u_deskew5.start_pointer\[8\]$_SDFFE_PN0P_/CLK at 58.2 ps
    report: 5_3_clock_slew_fix cells 1 nets 2

The open-net step then routed the two nets in its first attempt with 0 markers, and the stage's gate on that result,
extracted again (the same scripts run by hand in a trial folder, not by the stage), read::

    eco_check: pass setup        worst 12.92 ps at SS, margin 1.0 ps
    eco_check: pass hold_fast    worst 4.66 ps, margin 1.0 ps
    eco_check: pass slew         0 pins over their limit
    eco_check: pass markers      0 router markers
    eco_check: pass clock_slew   0 register clock pins over 58 ps at SS, worst 57.0 ps at u_deskew2.sram_addr\[6\]$_SDFF_PN0_
    eco_check: clean
    eco_check: MISS hold_alone   worst 4.66 ps at FF alone, 5 endpoints under their margin (1.0 ps, 6.0 ps from a port)

That leaves the 5 port endpoints at FF alone, which the hold step mends, as it did before the trim.

The flat clock script (``make check-flat-clock`` with ``CHECKS_FLAT_TOP`` set to a netlist written from that trial
database and its extraction, and run link-6's final partition) read::

    flat_clock: figure SS acb_top flop sinks 9180 late_arrival_ps 466.0 to 554.6
    flat_clock: figure SS u_link0 flop sinks 633 late_arrival_ps 516.4 to 528.4
    flat_clock: ok   insertion: latest clk_core arrival 554.6 ps at u_deskew5.g_lane[2].sample[10]$_DFF_P_/CLK, limit 595 ps
    flat_clock: MISS skew: 143.0 ps from the earliest early arrival 411.6 ps at u_read_path.u_align.candidate_wait[1]$_SDFF_PP0_/CLK to the latest 554.6 ps, limit 100 ps
    flat_clock: ok   setup_clk_core: worst slack 12.9 ps at SS, u_deskew4.read_pointer[5]$_SDFF_PN0_/D, 0 failing endpoints
    flat_clock: ok   hold_clk_core: worst slack 4.7 ps at FF, u_deskew1.u_sram.u_ram/wd_in[106], 0 failing endpoints

The skew is 143.0 ps against run top-11's 159.2 ps, still a miss: the top registers' late arrivals spread over 88.6
ps, against about 32 ps that the measure leaves (``signoff/pending``, ``flat_clock_skew``). The hold step and fill
add no clock cell, so the finished run should read about the same; this figure is from the trial, not from a final
database.

The same commit lets the finishing steps and the round after the trim keep their results while their inputs,
verdict and scripts are unchanged, as the rounds already did; before it, every start of the stage ran them again,
about three hours of the work above (the trim itself already kept its result). The first start with it runs them once more, since they have no stamps yet.

State of the run
----------------

The stage was started again at commit 7c37604. Rounds 1 to 3 kept their results; the finishing steps before the
trim ran again with the same figures, and the trim's stamp then matched, so the trim kept its result: those steps
repeat exactly at ten threads. The trim's slew step again left the same 5 markers, and the round after the trim the
same 3 register clock pins at 58.2 ps. The clock slew step then gave the trial's result (the same buffer, 0 markers,
clock slew worst 57.0 ps, only the 5 port endpoints missing at FF alone), and the hold step put 5 delay cells in
front of their drivers (worst -0.45 ps against the 6 ps port margin), routed with 0 markers. Its gate was clean
(setup +12.92 ps, hold +4.66 ps at FF alone, clock slew worst 57.0 ps), and ``make top-signoff`` went on through
fill, the final stage and the GDS. Final report::

    report: 6_final setup slow clk_core   WNS     12.9 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final hold fast clk_core   WNS      4.7 ps TNS        0.0 ps failing 0 of 20336
    report: 6_final cells 49149 cell_area_um2 7771
    report: 6_final clk_core slow registers latency_ps 466.0 to 554.6 mean 501.7 skew_ps 88.5
    report: 6_final clk_core slow partition pins latency_ps 410.0 to 415.4 skew_ps 5.5

The partition pins lie inside their window (the registers' midpoint 510.3 ps less 101.5 ps, within 10 ps: 398.8 to
418.8 ps). Every ECO step keeps its stamp.

Sign-off
--------

``make top-signoff`` at commit 7c37604 went on from the GDS to the top's full sign-off (``signoff run
signoff/acb_top.toml -j 10``, both modes, every corner), whose record check compared its figures with run top-11's in
``runs/signoff.csv``::

    SIGNOFF PASS acb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +12.9 ps and hold +4.7 ps (worst of every corner), static IR drop 1.45% (VSS, 10.2 mV at ``u_deskew7``'s
SRAM), power 76.1 mW, 27 of 30 mutants and 20 of 20 control mutants caught (survivors 12, 13 and 24), 98.7% of lines
and 98.1% of branches covered. Its check lines are in ``runs/top12_signoff.txt``. The top's figures in
``runs/signoff.csv`` were then written from run top-12 by a second full run with ``--record`` (SIGNOFF PASS, 29
passed, the record check not applicable in a recording run, the same figures).

Project checks
--------------

``make -k link-gray checks`` on the final databases of runs link-6 and top-12 (branch ``next``, commit f234e7e)::

    gray_pointers: 16 checks, 0 misses
    reset_xcheck: 39 checks, 0 misses, PASS
    scan_shift: 6 checks, 0 misses, PASS
    scan_shift: 72 checks, 0 misses, PASS
    check_floorplan: 26 checks, 0 misses
    cell_report: 9 checks, 0 misses, PASS
    flat_clock: MISS skew: 143.0 ps from the earliest early arrival 411.6 ps at u_read_path.u_align.candidate_wait[1]$_SDFF_PP0_/CLK to the latest 554.6 ps, limit 100 ps
    flat_clock: 16 checks, 1 misses, FAIL
    flat_clock: 13 checks, 0 misses, PASS

The cell report passes in full for the first time: every clock cell of both levels is LVT, the partition's 169 dummy
loads included (``acb_link.clock_loads_lvt``), and the top's 1,702 clock buffers and gates (``acb_top.clock_tree_lvt``);
SLVT cells are 9.8% of the partition and 7.4% of the top. The flat clock script's SS run passes insertion (554.6 ps,
limit 595 ps) and setup (+12.9 ps) and misses the skew, its FF run passes hold (+4.7 ps on clk_core). These are the
figures of the trial on the ECO result above, read again on the final databases; the hold step and fill added no
clock cell. The registers of the
top spread from 466.0 to 554.6 ps at SS, the SRAMs from 491.4 to 502.1 ps and the partitions' flops from 516.4 to
533.9 ps. The skew stays on the pending row ``flat_clock_skew``.

Flat clock before detailed routing
----------------------------------

``make check-flat-clock-early`` was run afterwards on run top-12's tree stage (``4_2_cts_repair``) and global route
(``5_1_global_route``) databases, each with its own ``CHECKS_BUILD``, against run link-6's final partition. Both
estimate the top's clock wires from the placement as double-width M6, as the tree stage does::

    tree stage:    insertion 483.2 ps, skew 102.3 ps (MISS), top registers 436.6 to 483.2 ps at SS
    global route:  insertion 483.9 ps, skew 100.0 ps (ok),   top registers 439.2 to 483.9 ps at SS

Both miss the specification's aim for the tree stage (about 540 ps and 70 ps), and the flow went on to detailed
routing without this check as a gate. On the routed wires the same tree came to 554.6 ps and 143.0 ps, with the top
registers' spread grown from 46.6 ps to 88.6 ps: the estimate is about 70 ps early and the routed wires widen the
spread, which is the cause recorded on the pending row. Hold at FF in these early runs (-2.3 and -0.2 ps at SRAM
write-data pins) is before the routed ECO's hold repair.

Flat clock gate
---------------

The flow's gate ahead of detailed routing (``make top-clock-gate``, in its reviewed form of commit afda98c) was then
run on run top-12's databases in the build cache, held to cores 0 to 4. It added no stage and changed none. Its check
at global route reads the global routes' own parasitics (``5_1_global_route_slow.spef``), where the early run above
read the placement estimate of the same database::

    clock_gate: ok   overflow: 0 GCells over capacity after the incremental route
    clock_gate: pending flat_clock_skew at 143.0 ps, skew waived up to 143.0 + 10 ps
    clock_gate: ok   4_2_cts_repair_insertion: latest clk_core arrival 483.2 ps at u_read_path.u_align.link_time[0][12]$_SDFFCE_PN0P_/CLK, limit 518 ps
    clock_gate: waived 4_2_cts_repair_skew: 102.3 ps from the earliest early arrival 380.9 ps at u_read_path.u_stripe_table.g_copy[0].g_beat[8].low_word[13]$_DFF_P_/CLK to the latest 483.2 ps, limit 70 ps (pending row flat_clock_skew)
    clock_gate: left to the routed ECO: hold_clk_core: worst slack -2.3 ps at FF, u_deskew5.u_sram.u_ram/wd_in[87], 16 failing endpoints
    clock_gate: ok   5_1_global_route_insertion: latest clk_core arrival 559.8 ps at u_deskew5.g_lane[2].sample[10]$_DFF_P_/CLK, limit 585 ps
    clock_gate: waived 5_1_global_route_skew: 144.9 ps from the earliest early arrival 414.9 ps at u_read_path.u_align.candidate_wait[1]$_SDFF_PP0_/CLK to the latest 559.8 ps, limit 77 ps (pending row flat_clock_skew)
    clock_gate: left to the routed ECO: setup_clk_core: worst slack -22.5 ps at SS, u_deskew4.read_pointer[8]$_SDFF_PN0_/D, 11 failing endpoints
    clock_gate: left to the routed ECO: hold_clk_core: worst slack -26.4 ps at FF, u_deskew5.g_lane[3].sample[1]$_DFF_P_/SI, 39 failing endpoints
    clock_gate: 13 checks, 0 misses, PASS

.. list-table:: Flat clk_core figures at SS on the same tree
   :header-rows: 1

   * - Wires
     - Insertion
     - Skew
     - Top registers
     - Partition flops
   * - Tree stage, placement estimate (double-width M6)
     - 483.2 ps
     - 102.3 ps
     - 436.6 to 483.2 ps
     - 455.0 to 473.6 ps
   * - Global route, its own parasitics
     - 559.8 ps
     - 144.9 ps
     - 470.2 to 559.8 ps
     - 496.1 to 524.4 ps
   * - Final, extracted
     - 554.6 ps
     - 143.0 ps
     - 466.0 to 554.6 ps
     - 516.4 to 533.9 ps

The global routes' parasitics came within 5.2 ps of the extracted insertion and 1.9 ps of the skew, with the same
earliest and latest registers, while the tree stage's estimate was 71 to 76 ps early. The check at global route is
therefore the one that predicts the routed tree, and the gate holds it to 585 ps and 77 ps. A balance made again on
the global routes' parasitics would see the routed spread before detailed routing. It would still meet the derate's
share described in the specification, as the trial on routed wires did (111.5 ps).

On bad inputs the gate fails (``make top-clock-gate-case``, 4 of 4 cases). With an empty pending list it misses both
skew items. With the pending row's figure set to 120.0 ps it misses the skew at global route (144.9 ps over 130 ps).
On a tree-stage run made at the specified limits, without its SRAM figures and with an insertion miss, it misses both
aim items, the levels item and the insertion. On a global-route run cut after 20 lines, without its FF run and with
no route report, it misses both finished items and the overflow.

Clock arrivals on the global routes
-----------------------------------

To find where the spread comes from, ``make top-trial-gr-clock`` timed run top-12's tree (``4_2_cts_repair``) on the
tree stage's estimate and again on a global route made as the stage's first one is (five threads on cores 0 to 4,
without the stage's repair, so its figures differ a little from the stage's own). Register arrivals at SS by tap:

.. list-table:: Late arrivals at SS in ps, tree stage estimate against global routes (six of the twelve taps)
   :header-rows: 1

   * - Tap
     - Registers
     - Tap input, estimate
     - Tap input, routes
     - Registers, estimate
     - Registers, routes
   * - nc (centre)
     - 289
     - 287.4
     - 304.2
     - 453.8 to 461.1
     - 472.2 to 484.0
   * - n2
     - 1,492
     - 197.2
     - 241.8
     - 438.8 to 468.2
     - 490.8 to 525.2
   * - n3
     - 2,543
     - 163.5
     - 202.1
     - 436.6 to 467.8
     - 486.3 to 529.1
   * - n5
     - 1,691
     - 167.1
     - 205.4
     - 440.2 to 476.7
     - 486.4 to 560.4
   * - n6
     - 534
     - 226.7
     - 276.9
     - 439.2 to 470.4
     - 494.4 to 540.5
   * - n1
     - 556
     - 223.3
     - 269.6
     - 451.4 to 483.2
     - 503.7 to 540.5

Every tap input came 37 to 50 ps later on the global routes, except the centre tap's (17 ps), whose branch is short.
Inside the taps the registers' spread grew from 7 to 37 ps to 11 to 74 ps. The widest single branch is tap n5's ungated subtree
(1,264 registers, 488.1 to 560.4 ps), which holds the latest register of the flat check. The earliest are the centre
tap's.

The wires explain the growth inside the taps. ``make top-trial-clock-layers`` on the final DEF::

    clock_layers: upper nets 814, 14185 um (M2 2%, M3 5%, M4 6%, M5 10%, M6 39%, M7 39%), 15.1 ohm/um
    clock_layers: leaf nets 898, 36683 um (M2 29%, M3 36%, M4 23%, M5 6%, M6 6%, M7 1%), 32.8 ohm/um

The leaf nets, which drive the registers, are routed as the router routes signals, mostly on M2 to M4, while global
routing keeps M6 and M7 for the clock nets that drive no register. At the layers' minimum width their wires have
32.8 ohm a micron, 4.4 times the 7.5 ohm that the tree builder and the branch balance estimate. A long leaf is
therefore slower than the builder saw, and its registers come late against those of a short leaf on the same tap.

A trial then built the tree stage on the leaf nets' figure instead (``make top-trial-leaf-rc``: the tree stage and its
repair with the clock wires estimated at 32.8 ohm and 0.172 fF a micron, on run top-12's placed top, five threads on
cores 0 to 4, then the same timing on a global route). One figure for every clock net misjudges the distribution,
whose wires are wide M6 and M7, so the taps' equalization went astray (registers 311.5 to 584.6 ps at the tree
stage). Inside the taps, on the global routes, the registers' spread was no better:

.. list-table:: Registers' spread inside a tap at SS on the global routes, in ps
   :header-rows: 1

   * - Tap
     - Run top-12's tree
     - Tree on the leaf figure
   * - n2
     - 34.4
     - 51.1
   * - n3
     - 42.8
     - 67.7
   * - n5
     - 74.0
     - 50.8
   * - n6
     - 46.1
     - 96.1
   * - n1
     - 36.8
     - 37.0
   * - nc
     - 11.8
     - 16.4

The tree builder made as many buffers on the same levels as in run top-12 (1,096), and the spread came out wider in
four of these six taps and narrower in one. Which of the steps made on the new figure (the builder's choice of
buffers, the branch balance or the taps' equalization) widened it was not read further. A better estimate for the
whole tree alone therefore did not close the spread. A fourth design would
need leaf nets that route as estimated (on the clock layers, under their own rule) or a balance of the leaves on the
global routes' parasitics, together with less insertion (the specification, Clocking and floorplan). It was not built.

Rebuilt from an empty folder
----------------------------

The top was then built again from an empty folder by ``make top-signoff`` in a separate clone of commit afda98c, on
ten threads on cores 5 to 14, beside the partition that had been rebuilt from an empty folder at commit 3a74108
(``runs/link6.rst``), whose stamps matched, so that it was not built again. A first start at commit 7e6228f, ahead
of the gate, was stopped in the tree stage so that the build would run the gate, and a second at commit eb69104
stopped at once at the top's sign-off target, because that commit had dropped the rules of the fill and final
stages. The stages that the first start had finished (synthesis to detailed placement) were kept, since the later
commits did not change their inputs. Each result was compared with run top-12's, SPEF files without their header
lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Against run top-12
   * - Synthesis netlist
     - equal but for the source paths in its attributes
   * - Tree stage and its repair (``4_2_cts_repair.odb``)
     - equal byte for byte
   * - Gate ahead of detailed routing
     - the same 13 verdicts and figures
   * - Global and detailed routing
     - the same stage reports, and the routed top's extraction equal
   * - ECO rounds 1 to 3, the slew and hold steps, the clock trim
     - every extraction equal, and every gate log equal

The build had reached the trim's slew step when this record was written, and it was not run to its end then, so the
routed ECO's last steps, fill, the final stage and sign-off of the rebuilt top are still to be compared.

Pictures
--------

``make top-pictures RUN=top-12`` drew the top's standard cells by unit (``runs/acb_top_units.png``) and the clk_core
nets by layer (``runs/acb_top_clock_nets.png``), both from the final database, and the global route's usage map
(``runs/acb_top_congestion.png``) from its global route. Its usage report reads 40.1% over the die (M6 55%) and 0
GCells over capacity; the SRAM pin channels read 28.2% to 35.1% and the link input channels 27.2% to 32.0%.

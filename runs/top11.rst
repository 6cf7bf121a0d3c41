Run top-11: the clock trim on the routed wires, and hold judged at FF alone
==========================================================================

Run top-11 is run top-10's top carried on from its routed database (``5_2_route.odb``) by ``make``, against run
link-5's views. The three routed ECO rounds kept their results, since their inputs did not change;
the stage then gained two steps, and fill, the final stage, the GDS and sign-off followed. Figures are from the
stage's log (``build/acb_top/logs/5_3_eco.log``), the final report and sign-off.

Clock trim
----------

The routed wires left six of eight partition pins early of their window (the specification, Clocking and
floorplan: the top registers' midpoint less the partition's 101.6 ps, within 10 ps), and the tree builder's repair
of the ``cfg_clk`` net from its pin had put an SLVT buffer on it. The trim (``flow/acb_top/clock_trim.tcl``) reads the
clean ECO result's extraction, gives every clock cell its LVT twin, and puts one LVT buffer in front of each early pin,
or another size on its stub's last buffer, whichever the timer puts nearest the window's centre. The top is then
routed again and judged as a round is. From the stage's log::

    report: 5_3_trim clock_cells 1702 swapped_to_lvt 1
    trim: swapped wire10835 (BUFx6f_ASAP7_75t_SL) to LVT
    report: 5_3_trim registers 469.1 to 573.4 ps at SS, partition pin window 409.6 to 429.6 ps, centre 419.6 ps
    trim: u_link0 pin at 408.2 ps, one buffer in front of it, BUFx12f, predicted 423.8 ps
    trim: u_link2 pin at 418.9 ps, inside the window
    trim: u_link7 pin at 400.1 ps, one buffer in front of it, BUFx3, predicted 419.5 ps
    report: 5_3_trim partition_pins_trimmed 6 over_window 0
    report: 5_3_trim rerouted 51876 drc_markers 0

In this first pass the new route ended with 0 markers and the gate passed (setup +3.19 ps, hold +1.92 ps at FF).
The routed pins came 1.7 to 2.9 ps later than predicted, because the new buffers' short nets have no wires in the
prediction, and every pin ended inside its window (final report: 418.7 to 427.5 ps against 410.1 to 430.1 ps). A
first try had marked the new buffers do-not-touch before connecting their supplies, which ``global_connect`` then
passed over (ODB-0383); the stage was run again with the mark set after the connection.

.. list-table:: Partition pins, late arrival at SS
   :header-rows: 1

   * - Pin
     - Run top-10
     - Predicted
     - First pass (final report)
   * - ``u_link0``
     - 408.2 ps
     - 423.8 ps
     - 426.0 ps
   * - ``u_link1``
     - 406.8 ps
     - 422.3 ps
     - 425.2 ps
   * - ``u_link2``
     - 418.9 ps
     - not trimmed
     - 419.2 ps
   * - ``u_link3``
     - 418.2 ps
     - not trimmed
     - 418.7 ps
   * - ``u_link4``
     - 404.0 ps
     - 420.8 ps
     - 422.6 ps
   * - ``u_link5``
     - 409.0 ps
     - 425.8 ps
     - 427.5 ps
   * - ``u_link6``
     - 401.3 ps
     - 419.4 ps
     - 421.6 ps
   * - ``u_link7``
     - 400.1 ps
     - 419.5 ps
     - 421.6 ps

Hold at FF alone
----------------

The first sign-off of the trimmed top missed hold at FF by 2.6 ps on two endpoints, ``scan_in[30]`` to
``u_link7/scan_in[2]`` and ``scan_in[27]`` to ``u_link6/scan_in[3]``, where the stage's gate had read +1.9 ps. The
trim had made link 7's clock 10.5 ps later at FF. A path from an input port counts from the clock arrival at the
register nearest the mean arrival, and sign-off picks that register on its own extraction: its reference
(``u_deskew5.read_pointer[7]``, 300.6 ps) came 4.5 ps earlier than the gate's (``u_read_path.u_lanes.crossbar_data[23]``,
305.1 ps). The gate's session loads both corners, but loading FF alone gave the same +1.9 ps, so the corners were not
the cause here. That sign-off run was stopped once its timing check had failed, before its DRC; its other finished
checks passed.

The stage now judges hold a second time with FF alone (``flow/acb_top/eco_hold.tcl``), with 5 ps more margin on
paths from an input port, and a shortfall of under 10 ps gets a finishing step (``flow/acb_top/hold_fix.tcl``): one
delay cell in front of each endpoint's driving buffer, routed with the open-net step. Placing the cell at the
partition pin itself cost ``u_link7/rx_data[44]`` 4.5 ps of slack in a first try, because the partition's view asks
more hold of the delay cell's slower edge; in front of the driving buffer it passed.

With the new check, run top-10's third round missed only at FF alone (3 rx_data endpoints, worst +3.92 ps against
the 6 ps port margin), and the hold step mended it in one step (3 delay cells, 6 nets routed with 0 markers). The
trim then ran on that result, and its second route came out differently from the first: setup -2.61 ps at SS, 2
register clock pins at 59.4 ps against the gate's 58 ps, and 4 endpoints under their hold margin at FF alone. These
are not a finishing step's to mend, so the stage went on to its round after the trim.

The round after the trim and the finishing steps
------------------------------------------------

The round after the trim (a full round of ``flow/acb_top/hold_eco.tcl``, 3 clock buffer size steps, routed again
with 0 markers) left setup -2.18 ps and 2 endpoints under their hold margin at FF alone. Three finishing steps
followed: delay cells in front of the drivers of ``u_link6/rx_ctrl[6]`` and ``u_link7/rx_data[42]`` (4 nets routed
again, 0 markers), a threshold voltage swap of 3 cells for setup, after which the extraction found 12 open nets, and
the open-net step, which routed those 12 nets again with 0 markers. Its result passed the gate::

    eco_check: pass setup        worst 4.89 ps at SS, margin 1.0 ps
    eco_check: pass hold_slow    worst 16.11 ps, margin 1.0 ps
    eco_check: pass hold_fast    worst 3.80 ps, margin 1.0 ps
    eco_check: pass clock_slew   0 register clock pins over 58 ps at SS, worst 56.1 ps
    eco_check: pass hold_alone   worst 3.80 ps at FF alone, margins 1.0 ps and 6.0 ps from a port
    eco_check: clean

At the round's start the partition pins stood at 418.1 to 427.4 ps and the registers at 469.9 to 573.6 ps at SS.

Hold buffers and delay cells in the stage: 941, 110 and 13 in rounds 1 to 3 (kept from run top-10), 3 delay cells
in the hold step after round 3, 6 trim buffers on the partition stubs, 10 hold buffers in the round after the trim
and 2 delay cells in its hold step.

Fill, final stage, GDS and sign-off
-----------------------------------

``make top-signoff`` at commit 0be0d62 went on from the cached ECO result through fill, the final stage, the GDS
and the views, then ran the top's full sign-off::

    PASS  slack        42 of 42 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS acb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=7771.6 wire_length_um=7.9849e+05 power_mw=76.278 period_ns=1
             setup_slack_ns=0.004885 hold_slack_ns=0.003803 ...

Hold by corner in sign-off: +16.1 ps at SS, +8.7 ps at TT, +3.8 ps at FF; static IR drop 1.45%; 0 DRC and router
markers; mutants 27 of 30 and 20 of 20 control. The final report (``6_final_clocks.txt``)::

    report: 6_final clk_core slow registers latency_ps 469.2 to 573.6 mean 521.5 skew_ps 104.4
    report: 6_final clk_core slow partition pins latency_ps 418.9 to 426.8 skew_ps 7.9
    report: 6_final clk_core slow SRAMs latency_ps 504.3 to 525.7
    report: 6_final clk_core partition insertion_ps 101.6 (slow)

The partition pins (418.9 to 426.8 ps) lie inside their window, the registers' midpoint 521.4 ps less 101.6 ps within
10 ps: 409.8 to 429.8 ps. The trunk budget is met.

The project's checks on the final databases (``make checks``, then ``make link-gray``):

- reset simulation 39 checks, partition scan shift 6, scan through all 37 chains from the top's pins 72, floorplan
  26, Gray pointers 16: all pass;
- cell report: 9 checks, 1 miss, the partition's dummy loads (112 of 169 not LVT, run link-5). The top's 1,708 clock
  cells are all LVT (``acb_top.clock_tree_lvt``), so that half of the row is closed;
- flat clock script: setup +4.9 ps at SS and hold +3.8 ps at FF, each corner in an sta run of its own, insertion
  573.6 ps (limit 595 ps), skew 159.2 ps (limit 100 ps, miss), from ``u_read_path.u_align.realign_needed[6]`` at 414.4
  ps early to 573.6 ps late. The trim moved the partition pins, not the top registers, so the skew is run top-10's.

The pictures beside this file (``acb_top_units.png``, ``acb_top_clock_nets.png``) are drawn from this run's final
database; the congestion map stays run top-10's, whose global route this run kept.

``make signoff`` from a clean checkout
-------------------------------------

A clean clone of commit 546bb46, with ``build/`` linked to the build cache, an empty ``HOME`` and the make run pinned
to five cores, ran ``make signoff``. It rebuilt no stage and gave::

    SIGNOFF PASS acb_link: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS acb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    gray_pointers: 16 checks, 0 misses
    reset_xcheck: 39 checks, 0 misses, PASS
    scan_shift: 6 checks, 0 misses, PASS
    scan_shift: 72 checks, 0 misses, PASS
    check_floorplan: 26 checks, 0 misses
    cell_report: 9 checks, 1 misses, FAIL

The lock check had nothing to compare in the clone's folder, where the locked limits are not beside the checkout,
and was not applicable there; it passed in the run in the working checkout above. ``make signoff`` stops at the first
failing check script, so ``make check-flat-clock`` was run after it in the same clone: 16 checks and 1 miss at SS
(skew 159.2 ps), 13 checks and 0 misses at FF, the figures above.

The top's figures in ``runs/signoff.csv`` were then written from run top-11 by a sign-off run with ``--record`` in
the working checkout (SIGNOFF PASS, 29 passed, the record check not applicable in a recording run); they were run
top-10's before.

Not run on run top-11: the hand-off (``make handoff``) and the release runs (``--release``); the integration and
release notes keep release 1.0's figures (runs top-10 and link-5).

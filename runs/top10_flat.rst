Run top-10: flat timing one corner at a time, and the clock balanced again on routed wires
========================================================================================

Both items work on the final databases of runs link-5 and top-10 and change neither. The first corrects the flat
clock script, the second is a trial of the third clock balance for the flat skew.

Flat hold at FF
---------------

Run top-10's flat clock check read -0.7 ps of hold at FF on 5 SRAM write-data endpoints, worst
``u_deskew4.u_sram.u_ram/wd_in[122]``, where the top's own sign-off passed hold at every corner. The path was read in
two sta sessions on the same top netlist and SPEF: the flat script's, which loaded SS and FF together, and one with
FF alone and the top's constraints (commit b7ee091, ``report_checks -path_delay min -format full_clock_expanded``)::

    both corners loaded   launch clock at u_deskew4.g_entry[1].word[122]/CLK  281.2 ps   slack -0.7 ps (VIOLATED)
    FF alone              launch clock at u_deskew4.g_entry[1].word[122]/CLK  289.7 ps   slack +5.3 ps (MET)

Both paths start at a top register of the same deskew buffer, so no partition view takes part. With both corners
loaded, the FF figures differed along the whole path: the root buffer's load read 65.0 fF against 66.4 fF, the launch
clock came 8.5 ps earlier and the SRAM's clock 5.2 ps earlier. sta also warns in that session of arcs of the kit's FF
cells that its SS cells lack. Sign-off times one corner at a time and gives +5.3 ps on this pin
(``build/acb_top/signoff/timing/func/FF/sta.tsv``).

The flat clock script now loads one corner a run (commit 9753a9c): SS judges insertion, skew and setup, FF judges
hold, and ``make check-flat-clock`` runs the two side by side and writes one log. On runs link-5 and top-10:

.. list-table::
   :header-rows: 1

   * - Item
     - Both corners in one session
     - One corner a session
   * - Insertion at SS
     - 573.4 ps
     - 573.4 ps
   * - Skew at SS
     - 159.2 ps
     - 159.2 ps
   * - Setup, clk_core at SS
     - +4.4 ps
     - +4.4 ps
   * - Hold, clk_core at FF
     - -0.7 ps, 5 failing endpoints
     - +3.9 ps at ``u_read_path.u_align.loss_cause[7]/D``, the top's sign-off figure
   * - Hold, rx_clk at FF
     - +5.7 to +6.2 ps
     - +5.4 to +7.5 ps

The FF run was seen to fail on a bad input (``make check-flat-hold-case``): with the top's 5,365 HB3xp67 hold cells
swapped for BUFx2 in its netlist, it missed ``hold_clk_core`` at -49.0 ps on 1,117 endpoints.

Clock balanced again on the routed wires (trial)
------------------------------------------------

The tree stage balances each clock gate's branch and each tap on the placement estimate. On run top-10's routed
wires the centre tap's registers came out 469.1 to 483.2 ps at SS and the latest stripe-table branch 563.6 to
570.0 ps, while a single gate's branch spread its registers over 9.9 ps on average and 24.9 ps at most (read on the
final extraction). The specification calls for the balance to be made again on routed parasitics, so this trial
(``make top-trial-routed-balance``, ``flow/acb_top/trials/routed_balance.tcl``) takes run top-10's ECO result
(``5_3_eco.odb`` and its SPEF), measures 152 units on the extraction (136 gate or ungated branches, 8 partition pins at
the pin's arrival plus the partition's 101.6 ps, 8 SRAM clock pins) and puts BUFx12 delay chains in front of each
unit, counted so that its midpoint comes to that of the latest branch (566.8 ps). The last buffer of each chain takes
the size that comes nearest. It then routes the top again as the ECO rounds do, extracts it and runs the flat clock
script with run link-5's final netlist and SPEF. It repairs neither setup nor hold.

From its log and the flat clock script's (``build/trials/routed_balance/``)::

    trial: BUFx12 step 23.8 ps at SS in the new chains
    trial: 260 buffers added; predicted sinks 548.5 to 581.8 ps at SS, a spread of 33.3 ps
    trial: routed again with 0 markers
    flat_clock: figure SS acb_top flop sinks 9180 late_arrival_ps 545.8 to 589.1
    flat_clock: ok   insertion: latest clk_core arrival 589.1 ps at u_read_path.u_stripe_table.g_copy[0].g_beat[2].low_word[5]$_DFF_P_/CLK, limit 595 ps
    flat_clock: MISS skew: 111.5 ps from the earliest early arrival 477.5 ps at u_deskew5.g_entry[0].word[54]$_DFF_P_/CLK to the latest 589.1 ps, limit 100 ps
    flat_clock: MISS setup_clk_core: worst slack -52.3 ps at SS, u_read_path.u_align.operand_time[5]$_SDFFE_PN0P_/D, 79 failing endpoints
    flat_clock: MISS hold_clk_core: worst slack -14.5 ps at FF, u_deskew2.u_sram.u_ram/wd_in[75], 350 failing endpoints

.. list-table::
   :header-rows: 1

   * - Figure, SS unless stated
     - Run top-10 (final)
     - Trial (routed again, not repaired)
   * - Top registers, late arrival
     - 469.1 to 573.4 ps
     - 545.8 to 589.1 ps
   * - SRAM clock pins
     - 504.4 to 524.8 ps
     - 572.8 to 583.4 ps
   * - Partition flops
     - 508.6 to 538.8 ps
     - 566.6 to 588.0 ps
   * - Flat insertion
     - 573.4 ps
     - 589.1 ps
   * - Flat skew
     - 159.2 ps
     - 111.5 ps
   * - Setup, clk_core
     - +4.4 ps
     - -52.3 ps, 79 endpoints
   * - Hold, clk_core at FF
     - +3.9 ps
     - -14.5 ps, 350 endpoints

The balance cut the flat skew from 159.2 to 111.5 ps, the best figure of the three clock designs, and still misses
100 ps. With the constraints' 5% derate, the earliest sink's early arrival is 0.875 of its late one, so at this
insertion the derate alone takes about 68 ps, and the late arrivals of every sink of both levels may spread over about
32 ps. The trial predicted 33.3 ps from the extraction it balanced on and got 43.3 ps after the new route. The
delays move the centre tap's registers about 95 ps later, and paths launched there (the alignment manager's, with
+7 ps of setup before) fail by up to 52 ps, which the routed ECO would have to repair at the cost of more wires moving.

Weaknesses seen: the chain step read from the tree stage's balance chains (29.3 ps) was 5.5 ps more than that of two
new BUFx12 (23.8 ps), so the count uses the new chain's figure; the size sweep of the last buffer gave offsets of
-5.9 to +3.4 ps that do not follow the drive strength (BUFx2 -0.7 ps, BUFx4 +3.4 ps), so the last-buffer sizing may
have done little; the route that followed moved arrivals by up to about 10 ps from the prediction.

Run top-13: the top of the current RTL on run link-7's views
============================================================

Run top-13 is the top built by ``make top-gds`` from synthesis against run link-7's views, in a clone of commit
ad2e36e (the current RTL) with run link-7's build folder, on ten threads on cores 5 to 14. Its third try passed the flat
clock gate ahead of detailed routing, and detailed routing (about 31 minutes) ended with 0 DRC markers, 0 antenna
violations and no unrouted net. The routed ECO stage had just started when this record was written, so nothing below
is signed off.

Synthesis gave 42,544 cells of the top's own. Global placement and its repair left the top at 48% utilization with
setup +12.0 ps at SS on the placement estimate, and global routing ended with no overflow in every try below.

Tree stage and gate
-------------------

The gate runs the flat clock script on the tree stage's database with the aim of 518 ps and on the global routes'
netlist and parasitics with the aim of 585 ps, and waives skew up to the pending figure plus 10 ps (153 ps).

.. list-table::
   :header-rows: 1

   * - Try
     - Tap target
     - Tree stage, latest register
     - Global routes, latest register
     - Global routes, skew
   * - 1, flow of commit ad2e36e
     - 499.3 ps
     - 521.1 ps (MISS)
     - 586.9 ps at ``u_core_reset_sync.release_stage1`` (MISS)
     - 146.1 ps (waived)
   * - 2, clock gates split (commit 6f5eb1e)
     - 473.9 ps
     - 496.3 ps
     - 597.9 ps at ``u_deskew5.g_lane[3].sample[2]`` (MISS)
     - 177.6 ps (MISS)
   * - 3, clock gates sized to ICGx3 (commit dbc9c63)
     - 452.0 ps
     - 478.1 ps
     - 552.3 ps at ``u_deskew5.g_lane[3].sample[1]``
     - 148.2 ps (waived)

In the first try the tap target came from one branch of tap n3. Link 0's lane gate drove 128 registers that the
placer had spread from x = 66 um to x = 244 um, and its tree took about 200 ps from the gate's input to the registers,
where the other gates of that tap took 110 to 145 ps. The taps are equalized to the latest branch, so every register
came about 25 ps later than it needed to. The tree stage now gives such a gate a copy for each group of its registers
that spans no more than 60 um (seven copies here), and the tap target fell by 25.4 ps.

On the second try's global routes the latest register sat behind ``u_deskew5.g_lane[3]``'s gate, whose ICGx1 drove the
wire to its tree's first buffer with 132 ps of slew and 77.5 ps of delay once the leaf nets were routed on M2 to M4.
The tree stage's estimate, made with the clock wires' M6 figure, did not show it. The third try gives every clock gate
the x3 drive before its tree is built. Its registers lie at 436.5 to 478.1 ps at the tree stage and 463.8 to 554.5 ps
on the global routes, the partition pins at 347.9 to 351.6 ps, and the gate passed, against run top-12's 483.2 ps and
559.8 ps.

The global routes of the third try leave setup at -82.5 ps at SS on 25 endpoints and hold at -2.3 ps at FF on 23,
which the gate leaves to the routed ECO stage (runs top-12's and top-11's started near -22 ps). The worst path runs
from ``u_read_path.u_align.active_links[1]`` through the readmission candidate logic to ``operand_time[22]``. A
placement clone buffer on it (``clone15364``, BUFx4 with 12 loads) takes 228.5 ps on the global routes, and the
capture clock, on tap n4, comes 48.5 ps before the launch clock on tap n3. Whether the ECO rounds close it has not been
seen.

::

    clock_gate: MISS 5_1_global_route_insertion: latest clk_core arrival 597.9 ps at u_deskew5.g_lane[3].sample[2]$_DFF_P_/CLK, limit 585 ps
         1   10.4  132.1   77.5 1417.5 ^ u_deskew5.g_lane[3].u_lane_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
         4    7.4   22.5   51.5 1469.1 ^ clkbuf_0_u_deskew5.g_lane[3].u_lane_gate.gclk/Y (BUFx12_ASAP7_75t_L)

Run top-13 was not finished. The alignment manager changed at commit c6808f8 (the flag release), so the top was
laid out again from synthesis as run top-14 (``runs/top14.rst``). Before that, the routed ECO stage was started on run
top-13's routed database at commit 99eb260 on five threads, to see whether it closes the setup figure above. Its first
round's setup repair read -74.0 ps on 30 endpoints before and +2.1 ps after (26 cells resized, 22 of them by threshold
voltage, one clone), and the stage was stopped in that round's route. Fill, the final stage, the GDS, the top's full
sign-off and the project's scripts were not run on run top-13.

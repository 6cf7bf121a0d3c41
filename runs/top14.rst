Run top-14: the top of the current RTL on run link-7's views
============================================================

Run top-14 is the top built by ``make top-gds`` from synthesis against run link-7's views, in the checkout of commit
c6808f8 (the RTL with the flag release), on ten threads on cores 0 to 9. The partition was not touched. Figures below
are from the stages' logs and reports in the build folder, and the lines quoted are copied from them.

Synthesis gave 42,804 cells of the top's own (34,789 um2). The tree stage made 49 clock gate copies for gates whose
registers spread more than 60 um, 38 of them in the stripe table and three with a single register (run top-13 had
seven). Placement and its repair left the top at 48% utilization
with setup +8.0 ps at SS on the placement estimate (from -15.5 ps before repair). Global routing ended with no
overflow (13.6% usage).

Flat clock gate
---------------

The gate passed on its second try. On the first, the tree stage and the global routes met their aims with room, but
the parasitics item failed at both::

    clock_gate: ok   4_2_cts_repair_insertion: latest clk_core arrival 480.9 ps at u_read_path.u_align.link_time[1][8]$_SDFFCE_PN0P_/CLK, limit 518 ps
    clock_gate: ok   5_1_global_route_insertion: latest clk_core arrival 520.3 ps at u_deskew1.start_time[5]$_SDFFE_PN0P_/CLK, limit 585 ps
    clock_gate: waived 5_1_global_route_skew: 111.9 ps from the earliest early arrival 408.4 ps at u_read_path.u_align.delay[3][3]$_SDFFCE_PN0P_/CLK to the latest 520.3 ps, limit 77 ps (pending row flat_clock_skew)
    clock_gate: MISS 5_1_global_route_parasitics: 1 drivers without full parasitics place8668/Y, 1409 without a net or tied

``place8668`` is a BUFx2 that placement put on the scan path from ``u_lanes.g_link[1].landed_word[96]`` to
``landed_word[85]``. Scan stitching then connected that scan input elsewhere, and the buffer was left driving a net
with no load, which is never routed or extracted. The tree repair stage now removes buffers without a load after the
chains are stitched and reordered (commit e9d4137). It removed this one, and the second try read the same
insertion and skew and passed (13 checks, 0 misses). The global routes left setup at -22.4 ps at SS on 4 endpoints
(``u_align.operand_time``) and hold at -11.0 ps at FF on 13 scan inputs to the routed ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage, latest register
     - Global routes, latest register
     - Global routes, skew
   * - top-12 (release 1.1)
     - 483.2 ps
     - 559.8 ps
     - 144.9 ps
   * - top-13, third try
     - 478.1 ps
     - 552.3 ps
     - 148.2 ps
   * - top-14
     - 480.9 ps
     - 520.3 ps
     - 111.9 ps

Detailed routing took 40 minutes and ended with 0 DRC markers, 0 antenna violations and no unrouted net.

Routed ECO
----------

The first round sized 255 clock buffer steps and split leaf buffers, repaired setup from -27.2 ps to +1.4 ps and
inserted 509 hold buffers, then routed the top again. Its gate::

    eco_check: MISS setup        worst -33.88 ps at SS, margin 1.0 ps
    eco_check: MISS hold_fast    worst -20.28 ps, margin 1.0 ps
    eco_check: MISS slew         8 pins over their limit
    eco_check: pass markers      0 router markers
    eco_check: MISS clock_slew   101 register clock pins over 58 ps at SS, worst 144.8 ps at u_read_path.u_stripe_table.g_copy\[0\].g_beat\[7\].high_word\[5\]$_DFF_P_

On the first routed wires, 16 register clock pins were already over 58 ps, up to 122 ps, all on 32-load leaf nets of
taps n2 to n5. After the round's new route the worst pins sit on the stripe table's gated leaf nets: the leaf of
``g_beat[7].u_high_gate``'s copy 23 kept its driver and its 12 loads, but its wire grew from 93 um (mostly M3 and M4)
to 150 um with 59 um of M5 and 17 um of M6, and its capacitance from 18.1 fF to 29.2 fF. The second round started on
that result.

The second round sized 25 clock buffer steps, split one leaf buffer, took setup to +3.3 ps on its estimate and put in
107 hold buffers, then routed the top again::

    eco_check: MISS setup        worst -29.79 ps at SS, margin 1.0 ps
    eco_check: pass hold_slow    worst 16.96 ps, margin 1.0 ps
    eco_check: MISS hold_fast    worst -1.70 ps, margin 1.0 ps
    eco_check: MISS slew         4 pins over their limit
    eco_check: pass markers      0 router markers
    eco_check: MISS clock_slew   12 register clock pins over 58 ps at SS, worst 61.2 ps at u_read_path.u_stripe_table.g_copy\[0\].g_beat\[5\].high_word\[21\]$_DFF_P_

The clock edges came back close to the gate's limit, but setup fell by 33 ps again with the new wires. The worst path
runs from ``u_sched.under_way`` through the scheduler's entry logic to ``u_sched.next_entry[35]``, whose launch clock
comes at 497.8 ps and capture clock at 443.2 ps. It passes a 33-load buffer net (``place6273``, 45.1 fF) whose
OR4x1 load then takes 176.6 ps, and a hold buffer that an earlier round put in front of the endpoint
(``hold15918``, HB3xp67, 84.0 ps)::

    33   45.1   29.6   60.5 1068.4 v place6273/Y (BUFx10_ASAP7_75t_L)
     1    0.9   26.3  176.6 1244.9 v _62775_/Y (OR4x1_ASAP7_75t_SL)
     1    0.9   31.2   84.0 1374.2 v hold15918/Y (HB3xp67_ASAP7_75t_R)
                             -29.8   slack (VIOLATED)

The third round repaired setup from -29.8 ps to +5.6 ps on the old wires (two pin swaps), sized seven clock buffers
and put in 28 hold buffers. After its new route::

    eco_check: MISS setup        worst -27.16 ps at SS, margin 1.0 ps
    eco_check: pass hold_fast    worst 3.28 ps, margin 1.0 ps
    eco_check: MISS slew         9 pins over their limit
    eco_check: pass markers      0 router markers
    eco_check: pass clock_slew   0 register clock pins over 58 ps at SS, worst 57.5 ps at u_read_path.u_stripe_table.g_copy\[0\].g_beat\[10\].high_word\[13\]$_DFF_P_
    eco_check: MISS hold_alone   worst 3.28 ps at FF alone, 11 endpoints under their margin (1.0 ps, 6.0 ps from a port)
    eco: not clean after 3 rounds and the finishing steps

Each round repaired setup to a few picoseconds on the old wires, and its new route then took 27 to 34 ps off the
scheduler's paths, so further rounds of the same kind would not converge. The clock edges and hold did converge. A
setup miss of 10 ps or more was no finishing step's to mend, so the stage stopped. In a trial of the setup margin
script on the first round's input (the same routed wires), threshold voltage swaps alone, which keep every wire, took
setup from -31.4 ps to +17.3 ps with 26 swaps. The threshold voltage finishing step now takes a setup miss of up to
40 ps (commit 79548cf), and the stage was started again at 17:56 from its kept rounds. The third round's verdict now
counts as finishable, and the first finishing step (slew) sized two drivers::

    eco: round 3 misses only what a finishing step mends
    slew fix: pass 0, place6383 from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L for _71013_/B1 at 328.6 ps
    slew fix: pass 0, place10130 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L for _66889_/B1 at 331.4 ps
    slew fix: pass 1, place6383 from BUFx8_ASAP7_75t_L to BUFx10_ASAP7_75t_L for _64536_/B1 at 323.7 ps

The slew step's route did not end clean. Its four nets were routed around the kept wires, where the router stopped
on a scan enable pin without an access point (DRT-1231), took that net out too and held 24 markers from its third pass
to its twentieth. The whole top was then routed again on the same guides and ended with the same 24 markers, all on
``net6383`` (``place6383``'s 16 loads, from x = 179 to 281 um across SRAM 3 and the stripe table) and ``net6384``
(its input, 13 loads). They are shorts, end-of-line and cut spacing where the two nets reach the stripe table's
OA22x2 inputs. The gate on that result::

    eco_check: MISS setup        worst -29.42 ps at SS, margin 1.0 ps
    eco_check: pass hold_fast    worst 3.58 ps, margin 1.0 ps
    eco_check: pass slew         0 pins over their limit
    eco_check: MISS markers      24 router markers
    eco_check: pass clock_slew   0 register clock pins over 58 ps at SS, worst 57.5 ps at u_frame_counter.frame_count\[22\]$_SDFF_PN0_
    eco_check: MISS hold_alone   worst 3.58 ps at FF alone, 9 endpoints under their margin (1.0 ps, 6.0 ps from a port)
    eco: not clean after 3 rounds and the finishing steps

The incremental global route of the two resized nets had run their pin connections along M2 through the stripe table
for up to 3.4 um (round 3's guides reached each pin from above). A second try routed the step's nets globally on M3
to M7 only, which kept M2 to each pin's own cell, but the router held 38 markers on the same two nets around the kept
wires and again after routing the whole top (setup -34.60 ps, hold +1.34 ps at FF, 0 slew pins). That change was
taken back. The route around the kept wires now stops after six passes rather than 20 (commit a82b80d), which saved
about 20 minutes on the second try.

A trial then kept the round's own guides for the two nets and left out the step's global route (the steps of
``make top-trial-slew-keep-guides``, run in a scratch folder on ten threads). It held 39 markers around the kept
wires and the same 39 after routing the whole top, 20 of them on ``net6383`` and 19 on ``net6384``::

    eco open: attempt 2 routed with 39 markers
    eco open: routing every signal net again on its guides
    report: 5_3_open drc_markers 39

Round 3 routed the same guides with 0 markers and the BUFx6f driver, so the markers follow the resized driver
(BUFx10, moved 0.27 um by legalization), not the guides. Why a larger driver leaves shorts along its nets' loads was
not found. Threshold voltage alone does not mend the slew. In a trial on
round 3's result (``make top-trial-slew-vt``, which swaps the two drivers and keeps every wire), ``place10130`` in
SLVT cleared its pin, but ``place6383`` in SLVT left all eight pins of ``net6383`` over the kit's 320 ps, at up to
330.1 ps against 338.3 ps, because most of their edge comes from the wire::

    trial: place6383 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
    trial: place10130 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    _64590_/B1                            320.00  330.08  -10.08 (VIOLATED)
    _71013_/B1                            320.00  320.31   -0.31 (VIOLATED)

Not done in this run: a clean routed ECO, the setup margin stage, fill, the final stage, the GDS, the top's full
sign-off and the project's scripts on it, and the pictures. Run top-14's best routed result is round 3's
(``eco3``, 0 markers, setup -27.16 ps at SS, hold +3.28 ps at FF, nine pins over the slew limit).

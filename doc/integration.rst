Piopio-ACB integration notes
============================

``acb_top`` is a hard block of 522.18 by 174.96 um that bonds eight CPRI links into one stream for the pool fabric. The
baseband pooling chip carries four of them. Each block holds eight link partitions (``acb_link``) in a row along its
north edge, each under its own rx pins, and sends its output on a 256-bit bus from the middle of its south edge. These
notes are for you if you place the block in the chip, connect its pins, clocks, resets and supplies, and close the
chip's timing around it. The function is in the Piopio-ACB specification, and the ports and registers are in the
Piopio-ACB interface document.

The block described here is that of run top-12, with the partitions of run link-6. Both levels are signed off by the
project's sign-off command, and the flat clock skew stays open (see What was not checked). Where a figure below could
not yet be read from runs top-12 and link-6, it names the earlier run that it comes from.

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools, and the views of each level are written from
its final database.

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``acb_link``
     - Top ``acb_top``
   * - GDS
     - ``build/acb_link/6_final.gds``
     - ``build/acb_top/6_final.gds``
   * - LEF abstract
     - ``build/acb_link/views/acb_link.lef``
     - ``build/acb_top/views/acb_top.lef``
   * - Liberty (SS, TT, FF)
     - ``build/acb_link/views/acb_link_{ss,tt,ff}.lib``
     - ``build/acb_top/views/acb_top_{ss,tt,ff}.lib``
   * - Netlist, SPEF, SDC
     - ``build/acb_link/views/``
     - ``build/acb_top/views/``

The partition's views were written from run link-6's final database and the top's from run top-12's. Each Liberty
view is written with only its own corner loaded and without a driving cell at the inputs, so give every input the
driver of your own netlist. The top's views hold the eight partitions inside them. The hand-off package (``make
handoff``) of release 1.1 was built from runs link-6 and top-12, and that of release 1.0 from runs link-5 and top-10.

Pin map
-------

Every signal pin sits on the die edge. Positions are pin centres in um from the block's lower-left corner in its own
orientation (R0), read from run top-12's final database, where they stand as in run top-7's. Pins on M5 are
0.024 um wide and reach 0.2 um into the block. Pins on M4 are 0.2 um long and 0.024 um high. The block uses every
layer up to M7, and its LEF abstract (run top-12's, in the hand-off of release 1.1) blocks M1 to M7 over the whole
block, so chip wires can cross it on M8 and M9 only.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge
   * - north
     - M5
     - ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN``, ``rx_ctrlN``
     - x = 12.252 to 509.292, each pin right above the partition pin that it feeds (table below)
   * - south
     - M5
     - ``pool_data``, ``pool_mask``, ``pool_valid``, ``pool_hyperframe``, ``pool_ready``, ``pool_credit``,
       ``clk_core``, ``rst_core_n``
     - x = 111.084 to 411.084, about 1.1 um apart (table below)
   * - west
     - M4
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - y = 34.380 to 116.364, facing the port registers beside link 0's SRAM
   * - east
     - M4
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - y = 34.428 to 116.268
   * - over the block
     - M7
     - ``VDD``, ``VSS``
     - 48 straps of each net, the full height of the block (see Power)

The north pins of link N lie over partition ``u_linkN``, whose west edge is at x = 9.12 + 64N um to within 0.04 um.

.. list-table:: North edge, M5, y = 174.96
   :header-rows: 1

   * - Link
     - ``rx_dataN`` (64)
     - ``rx_ctrlN`` (8)
     - ``rx_clkN``
     - ``rx_rst_nN``
   * - 0
     - 12.252 to 60.636
     - 17.628 to 61.308
     - 37.116
     - 36.444
   * - 1
     - 76.236 to 124.620
     - 81.612 to 125.292
     - 101.100
     - 100.428
   * - 2
     - 140.220 to 188.604
     - 145.596 to 189.276
     - 165.084
     - 164.412
   * - 3
     - 204.252 to 252.636
     - 209.628 to 253.308
     - 229.116
     - 228.444
   * - 4
     - 268.236 to 316.620
     - 273.612 to 317.292
     - 293.100
     - 292.428
   * - 5
     - 332.220 to 380.604
     - 337.596 to 381.276
     - 357.084
     - 356.412
   * - 6
     - 396.252 to 444.636
     - 401.628 to 445.308
     - 421.116
     - 420.444
   * - 7
     - 460.236 to 508.620
     - 465.612 to 509.292
     - 485.100
     - 484.428

The ``rx_dataN`` and ``rx_ctrlN`` bits interleave in the order of the partition's own pins. Read the bit order from
the LEF abstract.

The south edge carries the pool bus in lane order from west to east, each lane's 32 data bits followed by its mask
bit, with the clock, reset and handshake pins between lanes 3 and 4.

.. list-table:: South edge, M5, y = 0
   :header-rows: 1

   * - Pins
     - x
   * - lane 0: ``pool_data[31:0]``, ``pool_mask[0]``
     - 111.084 to 145.644, 146.796
   * - lane 1: ``pool_data[63:32]``, ``pool_mask[1]``
     - 147.900 to 182.460, 183.564
   * - lane 2: ``pool_data[95:64]``, ``pool_mask[2]``
     - 184.716 to 219.276, 220.380
   * - lane 3: ``pool_data[127:96]``, ``pool_mask[3]``
     - 221.484 to 256.092, 257.196
   * - ``pool_valid``, ``pool_hyperframe``, ``rst_core_n``
     - 258.300, 259.404, 260.556
   * - ``clk_core``
     - 261.660
   * - ``pool_credit``, ``pool_ready``
     - 262.764, 263.868
   * - lane 4: ``pool_data[159:128]``, ``pool_mask[4]``
     - 264.972 to 299.580, 300.684
   * - lane 5: ``pool_data[191:160]``, ``pool_mask[5]``
     - 301.788 to 336.348, 337.500
   * - lane 6: ``pool_data[223:192]``, ``pool_mask[6]``
     - 338.604 to 373.164, 374.268
   * - lane 7: ``pool_data[255:224]``, ``pool_mask[7]``
     - 375.420 to 409.980, 411.084

.. list-table:: West edge, M4, x = 0
   :header-rows: 1

   * - Pins
     - y
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 34.380 to 65.724
   * - ``reg_ack``, ``reg_error``
     - 66.780, 67.788
   * - ``cfg_rst_n``, ``cfg_clk``
     - 68.796, 69.804
   * - ``reg_req``, ``reg_write``
     - 70.812, 71.820
   * - ``reg_addr[0]`` to ``reg_addr[11]``
     - 72.828 to 83.964
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 84.972 to 116.364

On the east edge (M4, x = 522.18) each chain's ``scan_in[n]`` sits 1.1 um below its ``scan_out[n]``, and the pairs
rise in chain order about 2.2 um apart, from ``scan_in[0]`` at y = 34.428 to ``scan_out[36]`` at y = 116.268.
``test_mode`` (y = 75.900) and ``scan_en`` (y = 77.004) sit between chains 18 and 19.

Clocks
------

``clk_core`` enters at the south pin. The top's tree carries it to every top register and SRAM and to each
partition's ``clk_core`` pin, and the partition's own tree takes it on to the partition's flops. The top's
distribution is the one that the specification describes (Clocking and floorplan): a matched tree from the pin to
twelve taps, a local tree from each tap, and stubs from the taps to the partition pins and SRAMs. Run top-12 built
the same distribution as runs top-8 to top-11, and its routed ECO stage then trimmed it on the routed wires with one
buffer in front of each partition pin, which brought the pins into their window. The flat skew is open. The figures in
the table are those of run top-12, from the flat clock check (``make check-flat-clock``) on the final netlists and
extractions of runs top-12 and link-6, which times SS and FF each in an sta run of its own, from run top-12's final
report, and from its full sign-off (``make top-signoff``, ``runs/top12.rst``). All are arrivals from the
``clk_core`` pin at SS unless a row says otherwise. The flat figures are late arrivals with the constraints' 5%
derate, and the skew runs from the earliest early arrival to the latest late one.

.. list-table:: ``clk_core`` in run top-12
   :header-rows: 1

   * - Figure
     - Target
     - Run top-12
   * - Flat insertion, latest arrival at any flop or SRAM of both levels
     - 595 ps
     - 554.6 ps at ``u_deskew5.g_lane[2].sample[10]`` (met)
   * - Flat skew, earliest early arrival to latest arrival
     - 100 ps
     - 143.0 ps, from 411.6 ps at ``u_read_path.u_align.candidate_wait[1]`` (miss)
   * - Top registers
     -
     - 466.0 to 554.6 ps, mean 501.7 ps (mean from the final report)
   * - SRAM clock pins
     -
     - 491.4 to 502.1 ps
   * - Partition ``clk_core`` pins (final report)
     - the registers' midpoint less the partition's 101.5 ps, within 10 ps: 398.8 to 418.8 ps; at most 484.6 ps
     - 410.0 to 415.4 ps (met)
   * - Partition flops
     -
     - 516.4 to 533.9 ps
   * - Mean arrival that the port budgets count from, at SS, TT and FF (sign-off)
     -
     - 469.7, 364.7 and 304.9 ps
   * - Largest distance of the 276 registers on ``clk_core`` ports from that mean at SS (sign-off)
     - 50 ps
     - 28.6 ps (32.0 ps at FF)

The pool bus budgets count from the mean arrival of ``clk_core`` at the block's registers (the interface, Port budgets),
as the sign-off run reads it. The pool fabric must therefore clock the flops that capture ``pool_data``,
``pool_valid``, ``pool_mask``, ``pool_hyperframe`` and ``pool_ready`` and launch ``pool_credit`` at that same insertion,
measured from the point where your clock tree reaches the block's ``clk_core`` pin, at every corner. A fabric clock that
is later than the mean takes the difference from the setup of ``pool_credit`` in the block and from the hold of the pool
outputs in the fabric. An earlier one takes it from the setup of the pool outputs in the fabric and from the hold of
``pool_credit``. Cover either in the chip's timing.

``rx_clkN`` must come from link N's SerDes to its pin on the north edge, which lies over partition N. In run link-6's
sign-off (``runs/link6.rst``), the partition's 76 rx input registers see ``rx_clk`` at a mean of 188.4 ps at SS
(137.3 ps at TT, 109.4 ps at FF) from the partition pin, none more than 15.7 ps from it, and the PHY's launching flops
must match that arrival in the same way. The short wire from the top pin to the partition pin was not measured on its
own. ``cfg_clk`` enters on the west edge. In run top-12's sign-off its 80 register-port registers see it at a mean of
132.5 ps at SS (98.8 ps at TT, 80.4 ps at FF), none more than 10.3 ps from it, and the register host must match that
arrival.

Port budgets
------------

Each budget is the delay allowed outside the block, counted from the mean arrival of its clock at the block's
registers on that port. The sign-off configuration of the top holds the constraints to at least these budgets in
both modes. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget outside the block (max, min)
     - Clock
   * - ``rx_dataN``, ``rx_ctrlN``
     - in
     - 950 ps, 0
     - ``rx_clkN``
   * - ``pool_data``, ``pool_valid``, ``pool_mask``, ``pool_hyperframe``, ``pool_ready``
     - out
     - 450 ps, 0
     - ``clk_core``
   * - ``pool_credit``
     - in
     - 500 ps, 0
     - ``clk_core``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 4000 ps, 0
     - ``cfg_clk``
   * - ``reg_ack``, ``reg_error``, ``reg_rdata``
     - out
     - 4000 ps, 0
     - ``cfg_clk``
   * - ``scan_in[n]``, ``scan_out[n]``
     - in, out
     - 20% of the chain clock's period (2000 ps in shift), 0
     - the chain's clock (see Test)
   * - ``scan_en``, ``test_mode``
     - in
     - static, held by case analysis in each mode
     - none
   * - ``rst_core_n``, ``cfg_rst_n``, ``rx_rst_nN``
     - in
     - no budget, 1000 ps from the pin to the synchronizers, no hold check
     - none

The scan budget is a fifth of the period because the east pins lie up to 500 um from the farthest chain ends.

Power
-----

The block's supply pins are its M7 straps. Each net has 48 vertical straps, 0.544 um wide and 10.8 um apart, over
the full height of the block (y = 1.071 to 173.889). The VSS straps stand at x = 3.08 + 10.8k and the VDD straps 5.4 um
east of them (k = 0 to 47). The block's own grid runs under them on M1, M2, M5 and M6, and the partitions' M5 straps
join the top's M6.

Your grid must land on every fourth strap of each net, 43.2 um apart, at five points along each, so 60 points a net.

.. list-table:: Feed points
   :header-rows: 1

   * - Net
     - x (j = 0 to 11)
     - y
   * - VDD
     - 19.28 + 43.2j
     - 18.353, 52.916, 87.480, 122.044, 156.607
   * - VSS
     - 13.88 + 43.2j
     - 18.353, 52.916, 87.480, 122.044, 156.607

The static IR-drop limit of 3% is shared as 0.5% inside each partition and 2.5% at the top. Each level's analysis
holds its supplies ideal at its feed points (the partition's at its M5 pins, the top's at the 60 points above). The
drop in your grid down to the feed points is therefore outside the 3%, and you must budget it at the chip. Every SRAM
is given 3 mW, the specification's figure, because the kit's SRAM model is an estimate, and the sign-off run adds it
to the model's own power (below).

.. list-table:: Power and static IR drop at TT, testbench workload with all eight links at the high rate
   :header-rows: 1

   * - Level
     - Run
     - IR share
     - VDD drop
     - VSS drop
     - Power
   * - partition ``acb_link``
     - link-6
     - 0.5%
     - 0.21% (1.44 mV)
     - 0.21% (1.48 mV)
     - 2.309 mW
   * - top ``acb_top``
     - top-12
     - 2.5%
     - 1.15% (8.03 mV, at ``u_deskew7``'s SRAM)
     - 1.45% (10.2 mV, at ``u_deskew7``'s SRAM)
     - 76.1 mW

Of the top's 76.1 mW, the eight partitions count for 18.5 mW at run link-6's 2.309 mW each, and the top's cells for
33.7 mW, of which 22.7 mW is the SRAM model's own power. The sign-off run then adds the specification's 3 mW for each
SRAM, 24 mW, so the SRAMs are counted twice and the figure is high by up to 22.7 mW (run top-12's power report, by
instance). Added, the worst drops of the two levels come to 1.66% on VSS and 1.35% on VDD.

Resets
------

Each clock domain has its own active-low reset. You can assert any of them at any time, alone or together, and
release them in any order. Each is asserted asynchronously and released through a synchronizer in its own domain, so
you need not time the release against a clock. In ``test_mode`` the synchronizer outputs are held inactive.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - What happens
   * - ``rx_rst_nN``
     - Link N's rx half and its elastic buffer are cleared and ``rx_dataN`` is ignored. The partition shows the link
       lost at once, so the top drops it if it is active, and the other links go on. After release the enable
       handshake repeats by itself if ``CONTROL.enable`` is set, and the link locks again and is readmitted when its
       hyperframe words lie inside its bounds (the specification, Loss and readmission). The reset clears the link's
       realignment flag.
   * - ``rst_core_n``
     - Every core register, the elastic buffers, the deskew buffers, the alignment and the credits are cleared.
       ``pool_ready`` stays low until the credit counter is cleared. An access in progress ends with ``reg_error``
       and new requests wait for the release. The rx halves stop extracting, since their enable is withdrawn. After
       release the registers hold their reset values, so the bond must be brought up again.
   * - ``cfg_rst_n``
     - The register port's registers are cleared and ``reg_ack`` is low. A core access already started completes in
       the core, which takes the next request only after it has seen ``reg_req`` low.

Credits and the pool bus
------------------------

The block sends a beat only when it holds a credit, and each beat uses one. It counts a credit for every cycle in which
``pool_credit`` and ``pool_ready`` are both high, so a pulse while ``pool_ready`` is low is lost. Your fabric must
follow these rules at ``pool_ready``:

- While ``pool_ready`` is low, send no credit. It is low during a core reset and until the credit counter has been
  cleared.
- When ``pool_ready`` falls, treat every credit given before the fall as cancelled.
- When ``pool_ready`` rises, give one credit for each free entry of your buffer at once, and then one more for each
  entry that you free.
- Never hold more than 255 credits out. The counter saturates at 255.

A beat that waits only for a credit appears on ``pool_valid`` six cycles after the cycle with ``pool_credit`` high.
Without credits the deskew buffers fill, and links are lost when a buffer would overflow.

Bringing up a bond
------------------

1. For each link, write ``RATE``, ``LOSS_THRESHOLD`` and the container table while ``CONTROL.enable`` is 0, then set
   ``CONTROL.enable`` and poll ``STATUS`` until the acknowledge is set.
2. Write ``WAIT_LIMIT`` for each link from the longest gap between completed 128-bit words of its table, and
   ``ALIGN_RESERVE`` for any table that fills its first word more slowly than a full table.
3. Write the stripe table, ``STRIPE_LENGTH`` and ``HYPERFRAME_BEATS``, then set ``COMMAND.commit``. With no alignment
   and no realignment pending the commit takes effect at once.
4. Write ``BOND_LINKS``. The first alignment waits until every bonded link is locked, and ``ALIGN_STATUS.aligned``
   shows when it is done.

To change one link's rate or table while the others run, clear its ``CONTROL.enable``, wait until ``STATUS[3:2]``
(acknowledge and pending) reads 0 and rewrite it. Write the new stripe table into the inactive copy and commit, and
enable the link again once ``COMMAND.commit`` reads 0. The copies switch at a hyperframe-start beat that every active
link shares, so the link rejoins on the new table. A link that rejoins on a stripe table written for its old setting can
hold up the beats in its first hyperframe, and it is then flagged. A link whose ``rx_clk`` is stopped, for example with
its SerDes down, cannot settle the handshake, so reconfigure it under its rx reset. With its ``rx_rst_nN`` asserted,
``STATUS[3:2]`` reads 0 once ``CONTROL.enable`` is clear. An enable written meanwhile is acknowledged after the reset
ends with ``rx_clk`` running.

A rate or table change moves the link's hyperframe words, because a link is timestamped when the first sample of its
hyperframe ends. With the first container at IQ bit 0, a change to the low rate moves them about 21 cycles later (the
design review, N2), and a first container placed later in the IQ block moves them by the time its bits take on the
line. The link rejoins in place only if that keeps it inside its readmission bounds, given below. To move the latest
link later, the running alignment must have been made with ``ALIGN_RESERVE`` of at least that move plus what its tables
need, and the earliest link can move at most four cycles earlier.

A link that you add to ``BOND_LINKS`` while the bond runs is admitted as a relocked link. Its line must lie between four
cycles before the base and ``READ_DELAY - 32`` cycles after it, where the base is the line time of any active link less
its ``LINK_STATUS`` delay, and its hyperframe-start word must be in its SRAM when the start beat falls due. A link that
comes back near the late bound must also complete its later words in time, as ``ALIGN_RESERVE`` provides at an
alignment. Otherwise ``LINK_STATUS.realign`` is set, and the link joins only at a full realignment
(``COMMAND.realign``), which stops the beats of the running links. A flagged link that stays locked is not readmitted
by itself, even when it comes back at its old place, and its flag stays set until the realignment is accepted. A flagged
link that loses sync, is held in rx reset or is disabled loses its flag and its kept delay, and it is readmitted when
it locks again inside its bounds. So a link whose ``rx_clk`` stopped and runs again in phase with its old line, whose
framer gives one late hyperframe word and then loses sync, comes back at its old place. Note that a link that is
readmitted, holds up the beats and is flagged can do so again after each sync loss. A link whose ``rx_clk`` is stopped
still shows locked, because its state is frozen, so a flag set then does not clear and a full realignment would wait
for its words. Hold a link whose SerDes is down in rx reset, which shows it lost and clears its flag. When only flagged links remain
in the bond with a kept delay, the next alignment is a full one by itself. Write a new bond in one write, since a
collection under way keeps the links that it started with.

A new alignment by itself waits for a bonded link that keeps a delay, and a full realignment waits for every bonded
link. While the links that keep a delay are down, ``ALIGN_STATUS`` shows neither aligned nor failed and no active link,
and the other bonded links show neither active nor flagged, even when they are locked. The same holds when a
collection has started on a link that is lost again before its first word. Take every link that stays down out of
``BOND_LINKS``. The bond then aligns in full by itself, and a collection under way ends once you write
``COMMAND.realign`` after that.

Test
----

The block has 37 scan chains, and every chain starts at ``scan_in[n]`` and ends at ``scan_out[n]`` on the east edge.
Chains 4k to 4k+3 pass straight through partition ``u_linkk`` as its chains 0 to 3, with no top flop on them. Shift at
100 MHz on every clock with ``scan_en`` and ``test_mode`` high. The ASAP7 scan flop has only an inverted output, so
each flop inverts the bit that it passes on, and a chain with an odd number of flops delivers its input inverted.

.. list-table:: Scan chains of run top-12 and run link-6
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop, after ``scan_in``
     - Last flop, before ``scan_out``
     - Output
   * - 4k (k = 0 to 7)
     - ``rx_clkk``
     - 1,218
     - ``u_linkk/u_shadow.shadow_length[60]``
     - ``u_linkk/u_elastic_buffer.g_entry[3].entry[32]``
     - true
   * - 4k+1
     - ``rx_clkk``
     - 1,210
     - ``u_linkk/u_elastic_buffer.g_entry[20].entry[34]``
     - ``u_linkk/u_elastic_buffer.g_entry[8].entry[50]``
     - true
   * - 4k+2
     - ``clk_core``
     - 309
     - ``u_linkk/u_register_slice.container_length[44]``
     - ``u_linkk/u_register_slice.addr_q[7]``
     - inverted
   * - 4k+3
     - ``clk_core``
     - 318
     - ``u_linkk/u_register_slice.container_start[96]``
     - ``u_linkk/u_core_half.link_data[51]``
     - true
   * - 32
     - ``clk_core``
     - 2,294
     - ``u_deskew7.g_entry[0].word[122]``
     - ``u_deskew7.g_entry[0].word[111]``
     - true
   * - 33
     - ``clk_core``
     - 2,294
     - ``u_deskew7.g_entry[0].word[58]``
     - ``u_deskew7.g_entry[0].word[26]``
     - true
   * - 34
     - ``clk_core``
     - 2,295
     - ``u_deskew7.g_entry[0].word[2]``
     - ``u_read_path.u_lanes.g_link[6].landed_word[114]``
     - inverted
   * - 35
     - ``clk_core``
     - 2,295
     - ``u_read_path.u_lanes.g_link[7].landed_word[121]``
     - ``u_read_path.u_lanes.g_link[7].landed_word[101]``
     - inverted
   * - 36
     - ``cfg_clk``
     - 88
     - ``u_regs_cfg.access_wdata[0]``
     - ``u_regs_cfg.reg_rdata[13]``
     - true

Flop names are given without the cell suffix that synthesis appends (for example ``$_DFF_P_``). The block holds
33,706 scan flops, 9,266 of the top's own and 3,055 in each partition. The longest chain takes 2,295 shift cycles,
23 us at 100 MHz. The top's chains 32 to 35 split its ``clk_core`` flops into four bands from north to south. The
lengths, ends and clocks were read from run top-12's and run link-6's final databases. ``make check-scan-top`` shifted
every chain on run top-12's final netlist, with run link-6's netlist in each partition instance (72 checks, 0 misses),
and the partition's own shift passed on run link-6 (6 checks, 0 misses).

Estimates on the SRAM model
---------------------------

The kit's ``fakeram_256x128`` has a typical view only (218 ps from clock to ``rd_out``). The flow and sign-off use the
typical view at every corner with a 10% derate in place of 5%. The following rest on it and are estimates:

- every timing figure on a path into or out of an SRAM, in both levels' reports and in the top's Liberty views,
  including the read path from the SRAMs to the lane registers
- the power of each SRAM, taken as 3 mW (24 mW of run top-12's 76.1 mW) on top of the model's own 2.8 mW
- the static IR drop, whose worst points in run top-12 both lie at ``u_deskew7``'s SRAM

What was not checked
--------------------

Both levels are signed off by the project's sign-off command on their final databases. Run link-6 gave SIGNOFF PASS
with 28 checks passed (``runs/link6.rst``), and run top-12 SIGNOFF PASS with 30 passed, the record check included
(frozen, antenna, rebuilt and faults not applicable, ``runs/top12.rst``). In run top-12's sign-off, setup (+12.9 ps)
and hold (+4.7 ps) pass in both modes at every corner. The cell report (``make check-cells``) passes at both levels,
with every clock cell LVT, the partition's 169 dummy loads included. The trunk budget is closed, because the partition
``clk_core`` pins stand at 410.0 to 415.4 ps at SS, inside their window of 398.8 to 418.8 ps (run top-12's final
report).

The block is still not signed off as a whole, because the flat ``clk_core`` skew stays open on the project's pending
list. It is 143.0 ps against 100 ps in run top-12, from the earliest early arrival at 411.6 ps to the latest arrival at
554.6 ps (see Clocks). Balanced again on run top-10's routed wires, as a trial with timing left unrepaired, it came to
111.5 ps. The flat clock check of run top-12 misses only skew. Insertion (554.6 ps), setup (+12.9 ps at SS) and hold
(+4.7 ps on ``clk_core`` at FF) pass.

Run top-11, the first to trim the clock on the routed wires, was made after release 1.0 on run link-5's views and was
not handed off.

The following were not analysed, or were analysed only in part:

- The top's sign-off times each partition through its Liberty view. The flat timing of both levels is the project's
  own check and not a sign-off check.
- One set of RC rules serves the slow and the fast corner, because the kit has only one.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins and extracted no device. The top's
  LVS traced the partitions and SRAMs to their pins only. The partition's own LVS passed in run link-6, and the SRAMs
  have no layout.
- DRC passed in the sign-off of runs link-6 and top-12. At the top it ran on 191 of the die's 954 windows, and
  143,501 markers in 17 rules that stock blocks also break were not judged. The kit has no antenna rules, so antennas
  were not checked.
- IR drop is static only, with ideal supplies at the feed points. Dynamic drop and electromigration were not analysed.
- Power comes from a simulation without cell delays, so glitch power is left out. It was found at TT only.
- Equivalence compared the netlists with ``scan_en`` and ``test_mode`` low only, and not at the scan outputs.
- Scan was checked by shifting only. No capture patterns were run and no fault coverage was measured.
- The low line rate has no mode of its own. Its ``rx_clk`` runs on the same paths and is covered by the high rate's
  2712 ps period.
- Nothing at chip level was checked here: the pin map against the chip's floorplan, your grid's drop to the feed
  points, the insertion of the pool fabric's and the PHYs' clock trees, and the reset tree.

Design review
=============

The plan was reviewed before design work against the requirements alone, and again after the changes that the second
set of cases below called for. Each row gives the failing case, its severity, the fix now in the Piopio-ACB
specification, and the testbench run (``+test=NAME``) or sign-off check that covers it. A run is named here only when it
exists in the testbench; its result is in the README's table of results.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beats paced by the latest active link. Link 5 is latest and link 2 is 200 ns earlier. When link 5 is lost, the scheduler waits only for link 2 and bursts the backlog, so ``pool_hyperframe`` moves 200 ns earlier, and link 5 relocking with its old delay is never readmitted.
     - serious
     - A read delay is fixed at alignment and kept when a link is lost. The hyperframe-start beat falls due at an active link's time plus the read delay minus its delay. Readmission compares with the read delay.
     - ``loss_readmit``
   * - R2
     - An rx reset alone moves the write pointer backwards. With the buffer empty at pointer 21, ``rx_rst_n3`` resets the write pointer to 0, five Gray bits at once, and the core pops 11 stale entries.
     - serious
     - The buffer resets when either domain does, each half holds a synchronized copy of the other's reset, the buffer stays empty until both are out of reset, and an rx reset shows lost at once.
     - ``rx_reset``, ``core_reset``
   * - R3
     - A rate or container change on one link is not atomic. Moving link 3 to the low rate takes 24 register writes (1.2 us), so about 800 beats run on a mixed table, and with ``rx_clk3`` stopped the shadow copy never loads.
     - serious
     - A double stripe table switched by a commit at a common hyperframe-start beat, and an enable handshake with the rx half. Rate and table writes are refused until a disable is acknowledged.
     - ``rate_change``
   * - R4
     - A core reset alone loses the pool credits. The counter holds nearly all credits, the reset clears it, and afterwards no beat is sent until every buffer overflows.
     - serious
     - ``pool_ready`` is low during a core reset and until the counter is cleared. The credit rule after it rises is stated exactly (case S1 below).
     - ``core_reset``
   * - R5
     - First alignment needs every link to lock in the same hyperframe. With enables 9 us apart across a hyperframe boundary, four links fill their buffers unread and are marked lost.
     - serious
     - Write addresses run free with no overflow count until a link is first active, the first alignment waits for every bonded link to lock, and a full realignment can be requested.
     - ``staggered``
   * - R6
     - The register port has no ``cfg_clk`` register, so every port path is a 1 ns ``clk_core`` path against a 4 ns ``cfg_clk`` budget.
     - serious
     - Every register port bit is registered in ``cfg_clk`` at the west pins, and the handshake crosses as a qualified crossing.
     - sign-off timing of the top in func, port budgets on ``reg_*``
   * - R7
     - A register read acknowledged just before ``rst_core_n`` clears the read data returns 0 as valid data.
     - moderate
     - The cfg half holds a synchronized copy of ``rst_core_n``, such an access ends with ``reg_error``, new requests wait for the core, and the core accepts a request only after seeing it low.
     - ``core_reset``
   * - R8
     - Underflow cannot be a loss condition, because the latest link runs at the empty mark and misses its next word at every basic-frame boundary.
     - moderate
     - A wait limit per link, set above the longest gap between completed SRAM words.
     - ``workload`` (no loss with credits always available), ``loss_readmit`` (stopped ``rx_clk``)
   * - R9
     - One-sample link words break the write packer. Two groups of 89 samples leave two empty lanes a basic frame when link words are packed in pairs.
     - moderate
     - A four-sample accumulator packs by sample and restarts at each hyperframe start.
     - ``containers``
   * - R10
     - SRAM supply pins cannot be reached from M6, since the SRAM's supply stripes are horizontal M4 and M6 is horizontal too.
     - moderate
     - A macro grid of M5 straps over each SRAM, with M4 to M5 and M5 to M6 connections clear of the pin channel.
     - the flow's supply check in CI, sign-off grid and macros at the top
   * - R11
     - An 84 um band holds an 84 um SRAM with no halo, and the strip below it under links 6 and 7 is 21 um without logic.
     - minor
     - An 88 um middle band and a 12 um south band, for a top of about 520 by 190 um.
     - the floorplan check script in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset can leave the pool bus without credits for good. With the fabric's 16-entry buffer empty, every credit is in the bonder's counter. If the fabric reads "returns all of them" as the held-back returns, it returns none, and no beat is ever sent.
     - serious
     - A fall of ``pool_ready`` cancels every earlier credit. After it rises the fabric gives one credit for each free entry at once, and one for each entry freed later.
     - ``core_reset`` with a fabric model that follows the rule
   * - S2
     - Once every link is lost, none is readmitted. A 2 us credit stall overflows all eight buffers (691 samples a us into 1,024), and the next hyperframe-start beat never falls due because no link is active.
     - serious
     - When no bonded link is active, a new alignment starts by itself over the bonded links that are locked.
     - ``credit_stall``
   * - S3
     - The wait limit drops healthy links with narrow containers. With two samples a basic frame, the longest sample gap is 258 ns, but a 128-bit word completes only every 521 ns, so a limit of 270 ns drops every link.
     - moderate
     - The wait limit is defined from the longest gap between completed 128-bit words, and the register is 16 bits wide (65 us).
     - ``containers``
   * - S4
     - One realigning shifter loses samples when containers have small gaps. With one-sample containers at starts 0, 40, 80, 120 and 160, word 1 completes two samples that one shift cannot align, and sample D is corrupted.
     - moderate
     - Two 32-bit shifters with their own offsets into the 128-bit window, since at most two samples end in one word.
     - ``containers``
   * - S5
     - When the latest link fails, a healthy early link can overflow first. With a backlog of 970 samples and a 100 ns wait limit on the latest link, the early link's 54 free places fill in 78 ns.
     - serious
     - A link whose word a beat waits for is dropped at once when another active link holds 240 words or more.
     - ``loss_readmit``
   * - S6
     - Pool port constraints leave out the fabric's matching clock insertion. With 500 ps insertion on both sides, the hold fix on ``pool_credit`` pushes setup past the edge in silicon, and the output budget leaves 20 ps.
     - serious
     - Pool input and output delays count from the mean clock arrival at the registers, which stands for the fabric's matched insertion delay. The 450 ps and 500 ps values are kept.
     - sign-off timing of the top in func, port budgets on ``pool_*``

Review of the changed plan
--------------------------

The specification that took the second set of fixes was reviewed again against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Readmission had no lower bound on the link's time. A link relocking 2,000 cycles early passes ``t_j + 36 <= T``, but by ``T`` it has written 352 words into a 256-word buffer, so its lanes carry samples 1,024 samples away from the others with ``pool_mask`` high.
     - serious
     - Readmission needs ``32 <= T - t_j <= D + 4``, otherwise the link is flagged for realignment. A lost link counts no overflow until it is active again.
     - ``rx_reset`` (a link that comes back too late is flagged)
   * - C2
     - A readmitted link kept its old delay. When it is again the first active link, the due time moves by the change of its delay, and a healthy link waits past its wait limit.
     - serious
     - At readmission the link's delay becomes ``t_j - (T - D)``, clamped at zero, so every active link gives the same due time.
     - ``loss`` (readmission of the latest link); a readmitted link that becomes the first active link is not covered by a run
   * - C3
     - The automatic alignment shrank the read delay. With ``d_1 = 500`` and both links dropped, a new alignment over link 0 alone sets ``D = 36`` and link 1 can never be readmitted.
     - moderate
     - The automatic alignment keeps the larger of the old and the new read delay, and waits until at least one bonded link is locked. A software realignment waits for every bonded link.
     - ``stall`` (automatic alignment after every link is lost); the kept read delay is not checked by a run
   * - C4
     - The reset value of ``DELAY_LIMIT`` (1,400 cycles) put the earliest high-rate link above the 240-word blocking mark at the start beat, and the 36-cycle margin assumed full tables.
     - moderate
     - ``DELAY_LIMIT`` resets to 1,320 cycles, derived from the blocking mark. A table that fills its first word slowly needs the difference in ``ALIGN_RESERVE``.
     - ``registers`` (reset value), ``rate_change`` (reserve)
   * - C5
     - A short reset of one domain could let the other half of the elastic buffer pop stale words, because the pointer registers reset only at a clock edge.
     - moderate
     - Each half stays in reset until the other half's own applied reset has been released, so the buffer stays empty until both pointers are at their start. With ``rx_clk`` stopped the core half stays in reset.
     - ``rx_reset``, ``core_reset`` (resets in mid-traffic); a short pulse at the low rate is not covered by a run
   * - C6
     - ``LOSS_THRESHOLD`` crossed into ``rx_clk`` without qualification, so a change from 8 to 7 could be captured as 0 and drop a healthy link.
     - moderate
     - ``LOSS_THRESHOLD`` is guarded like ``RATE`` and loaded into the shadow copy at the enable handshake.
     - ``rx_reset`` (misplaced and missing start codes), sign-off crossings of the partition
   * - C7
     - Disabling a lost link changes ``link_state`` from ``11`` to ``00``, two bits at once, so the core could see a false locked code for a cycle.
     - minor
     - The core half takes a new state only after two equal samples.
     - sign-off crossings of the partition
   * - C8
     - The stated credit-to-beat latency did not match the register chain.
     - minor
     - The registered credit is offered to the decision beside the counter, so the beat appears six cycles after the credit, as the interface now states.
     - ``latency`` (``FIGURE latency_cycles``)
   * - C9
     - The read delay could exceed its 16-bit field, wrap and pass ``DELAY_LIMIT``.
     - minor
     - The read delay is computed and compared in 17 bits.
     - not covered by a run
   * - C10
     - A collection time-out set no status, and a commit written with a realignment then stayed pending for good.
     - moderate
     - A time-out sets ``ALIGN_STATUS.failed``. A commit while a realignment is pending switches at the new alignment's first hyperframe-start beat.
     - ``mixed`` (time-out), ``rx_reset`` (realign with commit)
   * - C11
     - Credit edge cases were not stated: the cycle in which ``pool_ready`` rises, and more than 255 credits.
     - minor
     - Every cycle with ``pool_credit`` and ``pool_ready`` both high counts, and the counter saturates at 255.
     - ``core_reset`` (stray pulses while ``pool_ready`` is low); saturation not covered by a run
   * - C12
     - The port budgets and the clock arrival that they count from were missing from the interface.
     - minor
     - The interface gives every budget and counts it from the mean clock arrival at the block's registers.
     - sign-off timing of the top, port budgets
   * - C13
     - The read path budget rested on the SRAM's typical-only model without saying so.
     - minor
     - SRAM path figures are marked as estimates and the macro is derated by 10%.
     - sign-off timing of the top

Review of the floorplan and clocking changes
--------------------------------------------

After the first synthesis and placement the partition outline, the top's size, the top's clock structure and the top
grid were changed, and the readmission rule took its final form. The changed plan was reviewed once more against the
requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Links 0 to 3 at the low rate and 4 to 7 at the high rate, with delays from 0 to 1,300 cycles and a reserve of 200, give ``D = 1,511``. A high-rate link that relocks with ``T - t_j = 1,500`` passes the upper bound of ``D + 4``, but by ``T`` it has written 276 words since its start word, so the start word has been overwritten and no overflow was counted while the link was lost.
     - moderate
     - No change to the RTL. The case needs ``DELAY_LIMIT`` raised above its reset value of 1,320 cycles, at which a high-rate link writes at most 229 words in ``D + 4`` cycles. The interface states that a ``DELAY_LIMIT`` above 1,365 cycles lets a readmitted high-rate link read an overwritten start word.
     - not covered by a run
   * - D2
     - With the margin taken as two SRAM words at the high rate (11 cycles) and no reserve, the latest link would run at ``T - t = 11`` and fail the lower bound of 32 after an rx reset. With a reserve of 100, a link with a slow container table is admitted at 32 cycles, before its first word may be complete. The hyperframe-start beat then waits for that word, and with ``D`` near ``DELAY_LIMIT`` an early high-rate link passes the blocking mark meanwhile, so the slow link is dropped at every hyperframe and never flagged.
     - serious
     - The first case does not arise, because the margin is 36 cycles at every rate (two words at the low rate), so the latest link runs at ``T - t`` of at least 36. For the second, a readmitted link whose hyperframe-start word is not in its SRAM when the start beat falls due is left out then and flagged for realignment, so it never holds the beat (see M11).
     - ``rx_reset`` (readmission of the latest link), ``readmit_late`` (a slow-filling link back at ``T - t = 34`` with ``D`` of 1,284 cycles is flagged)
   * - D3
     - Hanging each SRAM clock on its partition's trunk net clocks it about 115 ps before the registers at SS, which alone breaks the 100 ps flat skew limit. The read path's slack after placement shows that the early clock is not needed for setup.
     - serious
     - Each SRAM gets a branch of its own from its partition's trunk net, with buffers added until it arrives within the registers' spread. The SRAM inputs meet their 50 ps hold with delay cells.
     - ``make check-flat-clock`` (flat insertion and skew over flops and SRAMs)
   * - D4
     - The partition outline was sized at ``EB_DEPTH = 24`` while the plan names 16 entries. At 16 the cell area falls by at least 156 um2 and the starting utilization to 52.6%.
     - moderate
     - None needed. The specification builds 24 entries, the accepted depth nearest the cell estimate, and the floorplan check holds the partition at that netlist.
     - floorplan check of the partition in CI
   * - D5
     - The changed plan gave the top core as 519.48 by 154.17 um, 0.37 um short of the three bands (154.54 um).
     - minor
     - The figure was wrong in the plan's text only. The floorplan script rounds the bands up to whole rows and builds a 520.02 by 154.71 um core (573 rows) in a 522.18 by 156.87 um die, with four rows of margin.
     - floorplan check of the top

Review of the SRAM clock branch
-------------------------------

The SRAM clock branches were then moved from the partitions' trunk nets to buffers of the register tree that no clock
gate drives, delayed to arrive no earlier than 30 ps before the earliest register. The changed clocking text was
reviewed against the requirements alone, with the clock arrivals of the first tree built this way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With the SRAMs clocked up to 575 ps at SS against registers from 497 ps, an SRAM input launched by the earliest register needs up to 190 ps of data delay at SS and 178 ps at FF to meet its 50 ps hold, against 18 ps from the trunk branch, so hold padding grows on every SRAM input.
     - serious
     - The worst-case figure takes no common path into account, but the direction stands: hold buffers after the tree rose from 6,369 to 8,329. The branch gets a window in place of a floor, 30 to 10 ps before the earliest register, with its tap chosen by the branch's measured arrival.
     - top sign-off timing (not run yet)
   * - E2
     - Adding 5% to the latest SRAM arrival (575 ps) gives 604 ps, over the 595 ps flat insertion limit, and the skew against the earliest register grows past 100 ps.
     - moderate
     - The flat clock script takes arrivals from sta with the constraints' derates already applied, so no further 5% is added. The latest SRAM then has 20 ps of margin to the insertion limit and 78.6 ps of spread at SS, which the window above reduces.
     - ``make check-flat-clock`` (not run on this tree yet)
   * - E3
     - The SRAM's typical-only model understates its clock-to-output at SS if it scales like the register tree, and the later SRAM clock leaves the read path about 150 ps less than before.
     - moderate
     - No change. SRAM path figures stay marked as estimates with the 10% derate, and the read paths had setup slack after the tree.
     - top sign-off timing (not run yet)
   * - E4
     - The clock budget of 250 ps to the partition pin disagrees with the built 411 ps.
     - minor
     - The budget is the plan's and is not relaxed. The miss is listed as open with its figure and cause.
     - clock report of the tree stage

Review of the top's clock distribution
--------------------------------------

The top's register tree from the south pin, its padded leaves and the delayed trunk to the partitions were replaced by
a distribution tree with matched branches, taps with local trees and computed stubs (the specification, Clocking and
floorplan). The changed plan was reviewed against the requirements alone before its first run. The reviewer estimated
every delay by hand, and the disposition of each finding follows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Flat skew is judged with the 5% derates on both arrivals and no common path credit, so about 0.1 times the
       unshared insertion (22 ps at the planned 220 ps) adds to the raw skew, and 70 ps at the tree stage plus 30 ps for
       routed wires would reach about 122 ps.
     - serious
     - The planned insertion is kept low (about 300 ps, against 595 ps), which keeps the derate's share near 30 ps.
       The tree stage aims at 60 ps of raw skew, and the gate before detailed routing is the flat clock script's own
       figure, derates included.
     - ``make check-flat-clock-early`` at the tree stage and at global route
   * - G2
     - Taps equalized on their mean register arrival can each span 50 ps and together span 75 ps, and the builder
       does not balance a clock gate's subtree against the ungated registers of its tap (the first trial of the plan
       put a tap's gated registers about 100 ps after its ungated ones).
     - moderate
     - Taps are equalized on the midpoint of their earliest and latest register, and within each tap the ungated
       subtree gets a computed count of delay buffers in front of it, from the difference of the two groups'
       midpoints. No leaf is padded.
     - tree report of the tree stage
   * - G3
     - The centre taps hung on the two inner branch points load the two halves unevenly and share only the root, so
       the crossbar to pool output path carries more derate than a shared branch would.
     - moderate
     - Both centre taps hang on one branch of their own from the root, with as many buffers as the slice taps, so
       they share everything but their tap buffer. The remaining load differences (ends without a south tap, the
       shorter centre wires) are taken out by the tap equalization at SS and checked at FF by the hold analysis.
     - tree report, flat clock script
   * - G4
     - The pool fabric's insertion must match the top's, and port budgets from an ideal clock would misstate the
       credit and output paths.
     - moderate
     - No change. Every pool port budget counts from the mean clock arrival at the top's registers (the interface,
       Port budgets), which moves with the tree, and the integration notes give the insertion that the fabric must
       match.
     - sign-off port budgets
   * - G5
     - The partition is sized for 58% at ``EB_DEPTH`` 24 while the first estimate planned 16.
     - moderate
     - No change. 24 is the accepted depth (the specification, Main sizes and margins), and the outline is frozen.
     - floorplan check
   * - G6
     - The partition width and pitch are not on a common site and track grid, so pins of the eight copies land at
       different track offsets.
     - moderate
     - No change. The outline is frozen, and sign-off's routing, DRC and LVS checks pass on the placed partitions.
     - top sign-off
   * - G7
     - A scan chain that crossed clock domains would see up to 70 ps of skew in shift.
     - moderate
     - No change. Every chain stays in one clock domain (the specification, Test), and sign-off times the shift mode
       at every corner.
     - sign-off shift mode
   * - G8
     - The tree builder, repair and legalization could resize or move the placed distribution, and routing every
       clock net on M6 and M7 would send leaves up via stacks that the builder did not estimate.
     - moderate
     - The distribution, taps and stubs are placed by script, then held FIRM and dont_touch. Each register and clock
       gate is connected to its nearest tap by straight-line distance before the builder runs, and the builder runs on
       the tap and clock gate nets only. The double-width rule is on the distribution's nets alone. Global routing
       takes M6 and M7 for the clock nets that drive no register; the leaves route on the signal layers.
     - global route report
   * - G9
     - One stub cannot serve both the partition pin and the SRAM, the partition's insertion could go stale, and the
       gate before detailed routing had no numbers.
     - minor
     - Each north tap input feeds two stubs, one to the partition pin and one to the SRAM. The partition's insertion
       is read from its current view at every build, and the build fails when the view lacks it. The gate is the flat
       clock script at global route within its limits (insertion at most 595 ps and skew at most 100 ps).
     - tree stage log
   * - G10
     - Without region boxes, slices 3 and 4 and the centre logic could overlap.
     - minor
     - The tap points are computed from the SRAM abstracts by query, and registers go to the nearest tap wherever
       placement put them, so no region box is needed.
     - tree stage log

Review of the clock budgets
---------------------------

The ``clk_core`` budgets were derived anew from the flat insertion and skew limits for the distribution as built (the
specification, Clocking and floorplan). That section was reviewed against the requirements alone. The reviewer
checked the arithmetic against the plan's own figures, and the disposition of each finding follows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A tree balanced to the 51 ps spread on global-route parasitics fails once routed: run top-8's register spread
       grew by 22.5 ps from global route to the routed wires, which would give 120 ps of flat skew.
     - serious
     - Open. The budget now states that no skew margin is left for routing. The balance on parasitics at least as late
       as the global routes is not written, and the flat clock skew stays on its pending row.
     - flat clock script (pending)
   * - H2
     - The distribution is matched by buffer count but not by wire length or load: the centre tap's branch is about
       80 um against 292 um for a slice's north tap, and the inner branch points drive three or four taps against two,
       so an error in the wire estimate becomes skew between taps (18 ps against 44 to 59 ps at global route).
     - serious
     - Open. This is the cause recorded in the specification for the centre tap's early registers; a matched-length
       centre branch or a rebalance on the global routes would remove it.
     - global-route trial (runs/top9.rst)
   * - H3
     - The branch balance works in steps of about 26 ps and its second pass leaves up to a buffer's delay of error on a
       branch, half of the 51 ps spread.
     - serious
     - Partly addressed in the flow: the last balance buffer of each branch is sized to its tap's latest branch after
       the two passes (BUFx2 to BUFx24), which the reviewed text did not state. The residual is not bounded by a stated
       tolerance.
     - tree stage log
   * - H4
     - The tree stage estimates every clock wire as double-width M6, so the leaves on M2 to M5 and their via stacks are
       underestimated, and the local trees are balanced on wrong parasitics.
     - minor
     - Open. OpenROAD takes one clock wire figure for every clock net; the fix is the rebalance on global-route
       parasitics (H1).
     - global-route trial (runs/top9.rst)
   * - H5
     - The stub rule used 101.6 ps of partition insertion while the derivation used 92.8 to 119.6 ps, which mixes the
       rise and fall figures of the view.
     - minor
     - Fixed in the specification: the rising edge's 92.8 to 110.5 ps, midpoint 101.6 ps, as the flow reads the view;
       the stubs are recomputed from the view in use.
     - specification
   * - H6
     - It was unclear whether the stubs start before or after a tap's equalizing buffers.
     - minor
     - No change. The specification's third part states that the stubs leave the north tap's input before any delay
       buffer, and the tree stage trims the stubs after the tap equalization.
     - tree stage log
   * - H7
     - The tree-stage flat skew of 104.9 ps came from another tree, while run top-8's own figures give about 85 ps.
     - minor
     - Fixed: the table gives both and says which tree each comes from. The flat clock script was not run on run
       top-8's tree stage.
     - specification
   * - H8
     - The 489 ps lower bound, the 390 ps cap on tap inputs and "within the registers' range" reject designs that meet
       the flat limits, and the pin and SRAM targets had no tolerance.
     - minor
     - Fixed: the bound and the cap are gone, the binding window is stated for all sinks together, the rows are
       targets of the construction, and the partition pin target has a 10 ps tolerance.
     - specification
   * - H9
     - The SRAM is clocked 5 ps before the registers' midpoint for a reason that holds only when it is the earliest
       sink; clocking it up to 20 ps earlier inside the window would ease its 50 ps input hold at no cost in skew.
     - minor
     - No change for this build. The SRAM's input hold was met by hold buffers; moving the SRAM target is left for the
       rebalance of H1.
     - sign-off hold

Review of the routed clock trim
-------------------------------

A fourth part was added to the top's ``clk_core`` distribution: a trim on the routed wires that gives every clock
cell its LVT twin and brings each early partition pin into its budget window (the specification, Clocking and
floorplan). The changed clocking text was reviewed against the requirements alone before the trim's first run, and
the disposition of each finding follows. Figures of run top-11 are from ``runs/top11.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The window of 10 ps either side is wider than the flat skew allows: the partition's own insertion spans
       17.7 ps, so two pins at opposite edges spread the partition flops over 37.7 ps, more than the about 32 ps of
       late spread that the derate leaves at 550 ps.
     - serious
     - No change to the window, which is a target of the construction. The binding limit is the flat skew, judged by
       the flat clock script on every sink, and it stays on its pending row. In run top-11's first pass the pins
       came within 8.8 ps of each other.
     - flat clock script (pending)
   * - T2
     - The full route after the trim moves the pins and the registers' midpoint again, by more than the 3 ps guard.
     - serious
     - Measured instead of assumed: in run top-11's first pass the routed pins came 1.7 to 2.9 ps later than
       predicted, and the midpoint moved by 0.5 ps, so every pin ended inside its window. The guard is kept at 3 ps.
     - final report, ``runs/top11.rst``
   * - T3
     - A full route throws away a clean routed ECO, with no way back.
     - serious
     - Partly adopted. The trim's result is judged by the same gate as a round, then by one more round and the
       finishing steps, and the stage fails if it is not clean; there is no silent return to the untrimmed result.
       An incremental route of the changed nets alone is not used: on this top it stopped on pins without an access
       point and left markers (runs top-9 and top-10).
     - ECO gate
   * - T4
     - The gate checks neither flat limit, so a trim that made the flat figures worse would pass it.
     - serious
     - Open. The flat clock script needs the partition's final netlist and extraction and runs on the final
       databases (``make check-flat-clock``), after the stage.
     - flat clock script
   * - T5
     - The delay steps are coarse, and the new nets' wires are not in the prediction.
     - moderate
     - No change to the rule. Leaving the pin as it is counts among the choices, and run top-11's error (1.7 to
       2.9 ps late) is recorded.
     - ``runs/top11.rst``
   * - T6
     - A pin over the window has no remedy, since no stub is shortened.
     - moderate
     - Open. No pin was over its window before or after the trim in run top-11.
     - final report
   * - T7
     - The window is set at SS, while a later partition clock costs hold at FF on paths into the partition.
     - moderate
     - Adopted in the gate. In run top-11's first pass sign-off found hold at FF of -2.6 ps on ``scan_in[30]`` into
       link 7, which the gate passed at +1.9 ps: a port path counts from the register nearest the mean arrival, and
       sign-off picked one 4.5 ps earlier on its own extraction. The stage now also times hold with FF alone, with
       5 ps more margin on port paths, and a shortfall of under 10 ps gets delay cells.
     - ECO gate, sign-off
   * - T8
     - A later partition clock costs setup on the partition's output paths.
     - minor
     - No change. The least setup slack on such paths was 23.8 ps (link 7) before the trim, against up to 21.5 ps
       of delay, and the gate's setup check judges the result.
     - ECO gate
   * - T9
     - A threshold voltage swap after the balance shifts the branches that were balanced with the old cell.
     - moderate
     - No effect in run top-11: the only cell swapped was on ``cfg_clk``, which has no balance. The cause, the tree
       builder's repair of a root net, is barred from RVT and SLVT cells at the tree stage in the next build of the
       top, which needs the tree stage run again.
     - cell report
   * - T10
     - A small buffer at the pin slows the partition's clock edge and so its own insertion.
     - minor
     - No change. The pins' slew in run top-11's first pass was 9.6 to 19.1 ps at SS, near that of the untrimmed
       pins (13.8 and 14.3 ps).
     - sign-off electrical check
   * - T11
     - The SRAM stubs move with the routed wires as well and are not trimmed.
     - moderate
     - Not adopted. The SRAM pins have no window of their own in the budget; the flat limits judge them.
     - flat clock script
   * - T12
     - The new buffers' nets have no global route guides for the router.
     - minor
     - Already so in the flow: the global router's incremental mode is started before the changes and closed after
       them, and the route fails on a net without guides.
     - trim log

Review of the gate ahead of detailed routing
--------------------------------------------

A gate was added ahead of the top's detailed routing: the flat clock script at the tree stage and on the global
routes' parasitics, with its limits tightened to an aim at each (the specification, Clocking and floorplan). The
changed clocking text, in its first form with aims of 540 ps and 70 ps at the tree stage and 585 ps and 90 ps at
global route and an unbounded skew waiver, was reviewed against the requirements alone, and the disposition of each
finding follows. The reviewer found no fault in judging the routed result by the global routes' parasitics, in the
585 ps insertion aim there, in stopping the route on an insertion miss or overflow, or in leaving setup to the routed
ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G10
     - While the flat skew is pending the waiver has no bound, so a tree at 200 ps would still be routed.
     - serious
     - Adopted. A skew over the aim is waived only up to the pending row's routed figure plus 10 ps (153.0 ps with
       run top-12's row), and stops the route above it.
     - ``make top-clock-gate-case`` (a pending row at 120.0 ps)
   * - G11
     - 10 ps of skew kept at global route rests on run top-12 alone. Detailed routing added 22.5 ps of register spread
       in run top-8, so a tree at 89 ps could end near 111 ps.
     - serious
     - Adopted. The skew aim at global route is 77 ps, which keeps 23 ps.
     - gate log
   * - G12
     - 55 ps of insertion kept at the tree stage is less than the growth seen, 66.4 ps in run top-8 and 76.6 ps in
       run top-12, so a tree at 535 ps would reach about 610 ps at global route.
     - moderate
     - Adopted. The tree stage's insertion aim is 518 ps, 77 ps below 595 ps. The check at global route would have
       stopped such a tree as well.
     - gate log
   * - G13
     - A tree balanced on the global routes' parasitics, with the centre tap delayed against the others, reads a
       spread of 26 to 41 ps on the tree stage's estimate, which with the derate exceeds 70 ps even if it would pass
       at global route.
     - moderate
     - No change while no balance is made at global route. The flow has none today, and both checks judge the same
       tree. A balance at global route would make the tree stage's skew check a report only.
     - 
   * - G14
     - It is unclear whether the gate judges the global routes before or after a change to the tree.
     - moderate
     - Adopted in the text. The global routes' parasitics are written at the end of the stage, after its repair and
       incremental route, and those are what the gate reads.
     - specification
   * - G15
     - "Every sink timed" passes when a partition is read as a timing model, whose flops are then missing.
     - moderate
     - Adopted. The gate also requires timed flops of the top and of all eight partitions and the eight SRAMs. The
       partition is the final netlist and SPEF that the stubs were computed against, since both follow its stamps.
     - ``make top-clock-gate-case`` (SRAM figures removed)
   * - G16
     - Hold at FF between the levels is not in the gate.
     - moderate
     - Partly adopted. The gate reads the FF run as well, requires it to finish and prints its hold misses, and the
       routed ECO repairs hold with its own gate at FF. It does not stop the route on hold: run top-12 read -26.4 ps
       on 39 endpoints at global route and ended at +4.7 ps in sign-off.
     - ECO gate, sign-off
   * - G17
     - "The aim" is not defined.
     - minor
     - Adopted. The specification gives the aims in a table.
     - specification

Review of the alignment, scheduler and handshake mends
------------------------------------------------------

The alignment manager, the readmission window, the read scheduler, the core half's loss count and the register slice's
enable handshake were changed, together with the documented behaviour of ``ALIGN_STATUS.aligned``, ``COMMAND.realign``
and ``COMMAND.commit``, csr access after a core reset, the disabled framer, ``HYPERFRAME_BEATS`` of 0 and the bonded
lines' common frequency. The changed plan was reviewed against the requirements alone, and each case was worked
through the RTL of the same revision. Cases M1, M4, M7 and M9 were also reproduced in simulation with scenarios that
are not part of the testbench. The disposition of each finding follows. Each RTL fix has a run that fails on the RTL
before it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The readmission floor follows ``ALIGN_RESERVE`` as it is written, but the read delay keeps the reserve of the
       alignment that set it. Two high-rate links are aligned with no reserve at delays 0 and 199, so ``D`` is 235.
       Software then writes ``ALIGN_RESERVE`` = 40 ahead of a later realignment. Link 1 loses sync and relocks at its
       old place, so ``T - t`` is 36, below the floor of 72. It is flagged for realignment and never rejoins, and only
       ``COMMAND.realign``, which stops every link's beats, brings it back. A reserve lowered after the alignment
       admits a slow-filling link before its first word can be complete, the case that the floor was raised for.
     - moderate
     - Adopted. A full alignment takes ``ALIGN_RESERVE`` when its collection starts and a new alignment by itself keeps
       that reserve. The readmission floor no longer takes the reserve since M11, which settles the case by itself.
     - ``reserve_kept``
   * - M2
     - A link added to ``BOND_LINKS`` is admitted only within four cycles of the aligned links' span, whatever the
       reserve, since the reserve now raises both bounds of the window. Link 0 is aligned alone with
       ``ALIGN_RESERVE`` = 100, so ``D`` is 136. Link 1, added 20 cycles later on the line, gives ``T - t`` of 116,
       below the floor of 132, and is flagged. The specification says that an added link is admitted as a relocked
       link, but every link later than the latest aligned link needs a full realignment, which stops the beats of
       the running links.
     - moderate
     - Settled by M11. An added link may lie up to ``4 + ALIGN_RESERVE`` cycles after the latest bonded link, with its
       start word in its SRAM when the start beat falls due, and the integration notes say so.
     - ``skips`` (an added link at the aligned link's own skew only)
   * - M3
     - When a new alignment by itself moves the base earlier by ``x``, it keeps the old read delay instead of the old
       read delay plus ``x``, and the delays of the links that it does not collect stay on the old base. Links 0, 1
       and 2 run with delays 0, 400 and 800, so ``D`` is 836. A credit stall drops links 0 and 1, which stay locked,
       while link 2 is down. The new alignment collects link 1 first, and link 0's time reads 3 cycles early, so the
       base moves 3 cycles and ``D`` stays 836. Link 2 comes back at its old place with 2 cycles of its own movement,
       so ``T - t`` is 31 and it is flagged, although it kept its place.
     - moderate
     - No change. The base cannot move earlier: the first link that a new alignment by itself collects is the first
       to arrive, and every later one arrives after it, so no collected link's offset is below the first link's kept
       delay. The same holds for the negative offset of M6. Left open: a link readmitted up to four cycles ahead of
       the base keeps a delay of 0, so a new alignment by itself that collects it first sets the base up to four
       cycles late, which the other links' readmission window must absorb.
     - reasoning (no input reaches the case)
   * - M4
     - A change of ``BOND_LINKS`` that leaves no bonded link active starts a new alignment by itself, which measures
       from a kept delay of another bond and keeps that bond's read delay. Links 0 and 1 are aligned at delays 0 and
       1,002 (``D`` = 1,038). Software moves the bond to links 1 and 2, link 2 being 500 cycles after link 1, by
       writing ``BOND_LINKS`` with 0 and then 6. The new alignment measures from link 1's time less 1,002, so link 2's
       delay is 1,501 and ``D`` is 1,537, above ``DELAY_LIMIT``. The collection fails at every hyperframe and the bond
       never aligns until ``COMMAND.realign``, after which ``D`` is 534. When link 2 is collected first instead, the
       bond is accepted with the old ``D`` of 1,038. The same holds for any link taken out of the bond and put back.
     - moderate
     - Adopted. A delay is kept only while its link stays in ``BOND_LINKS`` and is never used as the base once it is
       not kept. When no bonded link has a kept delay, the next alignment is a full one.
     - ``bond_rewrite``
   * - M5
     - A new alignment by itself clears the realignment flags of every link, including links that it did not
       collect and that no alignment has measured since they were flagged. Links 0, 1 and 2 run with delays 0, 300
       and 600 (``D`` = 636). Link 2 relocks 200 cycles late, is flagged and then loses lock again. Links 0 and 1 are
       dropped, and a new alignment by itself collects link 0 and clears link 2's flag, so software no longer sees
       that link 2 needs a realignment. If links 0 and 1 are then dropped again and link 2 locks first, the next new
       alignment measures from link 2's time less its stale 600 cycles, 200 cycles late. Link 0 comes back at its
       old place with ``T - t`` of 836, above ``D + 4``, and is flagged, while the link that moved runs.
     - moderate
     - Adopted. An accepted alignment clears the realignment flags of the links that it collected only, and
       ``COMMAND.realign`` still clears all of them.
     - ``flag_kept``
   * - M6
     - A collection writes each collected link's offset into its kept delay before the alignment is accepted, and a
       failed collection leaves the raw offset there, negative when the link came earlier than the first link's base.
       In the case of M3 a fourth bonded link, locked when the collection starts, loses lock during the window. The
       collection times out and link 0 keeps a delay of -3 (65,533 as stored). When link 0 is collected first in the next new alignment by itself, its
       24-bit time less 65,533 puts the origin 65,536 cycles early, so the first hyperframe-start beat is due at once
       and is issued as soon as the start words are written, without the 36-cycle margin. The latest link is then
       read at its write address and can be dropped by its wait limit.
     - moderate
     - Adopted for the case that arises, a positive offset of a link that a failed collection took (see M3 for the
       negative one). Collected offsets are held apart and written to the kept delays only after the alignment passes
       its checks.
     - ``collect_fail``
   * - M7
     - An advance that reads nothing does not wait for the link's word, so a stripe that advances a link more often
       than it writes, without reading it, carries the read address past the write address. Two high-rate links are
       bonded. Link 0 has every container and is read in every beat, link 1 has two samples a basic frame and is
       advanced once in four beats and never read. Link 1's read address runs ahead, its held count wraps into the
       blocking range within about 2 us, and link 0, which waits for its words at every beat, is dropped by the
       blocking rule. Link 1 is later dropped by an overflow.
     - moderate
     - Adopted. A beat is issued only when every link that it reads or advances has its word written, judged from the
       same registered word count as a read, and the port rule stays with reads. A beat that waits on an advance
       counts towards that link's wait limit and the blocking rule.
     - ``advance_wait``, with ``skips`` for unread advances of a link that is also read
   * - M8
     - The interface lets the bonded lines' phases wander by a few cycles, while readmission allows four cycles beyond
       the alignment's window, which the specification spends on the synchronizers' one or two cycles. The latest link
       aligned at ``T - t = 36 + ALIGN_RESERVE`` drifts 3 cycles later, is lost by an rx reset and reads 2 cycles late
       when it relocks, so ``T - t`` is ``31 + ALIGN_RESERVE`` and it is flagged. Before the floor took the reserve, a
       reserve of a few cycles absorbed such a drift.
     - moderate
     - Adopted in the text. The interface bounds each line's wander at two cycles from its phase at the alignment,
       which with the synchronizers' one or two cycles stays inside the four cycles that readmission allows. Since
       M11 the floor of 32 leaves the latest link ``4 + R`` cycles.
     - nothing
   * - M9
     - An enable set while ``rx_clk`` is stopped and then cleared leaves the request set, because the acknowledge
       never arrives, and an rx reset leaves it set as well. ``STATUS[3:2]`` stays at ``2'b10`` and every write of
       ``RATE`` or the container table is refused until ``rx_clk`` runs, so the integration notes' rule of waiting for
       ``STATUS[3:2]`` to read 0 never ends for a link whose SerDes is down. When ``rx_clk`` returns, the rx half is
       briefly enabled with the old table before the request is withdrawn.
     - minor
     - Adopted with a change. The request is cleared, rather than made to follow ``CONTROL.enable``, while the core
       half sees the rx half in reset, because the rx half's request synchronizer leaves reset two to three
       ``clk_core`` cycles before the core copy of that reset, and a request that followed the enable could race the
       release. With the enable clear, ``STATUS[3:2]`` then reads 0 under the rx reset even with ``rx_clk`` stopped.
       The integration notes say that a link with a stopped ``rx_clk`` is reconfigured under its rx reset.
     - ``link_withdraw``
   * - M10
     - ``ALIGN_STATUS.aligned`` is documented as cleared when a realignment starts, but it also clears when a new
       alignment by itself starts, and a commit then switches the copies at once. After all bonded links are dropped
       by a credit stall, a commit written for the next hyperframe-start beat takes effect immediately.
     - minor
     - Adopted in the text. The interface states that a new alignment by itself also clears ``aligned``.
     - interface, ``ALIGN_STATUS``

One more case was found after the review, by the partition's sign-off, whose gate simulation runs the top bench from
random starts, and then in the RTL bench with seeds 2 to 5:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M11
     - A running link that changes rate is no longer readmitted when it comes back later than its aligned place. In
       the ``rate_change`` run link 5 goes from the high to the low rate with ``ALIGN_RESERVE`` = 40, and its
       hyperframe word comes back later through the low rate's longer pipeline. With the readmission floor at
       ``32 + R`` (72 cycles), ``T - t_j`` falls below it at most rx phases, and the link is flagged for a
       realignment instead of readmitted. Before the floor took the reserve, the reserve gave such a link its
       headroom. The integration notes' rate change, which needs no realignment, then fails, and so does the
       requirement that a lost link is readmitted without disturbing the others.
     - serious
     - Adopted. The floor is 32 cycles again. From ``T`` until the start beat is issued, a readmitted link whose
       hyperframe-start word is not yet in its SRAM is left out and flagged for realignment, and a readmitted link's
       flag clears when it becomes active. This replaces the mend of the slow-filling case (D2) and settles M1, M2 and
       M8.
     - ``rate_change`` (passes with seeds 1 to 5), ``readmit_near`` (a full link back 42 cycles late with a reserve of
       40, which the floor of ``32 + R`` flagged), ``readmit_late``

The following changed rules were found sound:

- The collection window of 4,444 cycles plus 32 for the processing queue, which holds at most eight starts of three
  cycles each, with the span judged on the collected times.
- A full realignment that stops the beats at once, ``COMMAND.realign`` that stays set while collections fail, and a
  commit written with or during a pending realignment that switches at the accepted alignment's first
  hyperframe-start beat. Stripe writes are refused with ``reg_error`` meanwhile, as specified.
- The word count after advances. A decision needs one word plus one for each advance two cycles and one cycle before
  it, and the qualified counts give that with a cycle of margin.
- The first read or advance of a link in a hyperframe, which starts from its hyperframe-start word and waits until
  that address is recorded.
- The readmission window's width of the largest delay plus 8 cycles, computed in 17 bits, and ``DELAY_LIMIT`` applied
  to the read delay that a new alignment by itself keeps.
- ``SYNC_LOSSES``, which leaves out the loss shown for an rx reset of any width. The core copy of the rx reset is
  asserted at once. A sync loss only a few core cycles ahead of an rx reset is not counted, since it cannot be told
  apart from the reset.
- The four-phase enable handshake with ``rx_clk`` running, at any phase of a disable, and the guard that needs
  ``CONTROL.enable``, the request and the acknowledge all clear.
- The first csr access in the fourth ``clk_core`` cycle after a core reset, the disabled framer that ignores start
  codes until its enable is acknowledged, ``HYPERFRAME_BEATS`` of 0 acting as 1, and the bonded lines' common
  frequency, without which a 100 ppm offset moves a link by about 7 cycles a hyperframe.

Review of the readmission check at the due time
-----------------------------------------------

The changed readmission rule of commit f1965cc was reviewed against the requirements and the changed plan: the readmission window
``32 <= T - t_j <= D + 4``, the check that leaves out at the due time a readmitted link whose hyperframe-start word is
not in its SRAM, the realignment flag that now clears at the start beat, ``ALIGN_RESERVE`` in the read delay only, and
the integration notes' bounds for a link added to ``BOND_LINKS``. Each case was worked through the RTL of the same
revision. The runs ``readmit_near``, ``readmit_late``, ``rate_change``, ``flag_kept`` and ``auto_align`` pass with
seed 1. Cases N1 and N2 were reproduced in simulation with scenarios that are not part of the testbench, and the
others rest on the RTL and the plan as noted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The check looks at the start word only, while the reserve that it replaces covered the slowest word of the
       table. Link 0 has a full high-rate table and link 1 has four samples at IQ bit 0 and eight from IQ bit 5,504,
       so its first word is complete at once and its second only with the samples at the end of the block, about 240
       cycles later. With ``ALIGN_RESERVE`` = 209 the delays are 0 and 1,039 and ``D`` is 1,284. Link 1 loses sync and
       its line comes back 211 cycles later, so ``T - t`` is 33 (delay 1,251). Its start word is written by ``T``, so
       it is readmitted. The beat that reads its second word (beat 16) then waits while link 0 passes 240 words, and
       link 1 is dropped by the blocking rule 183 cycles after the start beat. The same happens at every hyperframe,
       so the bond's output stalls for about 160 cycles in each, and ``LINK_STATUS`` shows blocking and no
       realignment flag. Under the floor of ``32 + R`` the link was flagged and the others ran on. Note that the
       reserve rule of the specification counts the first word only, so it gives this table no reserve at all.
     - serious
     - Adopted in the form of the last proposal. A readmitted link that is lost by its wait limit or by blocking
       before the next hyperframe-start beat is flagged, and a flagged link is not readmitted again (N4), so the stall
       happens once. The specification's reserve rule now covers any word that completes late. A reserve for each link
       would be a new register.
     - ``readmit_uneven`` (this case: one readmission, then the flag, where the link was readmitted at every
       hyperframe)
   * - N2
     - The failing case of M11 remains at ``ALIGN_RESERVE`` = 0, the reset value, which the bring-up steps keep for
       full tables. The low rate's longer pipeline moves a link's hyperframe word about 21 cycles later, and the
       readmission window allows only 4 cycles beyond the latest aligned link. In the ``rate_change`` set-up with a
       reserve of 0 and link 5 as the latest link (delay 19, ``D`` = 55, so ``T - t`` was 36), link 5 goes to the low
       rate, is flagged for a realignment and is never readmitted over the next three reads of ``LINK_STATUS``. With
       link 5 as the earliest link (``D`` = 53) it came back at ``T - t`` = 32, exactly on the floor. Only the reserve
       of 40 in ``rate_change`` makes that run pass, and no document asks for it.
     - serious
     - Adopted in the text. The integration notes give the move of about 21 cycles and ask for ``ALIGN_RESERVE`` of
       at least that much when the latest link may go to the low rate, and say that the earliest link can move at
       most four cycles earlier. The figure is this simulation's and was not derived from the pipeline.
     - ``rate_change`` (with a reserve of 40, passes with seeds 1 to 5)
   * - N3
     - The leave-out sets ``LINK_STATUS.realign``, and a new alignment by itself treats a flagged link as one without
       a delay, although the left-out link was readmitted at a measured place and its delay is kept. Links 0, 1 and 2
       run with delays 0, 300 and 600 and ``ALIGN_RESERVE`` = 0, so ``D`` is 636. Link 1 is re-enabled with a table
       whose first word fills more than 336 cycles after its hyperframe word, comes back at its old place and is left
       out and flagged at each start beat. Link 0 is then held in rx reset, and a credit stall drops link 2, which stays
       locked. The new alignment by itself collects links 1 and 2. Link 1 comes first and is measured from its own time,
       so the base moves 300 cycles later and ``D`` stays 636. When link 0 relocks at its old place, ``T - t`` is 936,
       above ``D + 4``, and it is flagged, so only ``COMMAND.realign``, which stops the beats, brings it back.
     - moderate
     - Adopted with a change. A new alignment by itself collects no flagged link, so a flagged link never sets its
       base, and the flag keeps its one meaning. A new cause bit was not added.
     - ``flag_collect`` (a flagged link stays out of the new alignment that waits for link 0)
   * - N4
     - A left-out link is judged again at its next hyperframe word, since candidates are not filtered by the flag, and
       its flag clears when it becomes active. The integration notes say instead that a flagged link joins only at
       ``COMMAND.realign``. A link whose start word is written within a cycle or two of ``T`` is left out in some
       hyperframes and readmitted in others, because its timestamp moves by a cycle or two between hyperframes.
       Software that polls ``LINK_STATUS`` once a hyperframe then reads the flag set in one poll and clear in the next,
       and following the notes it requests a realignment that stops every link's beats although the link would rejoin
       by itself.
     - moderate
     - Adopted the other way round. A flagged link that stays locked is not readmitted by itself, as the integration
       notes say, so the flag stays set until a full realignment or until the link leaves locked (see the review of
       the flag release).
     - ``readmit_uneven`` (the flag and no readmission over three more hyperframes)
   * - N5
     - The check is a cycle stricter than the plan and than the scheduler. The start word counts as written at ``T``
       only when its SRAM write was issued by ``T - 3``, because the slice registers its word count and the alignment
       manager registers it again. A write issued at ``T - 2`` is in the SRAM by ``T``, and the earliest start beat,
       decided at ``T + 1``, would find it ready, but the link is left out and flagged. A testbench written from the
       specification disagrees with the RTL for that cycle.
     - minor
     - Adopted. The check reads the slice's registered count directly, with the same age as the scheduler's count
       at its first start-beat decision, and the specification names the registered count.
     - reasoning (a one-cycle case is not reached on purpose by any run)
   * - N6
     - The integration notes give an added link's late bound as ``4 + ALIGN_RESERVE`` cycles after the latest bonded
       link "with the reserve of the alignment that runs", which software cannot read back. After an alignment with no
       reserve (``D`` = 36 over one link), ``ALIGN_RESERVE`` = 100 is written for a later realignment, and a link added
       60 cycles after the bonded link is within the notes' bound as read from the register. Its ``T - t`` is -24, so
       it is flagged. After a new alignment by itself that kept a larger old read delay, the true bound also lies
       further out than the notes say.
     - minor
     - Adopted in the text, as proposed.
     - nothing

The following changed rules were found sound:

- The lower bound of 32 without the reserve, which settles M1 and M8. A value of ``ALIGN_RESERVE`` written after the
  alignment no longer changes which links are readmitted.
- The check applied from ``T`` until the start beat goes out, to every readmitted link, including one whose start is
  judged after ``T`` while the beat is held by credits or by an active link's word. The left-out link is removed from
  ``admit_links`` before the scheduler's first decision of the start beat, so it never holds that beat.
- The word count of a slice that has just been admitted. Its read address is parked on the start word while it is
  inactive, so the count moves from the start pointer to the read pointer without a step. A start word that is
  overwritten after the admission drops the link by an overflow.
- A link left out at ``T``, which is inactive again, counts no overflow, keeps its flag while it stays locked and is
  judged again at its next hyperframe word.
- Links made active by an alignment, full or by itself, which are not checked, because their start words are covered by
  the read delay. A readmitted link up to four cycles ahead of the base keeps a delay of 0 and has its start word
  written long before ``T``.
- A change of ``BOND_LINKS`` during the check, which removes a taken-out link from the readmitted set and its flag.
- ``DELAY_LIMIT`` at 1,320. Because a slow start word no longer holds the start beat, the earliest link's fill at the
  start beat stays as derived in the specification, apart from the later words of N1.

Review of the realignment flag rules
------------------------------------

The realignment flag rules of the specification at commit 7020103 and the alignment manager of commit c0d538a were
reviewed against the requirements and the changed plan: the readmission window ``32 <= T - t_j <= D + 4``, the
leave-out from ``T`` until the start beat of a readmitted link whose start word is not written, the flag for a rejoined
link that is lost by its wait limit or by blocking before the next start beat, the flag that keeps a link out of
readmission and out of a new alignment by itself, ``ALIGN_RESERVE`` in the read delay only with the reserve rule for any
late word, and the integration notes on rate changes and added links. The runs ``readmit_uneven`` and
``flag_collect`` pass with seed 1. Cases P1, P2, P3, P4, P6 and P7 were reproduced in simulation with scenarios that
are not part of the testbench, and the others rest on the RTL and the plan as noted.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The first-hyperframe rule only catches a hold-up that ends in a loss. Link 0 has a full high-rate table and
       link 1 the table of N1 (four samples at IQ bit 0, eight from IQ bit 5,504), with the stripe of
       ``readmit_uneven``, ``WAIT_LIMIT`` of 42 and 254 cycles from their longest gaps and ``ALIGN_RESERVE`` = 209.
       With link 1 100 ns behind link 0 the delays are 0 and 101 and ``D`` is 346. Link 1 loses sync and its line
       comes back 211 cycles later, so ``T - t`` is 34. Its start word is written by ``T`` and it is readmitted.
       Link 0 stays far below the blocking mark, and the longest wait for link 1 is 175 cycles against 171 at its
       aligned place, below its wait limit, so no loss and no flag follow. The last beats of each hyperframe now
       wait for link 1's last words beyond the next due time. The next start beat goes out 66,674 cycles after the
       previous one instead of 66,666, which the testbench's pool monitor reports as a cadence error, and every later
       start beat stays 8 cycles behind its due time. ``LINK_STATUS`` of link 1 reads active and unflagged over four
       hyperframes. By reasoning, the step grows with the part of the reserve that the link lacks, up to its wait
       limit, and every link's output moves with it.
     - serious
     - Open, and stated in the specification. The slip comes once, is bounded by the link's wait limit, and the
       start beats keep it until the next full realignment. Flagging the link at the end of its first hyperframe, as
       proposed, would come after the slip and would not undo it. Only a floor that takes each table's own reserve
       avoids it, and that needs a reserve for each link, a new register, while the floor of ``32 + R`` turned away
       the rate change of M11.
     - nothing (``readmit_uneven`` covers the case that ends in blocking)
   * - P2
     - A rate change whose stripe commit comes after the link rejoins leaves the link flagged. In the
       ``rate_change`` set-up (``ALIGN_RESERVE`` = 40, link 5 from the high rate with three containers to the low
       rate with two), the new stripe table was written and committed only after link 5 had been readmitted. The
       integration notes allow this, because they give the commit after the enable with no deadline. Link 5 rejoins
       on the old table, whose beats take its words faster than it now writes them, is dropped by blocking in its
       first hyperframe and is flagged (``LINK_STATUS`` 0x00920015). After the commit it stays out over three
       hyperframes. By reasoning, before the first-hyperframe rule it was dropped once and readmitted at the next
       hyperframe on the new table. Now only ``COMMAND.realign``, which stops every link's beats, or the
       ``BOND_LINKS`` route of P7 brings it back.
     - moderate
     - Adopted in the text, as proposed: the link is enabled again once ``COMMAND.commit`` reads 0.
     - ``rate_change`` (a commit before the readmission only)
   * - P3
     - A bond whose bonded links are all flagged or down stops, and ``ALIGN_STATUS`` shows no failure. Two high-rate
       links are aligned at delays 0 and 201 (``D`` = 237). Link 1 relocks 12 cycles late and is flagged. Software
       then takes link 0 out of the bond (``BOND_LINKS`` = 2), for example to replace its SerDes. No bonded link is
       active, so a new alignment by itself starts, but its only bonded link is flagged, so it never collects.
       ``ALIGN_STATUS`` read 0x00020000 over four hyperframes (not aligned, not failed, no active link) and the output
       stayed stopped until ``COMMAND.realign``, after which link 1 ran alone. By reasoning, the same stop follows
       without a register write when the last running link is left out or flagged by the first-hyperframe rule while
       the other bonded links are flagged. When one of them is down for good, even ``COMMAND.realign`` waits for it
       until software takes it out of the bond.
     - moderate
     - Adopted in the RTL at commit aecb7cd. When no bonded link that keeps a delay is free of the flag, the next
       alignment is a full one, and its acceptance clears the flags.
     - ``flag_collect`` (link 0 taken out of the bond leaves flagged link 1, which then aligns in full; it waited for
       ever at commit c0d538a)
   * - P4
     - The move of a link at a rate change depends on its container table, and a table change moves the link as
       well. The timestamp belongs to the first link word of basic frame 0, which is emitted in the IQ word in which
       the first sample ends (the specification, Container extractor, and the extractor's RTL). The move of about 21
       cycles in the integration notes holds only when that is IQ word 0. Each later IQ word adds 5.4 cycles at a
       change from the high to the low rate (8.14 ns against 2.71 ns a word), so a latest link whose first container
       starts at IQ bit 1,024 (IQ word 16) moves about 108 cycles, and a reserve of 21 plus its table's need leaves
       it flagged. At one rate, the latest of two high-rate links (delays 0 and 201, ``ALIGN_RESERVE`` = 0) was
       disabled and enabled again with its first container moved from IQ bit 0 to IQ bit 1,024. It was flagged
       (``LINK_STATUS`` 0x001200C9), while the same steps with its table unchanged readmitted it with a delay of 202.
       By the extractor's timing it comes back about 43 cycles later, below the floor. The notes present a table
       change as one that the other links ride through. The bound also applies to every link within 17 cycles of the
       latest, not to the latest alone.
     - moderate
     - Adopted in the integration notes, in words rather than with the formula. Proposed: say in the integration notes that a rate or table change moves the link's timestamp to the IQ word in
       which its new first sample ends (2.71 ns a word at the high rate, 8.14 ns at the low rate), plus about 21
       cycles from the high to the low rate. The link rejoins in place only when ``36 + R + max(d_i) - d_j`` less
       that move stays at 32 or more plus what its new table needs, and only four cycles earlier at most for the
       earliest link. Otherwise plan a full realignment.
     - ``rate_change`` (first container at IQ bit 0 only); the integration notes now state the move in words and
       the bounds that it must keep
   * - P5
     - Read as written, the reserve rule asks for more than ``DELAY_LIMIT`` for every table with fewer samples than a
       full one. It compares each word's completion after the hyperframe word with a full table's. A table with two
       samples a basic frame at IQ bit 0 completes word ``k`` about ``260 + 521k`` cycles after its hyperframe word,
       and a full low-rate table about ``17(k + 1)`` cycles, so the difference at word 10 is about 5,280 cycles. N1's
       own table completes its word 31 about 2,840 cycles after its hyperframe word against about 560, yet N1 set a
       reserve of 209. The stripe reads such a link at its own pace, so only the words that are late against that
       pace need the reserve. The rule gives no number that a testbench can check.
     - moderate
     - Adopted in the specification. The reference model does not compute the reserve. Proposed: measure each word against the link's own pace. Word ``k`` of a link with ``w`` words a basic frame is
       due ``k * 260.4 / w`` ns after the hyperframe word, and the reserve is the largest amount by which a word
       completes later than that, less the 17 cycles of a full low-rate table's first word. The stripe must read the
       link no faster than ``w`` words a basic frame, and the reference model can compute the reserve of each table.
     - nothing
   * - P6
     - ``COMMAND.realign`` clears every flag when it is written, before the collection, so a realignment that fails
       leaves no link marked. Two high-rate links are aligned at delays 0 and 201, and link 1 relocks 12 cycles late
       and is flagged. The scenario then lowered ``DELAY_LIMIT`` to 100 and requested a realignment, and
       ``ALIGN_STATUS`` read 0x00000002 and ``LINK_STATUS`` of link 1 read 0x001000C9 over three hyperframes. In
       service the same happens when the flagged link moved far, for example 1,200 cycles later, so that ``D`` is
       1,437 against the limit of 1,320. Software then sees a failed alignment with every link stopped and no link
       marked, although the flag had named the cause.
     - minor
     - Adopted in the RTL at commit aecb7cd, as proposed.
     - ``collect_fail`` (link 1's flag stays while the realignment fails; it was cleared at commit c0d538a)
   * - P7
     - The RTL clears a link's flag when the link leaves ``BOND_LINKS``, which the specification does not state, and
       a link added again is judged as an added link. In the case of P2, writing ``BOND_LINKS`` with 0xDF and then
       0xFF made link 5 active again (``LINK_STATUS`` 0x00910015) without a realignment. A link outside the window is
       flagged again when it is added back, as a second scenario showed. The integration notes say that a flagged
       link joins only at a full realignment, so software is not told of the way back that leaves the others
       running. Note that ``LINK_STATUS[15:0]`` still shows the old delay of a link that left the bond (201 in the
       scenario), although that delay is no longer kept.
     - minor
     - Adopted in the text, with the specification saying that the last delay is shown. Proposed: state in the specification that a link taken out of ``BOND_LINKS`` loses its flag with its kept
       delay, and in the integration notes that adding it back retries it as an added link without stopping the
       others, with one hold-up for each retry of a link of N1's kind. ``LINK_STATUS[15:0]`` should read 0 for a link
       without a kept delay, or the interface should say that it shows the last one.
     - nothing
   * - P8
     - The integration notes give an added link's bounds from the bonded link whose delay reads 0. A link readmitted up
       to four cycles ahead of the base also reads 0, so the early bound taken from it lies up to eight cycles ahead of
       the base, and a link added there is flagged. When the link at the base leaves the bond (links 0 and 1 at
       delays 0 and 200, link 0 taken out), no bonded link reads 0 and the notes give no bound, although ``D`` and
       the base are kept.
     - minor
     - Adopted in the text, with the base as any active link's line time less its delay. Proposed: give the bounds from any active link ``k``. The added link's line must lie from ``d_k + 4`` cycles
       before that link's to ``READ_DELAY - 32 - d_k`` cycles after it.
     - nothing
   * - P9
     - The alignment manager's comment on the kept reserve still says that the reserve keeps the readmission floor
       fitting every kept delay, although the floor no longer takes the reserve.
     - minor
     - Adopted. The comment now says only that the reserve is kept.
     - nothing

The following rules were found sound:

- A link lost in the cycle of a start beat. A readmitted link cannot be lost by its wait limit or by blocking in the
  cycle of a start beat that reads or advances it, because such a beat is issued only when its word is written. A
  loss by state or overflow in that cycle leaves the link lost, unflagged and a candidate again. The start-word check
  stops in the start-beat cycle, and a link left out in the cycle before is already out of the beat's links at the
  decision (RTL).
- A stall caused by another link does not flag a healthy rejoined link by blocking. While the beats wait for the other
  link, the rejoined link's buffer fills with the rest, so it is not the waiting link when a buffer reaches 240 words.
  After the stall the beats drain every buffer in step and reach its write address only when the other fills are back
  where the alignment put them (reasoning).
- A wait limit set from the longest gap between completed words plus about 20 cycles holds for a rejoined link
  anywhere in the window, because a beat waits for a word at most from the completion of the word before it. In P1
  the longest wait was 175 cycles against 171 at the aligned place and a limit of 254.
- A flagged link is neither a candidate nor collected by a new alignment by itself, its kept delay never sets the
  base, and an accepted alignment by itself keeps the flags of the links that it did not collect (``flag_collect``
  and the RTL).
- The mark of a rejoined link that leaves ``BOND_LINKS`` is cleared only at the next start beat. This is harmless,
  because a link outside the bond is inactive and no beat waits for it.
- ``ALIGN_RESERVE`` in the read delay only. ``DELAY_LIMIT`` applies to the read delay with the reserve, so the earliest
  link's fill at the start beat stays below the blocking mark as derived in the specification.

Review of the final readmission rules
-------------------------------------

The readmission and realignment flag rules of the specification at commit f53044f and the alignment manager of commit
aecb7cd were reviewed against the requirements and the changed plan, with weight on the two latest changes: a bond in
which no bonded link that keeps a delay is free of the flag aligns in full by itself, and the flags clear when a full
alignment is accepted or the link leaves ``BOND_LINKS``. Each case was worked through the RTL of the same revision. The
runs ``flag_collect`` and ``collect_fail`` pass with seed 1. Cases Q1 and Q3 were reproduced in simulation with a
scenario that is not part of the testbench, and Q2 rests on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The choice of a full alignment looks at flags and kept delays, not at lock, so a bond whose only unflagged
       links are down stops with a healthy flagged link, and ``COMMAND.realign`` does not help. Two high-rate links
       are aligned at delays 0 and 201 (``D`` = 237). Link 1 relocks 12 cycles late and is flagged, and link 0 runs
       alone. Link 0's SerDes then goes down (``rx_rst_n0`` held asserted). Link 0 still keeps its delay and is not
       flagged, so the new alignment by itself waits for it, and link 1 stays out although it is locked.
       ``ALIGN_STATUS`` read 0x00020000 after three hyperframes and ``COMMAND`` read 0, so nothing tells you whether
       the bond waits for a link or has failed. ``COMMAND.realign``, which the integration notes give as the way back
       for a flagged link, waits for every bonded link. Two hyperframes after it ``ALIGN_STATUS`` still read
       0x00020000 and ``COMMAND`` read 1, and after link 1 was taken out of the bond and added again it read 0 with
       the realignment still waiting for link 0. Only taking link 0 out of ``BOND_LINKS`` brings link 1 back. The same stop follows when the full
       alignment by itself waits for an added link whose line has not come up. P3 named this case and its fix covered
       the flagged half only.
     - moderate
     - Adopted in the integration notes, without the new status bits, which would be a new feature.
     - ``flag_collect`` (now checks that nothing is taken while link 0 is down)
   * - Q2
     - A change of ``BOND_LINKS`` during a collection does not take effect at once, as the specification says, but
       at the next collection. The collection keeps the bonded links of its start as its target, waits for them, takes
       their times into the span and the read delay, and admits them. Since commit aecb7cd a ``BOND_LINKS`` write that
       leaves only flagged links starts such a collection at once, so a bond rewritten in two steps meets it. Links
       0, 1 and 2 run at delays 300, 501 and 0 (``D`` = 537), and links 1 and 2 are flagged. You write
       ``BOND_LINKS`` = 0x06 to take link 0 out, and the full alignment by itself collects over links 1 and 2. A
       microsecond later you take link 2 out too (``BOND_LINKS`` = 0x02) and clear its enable for a table change.
       The collection still waits for link 2, times out 4,476 cycles after link 1's word and sets
       ``ALIGN_STATUS.failed``, and link 1 aligns alone only at its next hyperframe, 66.7 us later. If link 2 stays
       enabled, its time, about 500 cycles ahead of link 1's, becomes the base, so link 1 runs at a delay of about
       500 and ``D`` of about 537 instead of 36 until the next full alignment. A link 1,300 cycles apart fails the
       collection on ``DELAY_LIMIT`` once.
     - minor
     - Adopted in the text, the second way: the specification says that a collection keeps the links that it
       started with, and the integration notes ask for a new bond in one write.
     - nothing
   * - Q3
     - A new alignment by itself takes the base from the first collected link's time alone when that link keeps no
       delay, so a link that kept its place is flagged when it comes back and the link that moved runs. In the case of
       Q1, with link 0 still down, link 1 is brought back by the route that the specification gives, taking it out
       of ``BOND_LINKS`` and adding it again (0x01, then 0x03). Its flag and kept delay clear, and the new alignment
       by itself, which still waits for an unflagged locked link, collects link 1 alone with no delay. The base moves
       to link 1's time, 213 cycles after the old base, and ``D`` stays 237. When link 0 comes back at its old place,
       ``T - t`` is 450, above ``D + 4``, and link 0 is flagged. The scenario read ``LINK_STATUS`` 0x00120000 for link 0 and
       0x00110000 for link 1, and ``ALIGN_STATUS`` 0x00010201. By reasoning, the same follows without a register write when link 2, added to a running bond of links 0 and 1 while
       its line is down, first locks while links 0 and 1 are both down (an rx reset of a SerDes quad, for example).
       It is collected alone, the base moves to its time, up to ``D - 32`` cycles late, and link 0 is flagged on
       its return.
     - moderate
     - Adopted in the RTL at commit 1f5fe2e, as proposed.
     - ``flag_collect`` (link 1 taken out and added again while link 0 is down is not collected; at commit aecb7cd
       it set a new base and link 0 was flagged on its return)

The following rules were found sound:

- The choice between a full alignment and a new alignment by itself is made again in every cycle in which the
  alignment waits for locks. A rejoined link that is flagged by the first-hyperframe rule in the cycle in which it
  leaves the bond empty therefore still makes the next alignment a full one, although the restart saw it unflagged
  (RTL).
- Flags are set only in the running mode, by the judgement of a candidate, the start-word check at the due time and
  the first-hyperframe rule, so no flag is set during a collection, and an active link is never flagged. Without a
  ``BOND_LINKS`` write the bond reaches the full alignment by itself only through a rejoined link flagged by the
  first-hyperframe rule after the other links were flagged (RTL).
- A failed collection, on the span, ``DELAY_LIMIT`` or a time-out, keeps every flag, and a full alignment that
  restarts after a failure stays a full one. ``ALIGN_STATUS[23:16]`` and ``LINK_STATUS[17]`` show the flagged links
  meanwhile (``collect_fail`` and the RTL).
- A full alignment by itself takes ``ALIGN_RESERVE`` as it reads when it waits for locks and does not keep the old
  read delay, as ``COMMAND.realign`` does. Because it measures every bonded link, clearing every bonded link's flag at
  its acceptance is right, and a link flagged earlier is collected like the others (``flag_collect``).
- ``COMMAND.realign`` written during a full alignment by itself restarts it as a realignment and sets
  ``COMMAND[0]``. A commit pending when the bond empties switches at once, as after M10, because no beats run and no
  realignment is pending (RTL).
- A new alignment by itself clears no flag, and a flagged link's stale delay never sets the base or the target
  (RTL and ``flag_collect``).

Review of the base of a new alignment by itself
-----------------------------------------------

The rule of commit 1f5fe2e was reviewed against the requirements and the changed plan (the specification, Alignment
manager, and the integration notes, Bringing up a bond). A new alignment by itself now collects only bonded links that
keep a delay measured in the present bond and are not flagged, and a bonded link without a kept delay is judged as an
added link once the alignment runs. Each case was worked through the alignment manager's RTL of the same revision. R1 was
reproduced with a scenario that drives the alignment manager alone in Verilator and is not part of the testbench,
together with a control run of the same steps without the ``BOND_LINKS`` write. R2 and R3 rest on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single ``BOND_LINKS`` write during the collection still lets a link without a kept delay set the base. The
       collection keeps its target, but the kept delay of a link taken out clears at once, and ``delay_kept`` reads
       the live mark, so the taken-out link is measured from its own time when its word is the first collected.
       Links 0, 1 and 2 are aligned at delays 0, 100 and 200 (``D`` = 236, base at frame 1,000). Every link drops,
       links 1 and 2 relock while link 0 stays down, and the new alignment by itself collects over links 1 and 2.
       You then take link 1 out of the bond in one write (``BOND_LINKS`` = 0x05), as the integration notes allow.
       Link 1's word comes first and is taken with a delay of 0, so the origin moves from 67,667 to 67,767, 100
       cycles late, and link 2 runs at a delay of 100 instead of 200 with ``D`` kept at 236. Link 0 relocks at its
       old place, ``T - t`` is 336, above ``D + 4``, and link 0 is flagged while link 2 runs. The control run without
       the write kept the origin at 67,667 and readmitted link 0 unflagged.
     - moderate
     - Adopted in the RTL at commit ad2e36e and in the specification, as proposed.
     - ``bond_midway`` (link 1 taken out while the new alignment waits for its word, after a credit stall; at
       commit 1f5fe2e link 2 came back at delay 99 instead of 200 and link 0 was flagged)
   * - R2
     - A locked link without a kept delay now waits while the kept links are down, and neither the status nor the
       integration notes tell you so. Links 0 and 1 run at delays 0 and 201 (``D`` = 237). You add link 2
       (``BOND_LINKS`` = 0x07) while its line is down, and before its line comes up a quad rx reset takes links 0
       and 1 down, where their SerDes stay. Link 2 then locks. ``keep_base`` is set by links 0 and 1, so
       ``locks_complete`` waits for one of them and link 2 is never collected. ``ALIGN_STATUS`` reads 0x00000000
       (no flag, no failure, no active link) and ``LINK_STATUS`` of link 2 shows it unflagged and inactive for as
       long as links 0 and 1 stay down. The integration notes describe the stop only with the other links flagged,
       so software that sees a locked, unflagged link 2 has no rule to follow. Taking links 0 and 1 out of
       ``BOND_LINKS`` clears ``keep_base`` and link 2 then aligns in full by itself, which is the only way back.
     - moderate
     - Adopted in the integration notes, as proposed, without a status bit.
     - nothing (``flag_collect`` covers the wait with the other link flagged)
   * - R3
     - A new alignment by itself whose target link drops before its first word waits with no time-out, and the
       ``BOND_LINKS`` route of the integration notes does not end it. The window opens only at the first collected
       word, and the target is fixed at the cycle in which the first kept link locks. Links 0 and 1 run at delays 0
       and 201. Both drop, link 0 relocks first, and the collection starts with target 0x01. Link 0 loses sync again
       30 us later, before its next hyperframe word, and stays down, while link 1 relocks and stays locked. The
       collection waits for link 0 with ``ALIGN_STATUS`` at 0x00000000, and link 1, which keeps a delay and is not
       flagged, is never collected, although the specification says that the alignment goes on once one such link is
       locked. Taking link 0 out of ``BOND_LINKS`` does not help, because the collection keeps the links that it
       started with. Only ``COMMAND.realign`` after that write ends it, as a full alignment over link 1, which gives up
       the kept base.
     - minor
     - Adopted in the text only: the specification states that a collection which has seen no word has no
       time-out, and the integration notes give the way out. The restart in ``LOCK_WAIT`` was not made.
     - nothing

The following rules were found sound:

- A bond whose bonded links keep no delay, after ``BOND_LINKS`` is rewritten with new links or every kept link is
  taken out, has ``keep_base`` clear. The restart then chooses a full alignment, which takes ``ALIGN_RESERVE`` and
  waits for every bonded link (RTL).
- An rx reset of every kept link leaves their delays kept, because a loss does not clear ``delay_valid``. The new
  alignment by itself collects the first of them to relock, measures it from the old base, and readmits the others in
  their places (RTL, and the control run of R1).
- The choice between the two kinds of alignment is taken again in every cycle of ``LOCK_WAIT``. A kept link taken out
  while the alignment waits turns it into a full one with the current ``ALIGN_RESERVE``, and a new alignment by itself
  never starts from a full one, because ``keep_base`` cannot be set while no alignment runs (RTL).
- A link without a kept delay whose word arrives ahead of the kept links is not collected, and its words are dropped
  during the collection. Once the alignment runs it is judged against the old base as an added link, flagged when
  it lies more than four cycles ahead of that base and readmitted inside the bounds of the integration notes (RTL).
- Every link in the target of a new alignment by itself keeps a delay when the collection starts, so the first
  collected link sets the base from its kept delay unless a ``BOND_LINKS`` write intervenes (R1). A readmitted
  added link gains a kept delay and can set the base of a later alignment (RTL).

Review of the flag release
--------------------------

The rule of commit c6808f8 and its documents (commit 2e2e556) were reviewed against the requirements and the changed
plan (the specification, Alignment manager and Loss and readmission, the integration notes and the register map). A
flag now holds only while its link stays locked, and a flagged link whose ``link_state`` leaves locked loses its flag
and its kept delay. The review also covered ``delay_kept``, which holds the delays of the links that a new alignment by
itself collects until the collection ends (R1). Each case was worked through the alignment manager's RTL of the same
revision. F1 to F3 were reproduced with testbench runs at seed 1, each compared with the alignment manager of commit
99eb260, before the change. F4 to F6 rest on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``flag_kept`` held flagged link 1 in rx reset while a new alignment by itself collected link 0, and expected
       the flag kept. Under the release the reset clears it (``LINK_STATUS`` 0x00000000), so the run fails, and the
       testbench guide and N4 still describe a flag that holds until a full realignment.
     - moderate
     - Adopted. ``flag_kept`` keeps link 1 locked and flagged while link 0 is reset and collected, which still checks
       M5 (an alignment leaves the flag of a link that it did not collect); the stale base of M5 is avoided because
       the kept delay clears with the flag. The guide and N4 were brought into line.
     - ``flag_kept``
   * - F2
     - A link flagged for holding up the beats does so again after every sync loss. In the set-up of
       ``readmit_uneven`` (``D`` = 1,284, link 1 back at ``T - t`` = 34 with its second word about 200 cycles late)
       link 1 is dropped by blocking in its first hyperframe and flagged. A stray start code then ends its sync at the
       same line place, twice. Each loss clears the flag, link 1 relocks at the same place, is readmitted, and the
       beats wait until link 0 reaches the blocking mark again: 4 admissions and 4 losses in all, against 2 and 2
       before the change, where the flag stayed set.
     - moderate
     - Open. The proposed mend releases on a sync loss only the flags set by the window check, and keeps a flag set
       by a hold-up or a leave-out until a full alignment, a removal from ``BOND_LINKS`` or an rx reset or cleared
       ``CONTROL.enable`` (the link state then shows hunting rather than lost). It changes the RTL after the top's
       layout started, so it was not made. The specification and the integration notes state the behaviour.
     - ``flag_release_stall`` (fails; a listed miss, not in the default run list)
   * - F3
     - A flagged link that leaves locked while a failing full realignment waits loses its flag for good, because
       flags are set only while the bond runs. Link 0 is aligned alone, link 1 is added 200 cycles late and flagged,
       ``DELAY_LIMIT`` is lowered to 100 and ``COMMAND.realign`` is written, so every collection fails. ``rx_rst_n1``
       is then pulsed for 100 ns. Three hyperframes later ``ALIGN_STATUS`` reads 0x00000002 and no link is flagged,
       while link 1 shows locked.
     - minor
     - Open. The proposed mend keeps flags while a realignment is pending (``link_locked | realign_pending`` in the
       release), for the same reason as F2 not made. The specification states it.
     - ``flag_release_fail`` (fails; a listed miss, not in the default run list)
   * - F4
     - A cleared ``CONTROL.enable`` also clears the flag, since the framer then hunts, but the specification named
       only a sync loss and an rx reset. The ``ALIGN_STATUS[23:16]`` row did not say that those bits follow
       ``LINK_STATUS[17]``, and the specification still said that a flagged link never holds up the beats twice.
     - minor
     - Adopted in the specification and the register map.
     - nothing
   * - F5
     - A link whose ``rx_clk`` stops still shows locked, because the state that its core half synchronizes is frozen.
       A flag set from a late word after a short run of the clock then never clears, and a full realignment takes
       the link into its target and fails at every hyperframe while its clock stays stopped. This was so before the
       change as well.
     - minor
     - Adopted in the integration notes: hold a link whose SerDes is down in rx reset, which shows it lost and clears
       its flag.
     - nothing
   * - F6
     - A short stop of ``rx_clk`` can give a late hyperframe word inside the bounds. Links 0 and 1 run at delays 0
       and 201 (``D`` = 237). ``rx_clk0`` stops for 100 cycles, link 0 is dropped by its wait limit, and its late word
       arrives at ``T - t`` = 137, so it is readmitted unflagged with a delay of 100. Its framer then loses sync, and
       the delay of 100 stays kept. If link 1 is dropped while link 0 relocks, a new alignment by itself collects link
       0 alone and sets the base 100 cycles early, and link 1, back at its old place, is flagged.
     - minor
     - Open. Such a readmission is a link measured at a new place, as any readmission is. The proposed mend drops
       the kept delay of a link lost by its state in its first hyperframe after a readmission. Not reproduced.
     - nothing

The following rules were found sound:

- The case of the change. A link whose ``rx_clk`` stops just after its start code and runs again 3 us later in phase
  with its old line is flagged by its framer's late word, loses sync, and is readmitted with a delay of 202 against
  its old 201, with ``D`` unchanged (``flag_release_stop``, which fails at commit 99eb260; ``clock_return`` covers the
  same case with a drop by blocking).
- A released link never holds an unflagged kept delay, even for a cycle. The flag and the kept delay clear at the same
  edge, from the registered flag and the registered lock, so ``base_links`` never sees the link as a base (RTL).
- No flag is set on an unlocked link, and none outside the running mode, so the target of a new alignment by itself is
  never released during its collection (RTL).
- A released link is judged as an added link. Its candidate check does not ask for a kept delay, and its delay comes
  from its own time (RTL, ``flag_release_stop``, ``flag_reset``).
- ``delay_kept`` during a collection of a new alignment by itself, for a target that leaves ``BOND_LINKS`` (RTL,
  ``bond_midway`` and ``auto_align``).
- ``COMMAND.realign``, rx resets of any width and removals from ``BOND_LINKS`` clear flags as written (RTL,
  ``flag_collect``, ``flag_reset``).

Review of the clock gate copies
-------------------------------

The plan's clock gate rule (the specification, Clocking and floorplan, item 2: every clock gate takes the x3 drive,
and a gate whose registers span more than 60 um is copied for each group of them) and its code in the top's tree
stage were reviewed against the requirements. The review replayed the split on run top-14's detail-placed database,
read the tree stage's database and its log, and read the routed database's clock nets. Timing figures are from the
tree stage's placement estimate, not from routed parasitics. No sign-off check was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The original gate keeps the group of registers with the lowest x, but it is hung on the tap nearest its old
       place, and the tree builder then moves it to those registers. Its ungated feed from the tap therefore runs
       across slices. Link 0's lane gate starts at x = 231.0 um, keeps 38 registers at x = 49.6 to 69.6 um, is
       hung on tap n3 (x = 241.4 um) and ends at x = 59.7 um, fed by a 140 um net, while tap n0 is 29 um away. All 37
       gates that were split end on a tap that is not their nearest, among them the 32 stripe table gates, whose
       feeds from tap n3 cross SRAM 3. On tap n3, which set the taps' target of 456.5 ps, taking link 1's original
       gate off its shared feed moved the latest branch by about 5 ps.
     - serious
     - Mended in the tree stage: every gate and copy is placed at its group's centre before the taps are chosen.
       On the detail-placed database of a trial on early partition views, all 176 gates and copies hang on the tap
       nearest their registers' centre. In run top-15's tree stage the tap target came to 431.8 ps (run top-14:
       456.5 ps) and the tree repair stage's latest register to 462.0 ps (run top-14: 480.9 ps).
     - nothing on a routed top
   * - C2
     - The cap on groups is four, not three, since the test runs before a split adds two groups, and a group that the
       cap leaves over 60 um is not reported (link 6, a group of 60.5 um). The specification names no cap.
     - minor
     - Mended: the cap of four groups is a named setting and stated in the specification, and every group over
       60 um is printed.
     - nothing on a routed top
   * - C3
     - The span is measured in x only. Link 5's copy 44 holds 117 registers in a box of 59.0 by 57.2 um and is the
       latest branch of tap s5, although unsplit gates of 128 registers come out as deep.
     - minor
     - Open. The specification now says that the span is measured in x.
     - nothing
   * - C4
     - A split at the widest gap can take off a single register. Copies 19, 46 and 49 each drive one register,
       with three or four balance buffers in front, ten buffers in all that switch every cycle.
     - minor
     - Mended: a cut must leave eight registers on each side unless its gap is over 20 um.
     - nothing on a routed top
   * - C5
     - Copies are numbered by one count over the whole top, so a change in one gate's groups renames every later
       copy. No project file names a copy today.
     - minor
     - Mended: each gate's copies are numbered from 1.
     - nothing on a routed top
   * - C6
     - A copy is placed at its group's centre of cell origins with no check against the SRAMs, so a group on both
       sides of SRAM 3 could put it inside the macro before legalization. Argued only. No copy of run top-14 did.
     - minor
     - Mended: a centre inside a macro with its halo, or inside a placement blockage, moves to the nearest free
       point on a box edge within the core.
     - nothing on a routed top

The following were found sound on run top-14's tree stage database:

- Every one of the 49 copies has its original's ENA and SE nets, and its clock comes from ``clk_core`` through a tap,
  so a copy opens and closes with its original in every mode, shift included.
- Enable timing: at the placement estimate the worst ENA setup slack of a copy is 198.5 ps and the worst ENA hold
  slack 118.4 ps.
- ICGx3 has the same clock pin capacitance as ICGx1 (2.27 fF) and about 1 nW more leakage at TT.
- The copies' registers join other taps after scan stitching. One scan link that this made between two taps read
  -13.1 ps of hold at FF at the tree stage, and the tree repair stage's chain reorder brought it to -2.3 ps, left to
  the routed ECO.

Review of the changed clock gate split
--------------------------------------

The mends of C1 to C6 changed the clock gate rule of the specification (Clocking and floorplan, item 2), so the
changed rule and its code in the tree stage and the tree repair stage were reviewed twice against the requirements,
first as drafted and then as mended. Both reviews replayed the split, or ran the tree stage itself, on the databases
of a trial of the top built on early partition views (the placed partition's views, eight threads, an empty build
folder). That trial is not a layout of the top: its partition clock pins carry the unbuffered flops of the placed
partition, so its tree repair stage inserted 16,084 hold buffers and failed to legalize them. Timing below is from
the placement estimate with the trial's tree, not from routed wires. No sign-off check was run for the reviews.

The draft's findings:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The copies share their gate's ENA and SE nets, which then reach across slices with no buffer. Link 0's lane
       gate enable, behind an INVx1, came to 889 ps of slew against 320 ps, and 40 pins went over their slew limit,
       with no repair before global routing.
     - serious
     - Mended: the tree repair stage runs repair_design after the tree. In the trial it buffered 10 nets (22
       buffers) and resized 4 cells, and left no slew violation.
     - the trial's tree repair log
   * - S2
     - The gate kept whichever group the split queue gave first. Over the 37 split gates the originals stood
       2,350 um from their enable drivers, against 1,367 um had each kept the group nearest its driver.
     - minor
     - Mended: the gate keeps the group nearest its enable driver, and the copies are numbered in order of x.
     - nothing on a routed top
   * - S3
     - The eight-register floor can rule out the real gap. Five registers 60 um from 120 others gave a group of
       eight over 62.5 um.
     - minor
     - Mended: a gap over 20 um may leave fewer than eight registers.
     - a case in tclsh
   * - S4
     - Where the registers are spread evenly the cut falls on rounding, and groups were split in queue order.
       128 registers evenly over 178 um gave groups of 10, 37, 46 and 35, one of them over 63 um.
     - minor
     - Mended: the widest group is cut first, and among gaps within 0.5 um of the widest the one nearest the
       middle by count is taken. The same case now gives four groups of 32 over 43.4 um.
     - a case in tclsh
   * - S5
     - The keep-out move tested each macro box once, and an SRAM's box and its partition's overlap, so a centre
       could be moved from one into the other and back inside the SRAM.
     - minor
     - Mended: the point moves to the nearest edge point that no box covers.
     - nothing on a routed top
   * - S6
     - The pin channels beside the SRAMs, which are placement blockages, were not kept out.
     - minor
     - Mended: every placement blockage is kept out.
     - nothing on a routed top
   * - S7
     - A centre moved out of a partition's upper half could land above the die, and legalization then fails
       (DPL-0036).
     - minor
     - Mended: only points inside the core are taken.
     - nothing on a routed top
   * - S8
     - The span is measured in x only, so a gate spread in y is neither split nor reported. The trial's largest y
       span is 59.7 um.
     - minor
     - Open, as C3.
     - nothing
   * - S9
     - The rule claimed that no gated tree runs across a slice, while the code bounds the span at 60 um in x.
     - minor
     - Mended in the specification, which now states the 60 um bound.
     - nothing

The mended rule's findings:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A cut is chosen one at a time, without a check that four groups can still meet 60 um. A row of 128 registers
       1.4 um apart gives four groups of 43.4 um, but with one gap near its end 0.6 um wider it leaves a group of
       81.2 um. A register 21 um out gets a copy of its own.
     - minor
     - Open. Such a group is reported.
     - nothing
   * - T2
     - Gates that are not split still hung on the tap nearest their old place: 36 of the trial's 87 unsplit gates,
       among them the 32 stripe table low gates and the lane gates of links 3 and 4.
     - minor
     - Mended: every gate, split or not, is placed at its group's centre before the taps are chosen. A replay of
       the tree stage's split and tap choice on the trial's detail-placed database found all 176 gates and copies
       on the tap nearest their registers' centre, and the placement legal.
     - the replay
   * - T3
     - The keep-out move looks only straight along x and y, so near a box corner it can move a point much further
       than needed (141.6 um against about 1 um in the worst of 11,296 test points). No group centre of the trial
       fell in a keep-out box.
     - minor
     - Open.
     - nothing
   * - T4
     - A gate with no register, or with an unconnected GCLK or ENA, stopped the stage with a Tcl error.
     - minor
     - Mended: such a gate is reported and left alone, and an unconnected ENA or SE is not copied.
     - nothing, since no such gate is in the netlist
   * - T5
     - A group over 60 um was reported as kept by the original gate, even where a copy takes it.
     - minor
     - Mended: the report names the gate and the group alone.
     - nothing
   * - T6
     - Which group the gate keeps follows its enable driver's place, so a later layout can rename copies (the
       closest call in the trial is 9.3 um). No project file names a copy.
     - minor
     - Open.
     - nothing
   * - T7
     - The specification did not say that a group can stay over 60 um, that the middle is taken by count, or what
       a gate driven from a port keeps.
     - minor
     - Mended in the specification.
     - nothing

Found sound in the second review: the split code run on the trial's detail-placed database gives the trial's
result (37 gates split into 89 groups, 52 copies, no group over 60 um); the loop always ends; every copy takes its
gate's ENA and SE nets and its clock through a tap, so it opens and closes with its gate in both modes; no gate
overlaps a macro halo or a blockage after legalization; the split gates' enables met setup by 140.5 ps and hold by
132.8 ps at the tree stage; and the trial's top registers arrived at 415.5 to 460.1 ps at SS. The trial's tree
stage ran the rule as it stood before the mends of T2, T4, T5 and T7. Not checked: routed
timing of the shared enable nets, the sign-off equivalence check with copied gates, and the power of the copies.
The trial also showed 140.2 ps of negative enable setup slack at the unsplit ``u_deskew7`` entry gates at the tree
stage, which was not read further, since the trial's partition views time the partitions' outputs without their
clock tree.

Piopio-ACB specification
========================

Piopio-ACB bonds eight CPRI links into one wideband carrier stream for the pool fabric. A carrier arrives striped across
links that may run at different line rates and have different delays. Each link enters its own hardened partition,
``acb_link``, which finds the frame structure, extracts the antenna-carrier containers and moves the samples into the
core clock. The top, ``acb_top``, writes each link's samples into its own deskew SRAM, aligns the links on the
hyperframe boundary and reads eight 32-bit IQ samples a beat onto the 256-bit pool bus.

Ports and registers are specified in the Piopio-ACB interface document. This document gives the function, the
pipeline, the floorplan and the clocking, and derives the main sizes and margins.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cell estimate
   * - partition
     - ``acb_link``
     - ``u_link0`` to ``u_link7``, west to east
     - 22,000 each
   * - top
     - ``acb_top``
     - one
     - 16,000 of its own, 192,000 in all

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - func period
     - shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - both
     - 1000 ps
     - 10000 ps
     - 30 ps
     - 8 ps
   * - ``rx_clk0`` to ``rx_clk7`` (``rx_clk`` in the partition)
     - top
     - 2712 ps
     - 10000 ps
     - 80 ps
     - 8 ps
   * - ``cfg_clk``
     - top
     - 10000 ps
     - 10000 ps
     - 300 ps
     - 8 ps

2712 ps is 368.64 MHz rounded down. The low line rate runs its ``rx_clk`` at 122.88 MHz on the same paths and has no
mode of its own. The three clock families are asynchronous to each other. In the shift mode every clock runs at 100 MHz
with ``scan_en`` and ``test_mode`` high.

Each clock domain has its own active-low reset, asserted asynchronously and released through a synchronizer:
``rst_core_n``, ``rx_rst_n0`` to ``rx_rst_n7`` (``rx_rst_n`` in the partition) and ``cfg_rst_n``. Scanned registers
take a synchronous reset from the synchronizer output, because no ASAP7 scan flop has an asynchronous reset. In
``test_mode`` the synchronizer outputs are held inactive.

Line format
-----------

The PHY delivers one 64-bit word and eight control flags (one a byte, ``rx_ctrl[k]`` for ``rx_data[8k+7:8k]``) per
``rx_clk`` cycle. The link's ``RATE`` register selects the frame geometry.

.. list-table::
   :header-rows: 1

   * - Quantity
     - High rate (``RATE`` = 0)
     - Low rate (``RATE`` = 1)
   * - Line rate, coding
     - 24.33 Gb/s, 64b/66b
     - 9.83 Gb/s, 8b/10b
   * - Word clock
     - 368.64 MHz
     - 122.88 MHz
   * - Words a basic frame
     - 96
     - 32
   * - Control words at the start of a basic frame
     - 6
     - 2
   * - IQ block a basic frame
     - 90 words, 5760 bits, 180 samples
     - 30 words, 1920 bits, 60 samples
   * - Basic frames a hyperframe
     - 256
     - 256
   * - Sample rate with every container in use
     - 691.2 Msps
     - 230.4 Msps

A basic frame lasts 260.4 ns at both rates. A hyperframe starts with a word whose ``rx_ctrl`` is ``8'h01`` and whose
``rx_data[7:0]`` is ``8'hBC`` (the K28.5 code); that word is word 0 of basic frame 0. IQ bit ``p`` of a basic frame is
bit ``p mod 64`` of IQ word ``p / 64``, the IQ words being the words that follow the control words. An IQ sample is 32
consecutive IQ bits, the lowest IQ bit in sample bit 0 (I in bits 15:0, Q in bits 31:16).

Partition ``acb_link``
----------------------

The rx half runs on ``rx_clk`` and the core half on ``clk_core``. Every port is registered on the partition side.

Framer
~~~~~~

The framer hunts for the hyperframe start code. On a code it starts a word count and expects the next code exactly one
hyperframe later (24,576 words at the high rate, 8,192 at the low rate). When the code comes exactly there, the link
is locked and that hyperframe is the first one extracted. A code at any other place restarts the count from that code.
While locked the framer keeps its own count. At every expected hyperframe start without the code, and at every code
away from an expected start, the miss count rises by one; a code at an expected start clears it. A code away from an
expected start that ends sync starts the count of the new hunt. When the miss count
reaches ``LOSS_THRESHOLD`` (a value of 0 acts as 1) the link goes back to hunting and its state shows lost. A disabled
link is held hunting and ignores start codes until its enable is acknowledged.

Container extractor
~~~~~~~~~~~~~~~~~~~

The container table has 16 entries, each with a start (IQ bit position), a length in samples and an enable. Container
``k`` covers IQ bits ``start`` to ``start + 32 * length - 1``. Software must give enabled entries ascending starts in
index order, without overlap and inside the IQ block; any start bit is allowed. With another table the order of the
extracted samples is not specified, but framing is not disturbed.

The extractor keeps a 128-bit window of the two latest IQ words. Two 32-bit shifters, each with its own offset into
the window, align up to two samples a word. At most two samples can end in one 64-bit word because samples do not
overlap. For every IQ word in which one or two samples end, one link word is emitted with those samples, the earlier one
in bits 31:0 and a count of 1 or 2; a single sample leaves bits 63:32 at zero. The first word of each hyperframe (the
word holding the first sample of basic frame 0) carries the hyperframe flag. Extraction starts with the hyperframe at
which the link locks and stops when it is lost or disabled.

Elastic buffer
~~~~~~~~~~~~~~

``EB_DEPTH`` entries of flip-flops (parameter, 24 as built, 12 to 24 and even only) hold a 64-bit sample pair, the
hyperframe flag and the count. Each entry has its own clock gate. The write and read pointers count through a cyclic
Gray sequence of ``2 * EB_DEPTH`` codes and cross through two-stage synchronizers. The pointers, their synchronizers and
the storage are placed together in one region so that every pointer bit meets 600 ps from its source flop to its first
synchronizer stage, with at most 150 ps of spread a pointer.

The buffer is reset when either domain is. Each half holds a synchronized copy of the reset that the other half
applies, asserted at once and released through a synchronizer, so an rx reset alone or a core reset alone returns both
pointers to their start. Because the pointer registers reset at a clock edge, each half stays in reset until the other
half's own reset has been released, which happens only after the other half's pointers have been clocked into their
start value. The buffer therefore stays empty until both halves are out of reset, whatever the width of the reset
pulse, and no stale entry is read after either reset. With ``rx_clk`` stopped the core half stays in reset and reads
nothing. A write into a full buffer is dropped and sets the sticky
``STATUS.eb_overflow`` bit. The core half reads whenever a word is present, so the buffer runs nearly empty and cannot
fill in operation.

Core half
~~~~~~~~~

The core half pops one word a cycle whenever one is present and presents it on ``link_data``, ``link_count`` and
``link_hyperframe`` with ``link_valid`` high for that cycle. ``link_time`` is the ``frame_count`` input of two cycles
before the cycle in which ``link_valid`` and ``link_hyperframe`` are high, and it holds until the next hyperframe word.
``link_state`` is the framer state, synchronized: hunting (``2'b00``), locked (``2'b01``) or lost (``2'b11``). The codes
change one bit a step, except from lost to hunting when a lost link is disabled or its rx reset ends. The core half
therefore takes a new state only after its synchronized code has been unchanged for two cycles. While the rx half is in
reset, the core half shows lost at once.

Register slice
~~~~~~~~~~~~~~

The link's registers live in ``clk_core`` and are reached over the csr bus from the top. The rx half keeps a shadow copy
of ``RATE``, ``LOSS_THRESHOLD`` and the container table. Enabling is a four-phase handshake. The core half sends a
request, which crosses to the rx half, and the rx half loads its shadow copy and then acknowledges. When the request is
withdrawn, the rx half stops writing at a word boundary, returns the framer to hunting and withdraws its acknowledge.
The request takes the value of ``CONTROL.enable`` only while the acknowledge matches it, so an enable that is cleared
before its acknowledge is still acknowledged and then withdrawn. While the rx half is in reset, the core half holds the
request clear and counts the acknowledge as clear. The rx half's request synchronizer and shadow copy are in reset
then too, and the request is raised again only after the core half has seen the rx reset released, so the rx half
never acts on a request from before its reset. Writes to ``RATE``, ``LOSS_THRESHOLD`` and the container table are
refused, and set the sticky ``STATUS.refused`` bit, unless ``CONTROL.enable``, the request and the acknowledge are all
clear. The shadow copy therefore never changes while the rx half reads it. ``STATUS.pending`` shows a handshake that
has not settled, for example an enable with ``rx_clk`` stopped, or an enable cleared before its acknowledge until the
rx half has acknowledged and withdrawn it. An enable cleared with ``rx_clk`` stopped stays pending until the rx reset
is asserted, so a link whose ``rx_clk`` is stopped is reconfigured under its rx reset. After an rx reset alone the
handshake repeats by itself, since ``CONTROL.enable`` is kept in the core domain.

Top ``acb_top``
---------------

Write packer
~~~~~~~~~~~~

Beside each link's SRAM, a four-sample accumulator takes the one or two samples of each link word and builds 128-bit
SRAM words, sample ``n`` of a word in bits ``32n+31:32n`` (lane ``n``). It restarts at each hyperframe word: a partly
filled word is written first with its empty lanes at zero, and the hyperframe's first sample goes to lane 0. The address
of that word is recorded as the link's hyperframe-start address, together with ``link_time``. Full words wait in a
two-word write buffer and are written in the first cycle in which the SRAM is not read. Until the link is first made
active, its write address runs free and no overflow is counted.

Deskew SRAM
~~~~~~~~~~~

Each link has one ``fakeram_256x128`` behind the wrapper ``acb_sram_256x128``: 256 words of 128 bits, one access a
cycle, 1,024 samples. Its span is 1.48 us at the high rate and 4.44 us at the low rate. The read address counter and
the SRAM control registers are placed at the SRAM's pins.

Alignment manager
~~~~~~~~~~~~~~~~~

The bonded links are those in ``BOND_LINKS``. For each link the manager keeps its delay, its latest hyperframe-start
address and time, and whether it is active. Alignment is by address: all active links read their hyperframe-start words
in the same beat, the hyperframe-start beat.

First alignment waits until every bonded link is locked. From the first hyperframe word seen after that, each bonded
link must deliver a hyperframe word within 4,444 cycles (one buffer span at the low rate). The manager compares the
times of the collected words with that span, and waits 32 cycles longer for the words in its processing queue. Otherwise
``ALIGN_STATUS.failed`` is set and collection starts again with the next hyperframe word. With times ``t_i`` and the
earliest ``t_0``, each link's delay is ``d_i = t_i - t_0`` and the read delay is ``D = max(d_i) + 36 + R`` cycles,
computed in 17 bits. The reserve ``R`` is ``ALIGN_RESERVE`` as it reads when the collection starts, so a value written
later takes effect at the next full alignment. The 36-cycle margin is two SRAM words at the low rate (8 samples at 230.4
Msps, 34.7 ns) with every container in use. The stripe reads a link with ``w`` words a basic frame at that pace, so its
word ``k`` is due about ``k * 260.4 / w`` ns after its hyperframe word. A link whose table completes a word later than
that needs the largest such lag, less the 17 cycles in which a full low-rate table completes its first word, in
``ALIGN_RESERVE``. The hyperframe-start word of a sparse table, for example, is complete only at its fourth sample. When
``D`` exceeds ``DELAY_LIMIT`` the alignment fails, ``ALIGN_STATUS.failed`` is set and collection starts again. The kept
delays change only when an alignment is accepted. The reset value of ``DELAY_LIMIT`` (1,320 cycles) keeps the earliest
high-rate link below the blocking mark of 240 words at the start beat: (240 - 4) words at 0.1728 words a cycle is 1,365
cycles, less the 36-cycle margin. Otherwise the read delay is kept, and every collected link becomes active at the
hyperframe-start beat due at ``t_0 + D``.

For every later hyperframe, the beat falls due at ``t_f + D - d_f``, where ``f`` is the active link whose hyperframe
word for that hyperframe arrives first. Since every active link's delay is measured against one base, any active link
gives the same due time, so the output's hyperframe cadence follows the links and not the latest of them. The read delay
is kept when any link is lost.

A software request (``COMMAND.realign``) starts a full realignment, which waits for every bonded link as the first
alignment does. It stops the beats at once, and they resume at the new alignment's first hyperframe-start beat. When no
bonded link is active any longer and no realignment is pending, a new alignment starts by itself over the bonded links
that keep a delay measured in the present bond, are not flagged for realignment and are locked, without waiting for
links that are down. It waits until at least one such link is locked, and it keeps the reserve ``R`` of the full
alignment. It measures the links that it collects from the old base, which is the time of the first collected link less
that link's delay, and a collected link keeps its delay until the collection ends, even if it leaves the bond. Links
that it does not collect keep their places, so they are readmitted there in whatever order the links come back, and a
bonded link without a kept delay is judged as an added link once the alignment runs. The new alignment keeps the larger
of the old read delay and its own, so that a link that comes back later with its old delay still fits. A flagged link
keeps its flag while it stays locked, until a full alignment is accepted, which clears the flags of every bonded link.

A change of ``BOND_LINKS`` takes effect at once, but a collection under way keeps the links that it started with, and
its window opens only at its first collected word, so a collection that has seen no word has no time-out. A link taken
out becomes inactive, its delay is no longer kept (although ``LINK_STATUS`` still shows it) and its realignment flag
clears. A link added is judged as a lost link that has locked again. When no bonded link is active any longer and none
of the bonded links that are not flagged has a delay measured in the present bond (for example after ``BOND_LINKS`` is
written with 0), the next alignment is a full alignment.

Loss and readmission
~~~~~~~~~~~~~~~~~~~~

An active link is lost, and drops out of the beats at once, when any of these happens:

- its ``link_state`` leaves locked (sync loss or rx reset);
- a beat has waited for its next word for longer than its ``WAIT_LIMIT`` cycles;
- a write would overflow its deskew buffer;
- a beat waits for its word while another active link's buffer holds 240 words or more (blocking).

The wait limit is the longest gap between two completed 128-bit SRAM words that the link's container table can give,
plus the synchronizer and packer delay (about 20 cycles). Note that a link with two samples a basic frame completes a
word only every second basic frame (521 cycles), so the limit must be set from completed words and not from samples.
The blocking rule drops a failed link before a healthy early link overflows: 16 words of headroom last 92 ns at the
high rate, longer than the pipeline takes to issue the waiting beats. A lost link's samples go out as zero with their
``pool_mask`` bits low, and the other links keep their timing.

A lost link's write address runs free, and no overflow is counted for it until it is active again. A lost bonded link
whose ``link_state`` is locked (again, or still, when it was dropped by the wait limit, an overflow or the blocking
rule) is timestamped at its next hyperframe word. With the due time ``T`` of that hyperframe's start beat, the link is
readmitted when ``32 <= T - t_j <= D + 4``. Both bounds allow four cycles beyond the 36-cycle margin and the read delay,
because a link's timestamp moves by a cycle or two between hyperframes through the elastic buffer's synchronizers, and
the 36-cycle margin covers the loss at the lower bound. The readmitted link's delay becomes ``d_j = t_j - (T - D)``, or
zero when that is negative, and its read address is set to that start word. From ``T`` until the start beat is issued, a
readmitted link whose start word is not yet written, as the slice's registered word count shows it to the scheduler, is
left out again and flagged. Otherwise it is active from that beat. A readmitted link that is lost by its wait limit or
by blocking before the next hyperframe-start beat is flagged as well, because its later words come too late for the
place that it took. A link whose hyperframe word lies outside the bounds is not readmitted and is flagged. A flagged
link (``LINK_STATUS.realign``) that stays locked needs a full realignment: it is neither readmitted nor collected by a
new alignment by itself, so it does not hold up the beats of the others again while it stays locked. When a flagged
link's ``link_state`` leaves locked (a sync loss, an rx reset or a cleared ``CONTROL.enable``), its flag clears and its
delay is no longer kept, so that it never sets the base of a new alignment by itself. When it locks again it is judged
as an added link, at its next hyperframe word, like any lost link. Note that the release does not depend on why the link
was flagged. A link flagged for holding up the beats is readmitted again when it relocks inside its bounds, so it can
hold them up once after each sync loss, and a flag also clears while a failing full realignment waits (the design
review, Review of the flag release, F2 and F3). Note that a link readmitted later than its aligned place keeps less
headroom than the alignment gave it. If its table needs the reserve for a later word, the beats of its first hyperframe
can wait for that word up to its wait limit without a loss, and the hyperframe-start beats then run that much later
against their due times until the next full realignment. A hyperframe word that arrives before ``T`` is known waits up
to ``D`` cycles for it. A loss found in the cycle of a beat decision takes effect from the next decision.

Read scheduler
~~~~~~~~~~~~~~

A stripe table of up to 16 beats gives, for each of the eight output lanes, a valid bit and the source link and lane,
and marks the links that advance to their next word after the beat. Within one beat the samples of one link come from
one word, and the table must be built so. ``STRIPE_LENGTH`` beats repeat from beat 0 at each hyperframe-start beat, and
``HYPERFRAME_BEATS`` beats make one hyperframe. The table and both counts have two copies. Software writes the
inactive copy and sets ``COMMAND.commit``; the copies switch at the next hyperframe-start beat, which every active link
shares. A write to the inactive copy while a commit is pending is refused with ``reg_error``.

A beat reads link ``L`` when one of its lanes uses ``L`` and ``L`` has advanced (or a hyperframe has started) since its
last read. Every advance moves the link on by one word, whether or not the beat read it, so a word that the stripe
skips is dropped from the link's buffer and the next read takes the word after it. The first beat that reads or
advances a link in a hyperframe starts from its hyperframe-start word. A beat is issued when the hyperframe-start beat
is due or the hyperframe is under way, a credit is available, every link that it reads is active, every link that it
reads or advances has its word written to the SRAM, every link that it reads or advances first in the hyperframe has
recorded its hyperframe-start address, and none of the links that it reads was read in the previous cycle. A beat that
waits for a link that it only advances counts towards that link's wait limit and the blocking rule, so a stripe that
advances a link faster than the link writes drops that link. A link is never read in two consecutive cycles, so a
waiting write gets the port the next cycle.

Read pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Placed at
   * - 0
     - beat decision, per-link read enable and address
     - SRAM pins
   * - 1
     - SRAM read (the macro's own register)
     - SRAM
   * - 2
     - lane registers (8 links by 4 samples)
     - centre
   * - 3
     - crossbar output
     - centre
   * - 4
     - pool output register
     - south edge

The latency is four cycles against the limit of five, and an assertion in the RTL holds it. The spare cycle is for a
register at each SRAM output if the read path from the far SRAMs does not close. The kit's ``fakeram_256x128`` has a
typical view only (218 ps from clock to ``rd_out``), so every figure on the SRAM paths is an estimate, timed with a 10%
derate on the macro.

Credits and the pool bus
~~~~~~~~~~~~~~~~~~~~~~~~

Each beat takes one credit, and each cycle with ``pool_credit`` high returns one. The registered credit is offered to
the decision beside the counter, so a beat that waits only for a credit is decided in the cycle after the pulse and
appears on ``pool_valid`` six cycles after it. With no credit the scheduler issues no beat and the deskew buffers fill.
``pool_ready`` is low while the core domain is in reset and until the credit counter has been cleared. A fall of
``pool_ready`` cancels every credit given before it. After ``pool_ready`` rises, the fabric gives one credit for each
free entry of its buffer at once, and one more for each entry that it frees later.

Register block
~~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge handshake in ``cfg_clk``. Every port bit is registered at the
west pins. The captured request is synchronized into ``clk_core``, the access runs there (a top register, or the csr bus
to a partition), and its done flag is synchronized back. Address, write data and read data are held stable by the
handshake, a qualified crossing. The cfg half holds a synchronized copy of ``rst_core_n``: an access that meets a core
reset ends with ``reg_error``, and new requests wait until the core is out of reset. The core half accepts a request
only after it has seen the request low since its own reset ended.

Frame counter
~~~~~~~~~~~~~

A free-running 24-bit count of ``clk_core`` cycles is sent to every partition. It wraps after 16.8 ms, longer than
any delay that it measures, and differences are taken modulo 2^24.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Output rate, all links at the high rate
     - 5,529.6 Msps
     - 8 links times 691.2 Msps, 0.6912 beats a cycle
   * - SRAM port occupancy a link
     - 0.35
     - 0.1728 word writes and 0.1728 word reads a cycle at the high rate
   * - Deskew range
     - 1.48 us (high), 4.44 us (low)
     - 1,024 samples at 691.2 and 230.4 Msps
   * - Elastic buffer depth
     - 24 entries
     - a word every 2.7 cycles is read within the synchronizer and pointer delay, so about 4 entries are in use. Of the accepted depths (12 to 24), 24 comes nearest the partition's cell estimate (11,641 cells against 10,582 at 16 in the first synthesis), and the rest is margin
   * - Stripe table
     - 16 beats of 56 bits, two copies
     - 8 lanes of 6 bits plus 8 advance bits
   * - Read latency
     - 4 cycles, limit 5
     - the read pipeline above
   * - Alignment margin
     - 36 cycles
     - two SRAM words at the low rate
   * - Blocking headroom
     - 16 words
     - 92 ns at the high rate

The cell estimates in Levels and clocks were made before synthesis. The planned size is now that of synthesis at
``EB_DEPTH`` 24, and neither level was padded or cut towards its estimate. The partition's figure is that of run
link-4's netlist, and the top's that of run top-6's synthesis, whose netlist run top-7 kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis
     - Reason for the difference
   * - Partition ``acb_link``
     - 22,000 cells
     - 11,707 cells
     - The estimate assumed two 97-way bit selects in the extractor. A sample that ends in IQ word ``t/2`` owns slot
       ``t``, so the start's low five bits fix each shifter's offset and a 32-way select suffices.
   * - Top ``acb_top``, own logic
     - 16,000 cells
     - 41,696 cells (41,712 instances with the eight partitions and eight SRAMs)
     - The stripe table, the lane registers and crossbar, and the alignment manager are larger than estimated.
   * - Chip
     - about 192,000 cells
     - 135,352 cells
     - Eight partitions and the top's own logic.

The top's channels are the gaps that carry only routing between a partition and its neighbour, its SRAM or the die
edge. Each must be at most 12 um wide (``make check-floorplan-top``). The measured widths are from run top-7's final
database, in which the partitions are snapped to a 0.048 um grid.

.. list-table::
   :header-rows: 1

   * - Channel
     - Planned
     - Run top-7
   * - Between neighbouring partitions
     - 8 um
     - 7.984 to 8.032 um
   * - West and east end partition to the die edge
     - 8 um and the 1.08 um pin margin
     - 9.120 and 9.076 um
   * - Partition to the SRAM under it
     - 2 um halo
     - 1.980 um

The north edge of each partition faces only the 1.08 um pin margin. The rest of the middle band holds the top's own
logic beside each SRAM and its 10 um pin channel, and the 30 um south band holds the pool output registers. Both
bands are placement area and not channels, so the 12 um limit does not apply to them.

Clocking and floorplan
----------------------

``clk_core`` comes from the south pin. The first plan gave 250 ps from the pin to each partition's ``clk_core`` pin
and 250 ps inside the partition, with the top's own flops and SRAMs balanced to the partitions' flops; the budgets
below replace that split, derived from the flat limits for the distribution as built. Flat insertion must
stay at or below 595 ps and flat skew at or below 100 ps, at every flop and SRAM of both levels. ``rx_clk`` stays
inside its partition, at most 350 ps and 80 ps of skew. Gray pointer bits have at most 600 ps from source flop to first
synchronizer and at most 150 ps spread a pointer.

The top distributes ``clk_core`` in three parts, each balanced by construction, and a fourth step trims it on the
routed wires.

1. A distribution tree from the pin to 12 taps. A root buffer at the pin drives a stem north into the south band
   (27 um from the south edge, under the SRAMs), where a binary tree with matched branches runs east and west, with
   branch points midway between the points that they feed: 115.7 um and then 64 um out. Each second-level branch
   point drives the taps of two slices, 32 um to either side. A slice's taps stand over the centre of its logic
   (x = 49.4 + 64k um for links 0 to 3, and the mirror image for links 4 to 7): a north tap in the middle band
   (y = 80 um) and, for links 3 to 5, whose slices hold the south band's logic, a south tap (y = 20 um). The centre
   logic has a north tap on the die's centre line, on a branch of its own from the root with the same number of
   buffers. The few south band registers outside links 3 to 5 go to the nearest north tap, because a tap with a
   handful of registers would need a long delay chain to meet the others. Every buffer of this tree is a BUFx24
   (LVT) placed at its computed point, held in place and kept from repair. Its wires use M6 (east and west) and M7
   (north and south) at double width and spacing, and global routing takes M6 and M7 for every clock net that
   drives no register, so that the routed shape is the one that the tree stage estimated. The tree stage estimates
   clock wires as double-width M6 (7.5 ohm and 0.185 fF a micron).
2. A local tree from each tap to the top registers and clock gates nearest to it, built by the tree builder with the
   tap as its root, and a tree behind each clock gate, with clusters of up to 32 registers within 50 um and of up to
   8 clock gates within 60 um. Before the trees are built, every clock gate takes the x3 drive (ICGx3), and a gate
   whose registers span more than 60 um in x is copied for each group of them, so that a gated tree spans no more
   than 60 um in x, about a slice's width (run top-13 had a gate whose 128 registers spread over 178 um, and an ICGx1
   that drove its tree's first wire with 132 ps of slew). The widest group is cut first, at its widest gap that
   leaves at least eight registers on each side or is itself over 20 um, and among gaps within 0.5 um of the widest
   at the one nearest the middle by count, four groups at most. A group that the cap or the smallest group leaves
   over 60 um is reported. The gate keeps the group nearest its enable driver (the group nearest its own place where
   a port drives the enable), and the copies take the others in order of x, numbered from 1 for each gate. Every gate
   and copy stands at its group's centre, outside the macros, their halos and the placement blockages, before the
   taps are chosen, so that each hangs on the tap nearest its own registers. The copies share their gate's enable
   nets, which the tree repair stage then buffers. The tree builder balances neither a gate's registers against the
   ungated registers of its tap nor one gate's tree against another's, so a tap's branches (each clock gate, and each
   subtree that no gate drives) came up to 80 ps apart. Each branch therefore gets a count of delay buffers in front
   of its input, computed from its gap to the tap's latest branch, and the taps are then equalized on the midpoint of
   their earliest and latest register in the same way, with the tap buffer size that comes nearest. The count is made
   in two passes: a first at 26 ps a buffer, and a second that adds or takes out one buffer where the measured delay
   left a branch off by more than half a buffer. The last balance buffer of each branch is then sized (BUFx2 to
   BUFx24) to come nearest to its tap's latest branch. No leaf is padded.
3. Two stubs from each north tap's input, before any delay buffer, one to its slice's partition pin and one to its
   SRAM clock pin. A stub is a chain of BUFx12 buffers whose count is computed so that the partition's flops (pin
   arrival plus the partition's own insertion, read from its current view, 101.6 ps at SS, 101.5 ps in run link-6's)
   are centred on the registers and the SRAM comes 5 ps before their midpoint. A stub that comes out late loses
   whole buffers from its end, and the last buffer's size takes out the rest. The partition's insertion is thereby
   taken out in the stub, and the rest of the tree does not wait for it. An SRAM clocked earlier would ease its 50 ps
   input hold but widen the flat skew by as much.
4. A trim on the routed wires, once the routed ECO is clean. It reads that result's extraction and gives every cell
   on a clock network its LVT twin, which has the same footprint and pins, so that its wires stay. Each partition pin
   that stands outside its window (below) less 3 ps, kept for the new route, gets one LVT buffer in front of it, or
   another size for its stub's last buffer, whichever the timer puts nearest the window's centre. The stubs are
   counted on the tree stage's estimate, and the routed wires move the pins against the registers by up to about
   10 ps, so only the routed wires can place a pin inside a 20 ps window. Where a pin changed, the top is routed
   again, extracted and judged as an ECO round is, and a miss there gets one more round. No stub is shortened here.

``cfg_clk`` and its registers get the tree builder's tree from the west pin. Every clock cell is LVT, including the
clock gates, the tree builder adds no dummy loads, and no repair step puts an SLVT or undersized cell on a clock net:
the tree stage bars RVT and SLVT cells while the tree builder repairs its root nets, and the trim gives any clock cell
that is still not LVT its LVT twin (none in run top-12). The partition's tree builder adds dummy loads to balance its
leaves and takes them of any threshold voltage, so the partition's flow gives every cell on its clock networks its LVT
twin after fill, with the same footprint and wires. Where the routed ECO's last round leaves a few register clock pins
over the stage's clock slew limit, the driving leaf buffer takes the next larger LVT size and only its nets are routed
again; no buffer is added to a clock net there.

The budgets follow from the two flat limits. Every figure here is a late arrival at SS with the constraints' 5%
derate, as the flow's clock reports and the flat clock script give them:

- Flat insertion: no flop or SRAM of either level may see more than 595 ps.
- Flat skew runs from the latest late arrival to the earliest early arrival, and an early arrival is about
  0.95 / 1.05 of the late one. With every sink near an insertion L, the late arrivals may therefore spread by at
  most 100 - 0.095 L: 51 ps at 520 ps.
- The partition's own insertion for the rising edge is 92.8 to 110.5 ps in its current SS view (minimum and maximum
  clock tree paths), so its pin may see at most 595 - 110.5 = 484.5 ps, and its flops are centred on the top's
  registers when the pin sees the registers' midpoint less 101.6 ps. The stubs are computed from the view in use, and
  a new view means new stubs.
- The window that binds is the one of every flop and SRAM of both levels together: the latest late arrival at most
  595 ps, and the latest less 0.905 times the earliest at most 100 ps. The rows below split that window among the
  parts of the tree as built. They are targets for the construction, not limits of their own.

.. list-table:: ``clk_core`` budget at SS, late arrivals with the 5% derate
   :header-rows: 1

   * - Part
     - Budget, routed
     - Tree stage (run top-8)
     - Global route (trial on run top-8)
   * - Pin to tap input (distribution, with the taps' equalizing buffers)
     - as the tap equalization needs
     - 163.5 to 337.0 ps
     - 211.2 to 383.3 ps
   * - Top registers (tap buffers, local trees, branch balance)
     - at most 540 ps, a spread of at most 51 ps
     - 439.8 to 482.4 ps
     - 473.6 to 548.8 ps
   * - Pin to partition pin (stub, trimmed on the routed wires), the ``clock_trunk_budget`` row
     - the registers' midpoint less 101.6 ps, within 10 ps; at most 484.5 ps
     - 348.4 to 354.0 ps
     - 395.8 to 412.4 ps
   * - Inside the partition (its view, rising edge)
     - 92.8 to 110.5 ps
     - 
     - 
   * - Partition flops (pin plus the partition's own insertion)
     - inside the window
     - 441.2 to 464.5 ps
     - 488.6 to 522.9 ps
   * - SRAM clock pins
     - inside the window, 5 ps before the registers' midpoint
     - 454.8 to 459.6 ps
     - 508.4 to 519.7 ps
   * - Flat insertion
     - at most 595 ps
     - 482.4 ps
     - 548.8 ps
   * - Flat skew
     - at most 100 ps
     - about 85 ps from the figures above; 104.9 ps by the flat clock script on an earlier trial tree of the same
       construction (not run on run top-8's tree)
     - about 120 ps (from the figures above)
   * - Margin for routed wires
     - 55 ps of insertion (595 against 540); none of skew, so the balance must be made on parasitics at least as
       late as the global routes', and detailed routing added 22.5 ps of register spread in run top-8
     - 
     - 

The tree stage estimated the distribution's wires as double-width M6. On the global routes every tap input came 44 to
59 ps later, except the centre tap's (18 ps), whose branch is shorter, and inside each tap the registers' spread grew
by 5 to 12 ps. The centre's registers (473.6 to 484.0 ps) are then the earliest, and those of the north taps n2 and
n3 (up to 548.8 ps) the latest. The routed wires add about 20 ps more of spread (run top-8: 75.2 ps of register skew
at global route, 97.7 ps routed). The 51 ps of spread therefore needs the balance made again on the global routes'
parasitics, with the centre tap delayed by about 35 ps and the spread inside the largest taps (n2, n3, n5) cut; the
tree stage alone, balanced on its own estimate, cannot reach it. The insertion and skew are checked with the flat
clock script at the tree stage, at global route and on the final databases. Hold is checked at FF on the same trees.

Detailed routing waits for a gate on the first two of these checks (``make top-clock-gate``). The gate runs the
flat clock script at both corners with its limits tightened to the stage's aim:

.. list-table:: Aims of the gate ahead of detailed routing, at SS
   :header-rows: 1

   * - Check
     - Clock wires
     - Insertion
     - Skew
   * - Tree stage
     - placement estimate, as the tree builder saw them
     - 518 ps
     - 70 ps
   * - Global route
     - the global routes' own parasitics, after the stage's repairs and incremental routes
     - 585 ps
     - 77 ps

The tree stage's estimate came 66.4 ps early against the global routes in run top-8 (482.4 against 548.8 ps) and
76.6 ps early in run top-12 (483.2 against 559.8 ps), so its insertion aim keeps 77 ps below 595 ps. Its skew aim
keeps 30 ps below 100 ps. The global routes' parasitics came within 5.2 ps of the routed insertion in run top-12
(559.8 against 554.6 ps), so their insertion aim keeps 10 ps. For skew they came within 1.9 ps in run top-12 (144.9
against 143.0 ps), but detailed routing added 22.5 ps to the registers' spread in run top-8, so the skew aim keeps
23 ps. The gate also needs a global route without overflow, a finished run at both corners, and timed flops of the
top and of all eight partitions and the eight SRAMs. Setup and hold misses at these points are printed and left to
the routed ECO, which repairs hold, and to sign-off. While the flat skew stands on the pending list (row
``flat_clock_skew``), a skew over the aim is printed as waived up to that row's routed figure plus 10 ps, and the route
goes on. Any other miss stops it.

The balance made again on routed parasitics was tried on run top-10's routed wires, as a trial outside the flow: delay
chains in front of every gate branch, partition pin and SRAM pin brought the late arrivals of all sinks to 545.8 to
589.1 ps and the flat skew to 111.5 ps, against 159.2 ps before, with setup and hold left unrepaired. The derate
takes more than the figure above allows for. On routed wires the earliest sink's early arrival was 0.875 to 0.883 of
its late one, not 0.905, because early paths also see sharper edges, so at about 550 ps the derate alone takes about
68 ps and the late arrivals may spread over only about 32 ps. A routed spread that small has not been reached: the
widest single gate branch spreads its registers over 24.9 ps, and the route after the balance added about 10 ps to
the 33.3 ps that the balance had predicted. Meeting 100 ps therefore needs less insertion, which shrinks the derate's
share, as well as a tighter routed balance.

The partition is 56 by 54.54 um (58% starting utilization at ``EB_DEPTH`` 24). The top is 522.18 by 174.96 um. The
eight partitions sit in a row on the north edge at a 64 um pitch with 8 um channels, link 0 west. Under each, in an
88 um middle band, sits its SRAM at the outer side of its slice, links 0 to 3 mirrored (FN) and 4 to 7 not (N), so
that every SRAM's pins face the centre. The alignment manager, scheduler, lane registers and crossbar sit in the centre
between links 3 and 4. A 30 um south band holds the pool output registers and carries the read buses of the outer
SRAMs under the SRAM row, because over an SRAM only M6 runs east to west. The register port is on the west edge and
the scan ports on the east edge. Partitions route on M1 to M5, the top up to M7.

The static IR-drop limit of 3% is shared as 0.5% inside a partition and 2.5% at the top, with each SRAM taken as 3 mW.
SLVT cells are at most 35% of the cells of each level; flops and the clock tree use LVT.

Test
----

Each partition has four scan chains, two in ``rx_clk`` and two in ``clk_core``. The top has four ``clk_core`` chains and
one ``cfg_clk`` chain, and all 37 chains reach top pins. Chains stay inside one clock domain, so no lockup latches are
needed, and no chain ends on a synchronizer's first stage. Clock gates are ``ICGx1`` with their test enable on
``scan_en``.

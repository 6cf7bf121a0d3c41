Run top-8: the top's clock distribution rebuilt
===============================================

Run top-7 hung the top's registers on one generic tree from the south pin, padded its early leaves (1,171 pad
buffers) and delayed the partitions' trunk to the registers' mean. Its flat clock figures were 618.6 ps of insertion
and 277.3 ps of skew. This run replaces the tree stage with the distribution of the specification (Clocking and
floorplan): a matched tree in the south band to twelve taps, local trees from the taps built by the tree builder,
computed branch and tap balancing, and computed stubs to the partition pins and SRAMs. The tree stage was tried six
times on run top-7's placed database before the run was committed; each trial below changed one cause that the one
before had shown. The partition is run link-4's, unchanged.

Trials of the tree stage
------------------------

Figures are late arrivals at SS from the stage's own report, with wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Top registers
     - Partition pins
     - SRAMs
     - What it showed
   * - 1
     - 16 taps, local trees from the taps only (``-clk_nets``), wires estimated on M5
     - 321 to 1,268 ps
     - not built
     - not built
     - With roots given, the tree builder does not follow a clock gate, so the gates' 5,870 registers had no tree
       (CTS-0179).
   * - 2
     - the gates' output nets given as roots as well, in one call (a second call fails with CTS-0065)
     - 291 to 526 ps
     - not built
     - not built
     - Tap inputs 199 to 245 ps on M5's figure, the centre's short branch 134 to 141 ps. In a tap the gated
       registers came about 100 ps after the ungated ones (tap n3: 457 to 526 against 386 to 406 ps).
   * - 3
     - clock wires estimated as double-width M6; ungated subtrees and taps delayed by a computed count of buffers
     - 385.3 to 478.1 ps
     - 343.2 to 366.5 ps
     - 431.3 to 457.0 ps
     - Counts taken at 18 ps a buffer overshot (a buffer gives 22 to 27 ps), and the stubs started after the taps'
       delay buffers, so a delayed tap made its stubs late.
   * - 4
     - south taps only under links 3 to 5; clusters of 24 within 40 um; stubs from the tap input before any delay,
       shortened when late
     - 378.5 to 477.0 ps
     - 322.2 to 369.4 ps
     - 404.4 to 418.5 ps
     - Inside a tap, clock gates' trees came 80 ps apart (tap n5: four lane gates of 32 registers at 378 to 390 ps,
       the read path's lane gates of 128 at 450 to 460 ps).
   * - 5
     - every branch (clock gate, or subtree without one) balanced to its tap's latest branch, in two measured passes
     - 434.6 to 483.8 ps
     - 348.3 to 351.9 ps
     - 431.1 to 436.4 ps
     - Raw register skew 49.2 ps. The flat clock check could not read the stage's SPEF, because each new net had
       its driver's name (427 drivers without parasitics); the nets were renamed.
   * - 6
     - clusters of 32 within 50 um, SRAMs 5 ps before the registers' middle; taps equalized on their mean, with the
       stubs built first; branch buffers sized to a fixed reference per tap
     - 436.6 to 479.3 ps
     - 348.3 to 354.0 ps
     - 451.7 to 459.6 ps
     - Raw register skew 42.8 ps. Branch middles still spread 30 ps, and the largest branches (169 to 711
       registers) spread 20 to 28 ps inside.

In trial 6's predecessor, the flat clock script on the tree stage (``make check-flat-clock-early``) gave 483.8 ps of
insertion and 104.9 ps of skew: the skew is judged from the latest late arrival to the earliest early arrival with
the constraints' 5% derates on both, so a tenth of the insertion (about 48 ps) adds to the raw skew.

The committed run
-----------------

The run (flow as committed in 34a2505, 6 threads on cores 9 to 14) went from run top-7's placed database through the
tree stage, the scan reorder and repair, global route, detailed route and the routed ECO rounds, and stopped there::

    report: 4_1_cts_tree clk_core slow registers latency_ps 439.8 to 482.4 mean 459.2 skew_ps 42.6
    report: 4_1_cts_tree clk_core slow partition pins latency_ps 348.4 to 354.0 skew_ps 5.6
    report: 4_1_cts_tree clk_core slow SRAMs latency_ps 454.8 to 459.6
    report: 4_2_cts_repair setup slow clk_core   WNS     15.9 ps TNS        0.0 ps failing 0 of 20336
    report: 5_1_global_route clk_core slow registers latency_ps 473.6 to 548.8 mean 518.4 skew_ps 75.2
    report: 5_1_global_route setup slow clk_core   WNS     -1.1 ps TNS       -1.1 ps failing 1 of 20336
    report: 5_1_global_route route incremental usage_pct 13.54 overflow 0
    report: 5_2_route drc_markers 0
    report: 5_3_hold_routed clk_core slow registers latency_ps 469.8 to 567.4 mean 519.9 skew_ps 97.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-7
     - Run top-8
   * - Hold buffers after the tree stage
     - 6,369 (run top-3's count with the same repair)
     - 3,931 (scan chains reordered; failing SI endpoints 1,114 to 45 before repair)
   * - Register skew at SS, tree stage
     - 127.7 ps
     - 42.6 ps
   * - Register skew at SS, global route
     - not reported
     - 75.2 ps
   * - Register skew at SS, detailed route
     - 184.4 ps
     - 97.7 ps
   * - Partition pins at SS, tree stage
     - 418 to 455 ps (final)
     - 348.4 to 354.0 ps
   * - Flat clock skew, tree stage (``make check-flat-clock-early``)
     - 277.3 ps (final)
     - 104.9 ps (trial 5's predecessor with the same tree; not rerun on the committed tree)
   * - Global route overflow
     - 0
     - 0

The register skew grew from 42.6 ps at the tree stage to 75.2 ps at global route and 97.7 ps on the routed wires.
The tree stage estimates every clock net as double-width M6, which fits the distribution but makes the leaves, routed
on M2 to M4 with three to six times the resistance, look short: re-estimating the repaired tree with the signal wires'
figure spread the taps from 495 to 621 ps. The branch and tap balancing was therefore computed on the wrong leaf
delays, and within a tap the branch middles still spread up to 27 ps at the tree stage itself (tap n5: 448.9 to
475.7 ps), a residual of the counts and sizes whose cause was not found in this run. The fix that follows from this
is to balance again on the global route's parasitics, before detailed routing; it was not written.

Routed ECO rounds (``flow/acb_top/eco_rounds.sh``, 5_3_eco):

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers
     - Clock pins over 55 ps at SS after sizing
     - Router markers
     - Gate on its own extraction
   * - 1
     - 936
     - 142 (41 drivers already BUFx24, split)
     - 4,128
     - setup -2.29 ps, hold -12.10 ps at FF; slew check crashed
   * - 2
     - 59
     - 26
     - 581
     - setup -2.32 ps, hold +1.33 ps at FF; slew check crashed
   * - 3
     - 2
     - 6
     - 129
     - setup +1.77 ps, hold +14.82 ps at SS and +4.98 ps at FF; slew check crashed

Each round's gate crashed in sta's fanout count (``sta::max_fanout_violation_count``, a segmentation fault in
``sta::CheckFanouts::check``) after its timing items, so slew, capacitance, fanout and clock slew went unjudged, and
the stage failed after three rounds as it must. The third round's database also kept 129 router markers. Fill, the
final stage, GDS, sign-off and the flat clock check on routed parasitics were not reached in this run.

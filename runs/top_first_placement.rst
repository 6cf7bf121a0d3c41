Top first placement
===================

The top's stages were first run against a throwaway top and partition views in the build folder, before the real RTL
existed. That run found five faults in the scripts, each fixed before the real placement:

- pdngen stopped with ``PDN-0179 Unable to repair all channels`` at an M5 macro-grid pitch of 5.4 um. The pitch is now
  2.16 um.
- A halo wider on one side than the other cannot be held in the database, so rows were cut on the wrong side of the
  SRAMs. The rows in each pin channel are now cut explicitly, over the SRAM band only.
- ``DPL-0036`` failed on 99 port buffers left over the partitions. Cells are moved into the core and off the partitions
  before legalization (1,062 cells moved, at most 15 um).
- With an input delay on ``scan_en``, ``clk_core`` read -438 ps, since the scan enable tree takes 1,350 ps. The flow's
  own constraints leave ``scan_en`` and ``test_mode`` untimed, and the sign-off modes hold them by case analysis.
- The chain trace reported a false open chain and now follows whole buffer trees.

The real RTL and the partition's placed views then placed with ``clk_core`` at +5.8 ps at SS with 5% OCV
(``build/acb_top/reports/3_4_detail_place.txt``, ideal clocks, placement parasitics). Repair started at -8.0 ps on three
endpoints of ``u_align.realign_needed``. The worst path is about 20 levels inside the alignment manager (929 ps), which
leaves little margin for the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top's own cells
     - 42,324 (9,396 registers and clock gates), estimate 16,000
   * - SLVT share
     - 8.5%
   * - Die
     - 522.18 by 149.85 um
   * - Utilization
     - 51.7%
   * - SRAM read paths
     - +557 to +696 ps, so no register at the SRAM outputs is needed yet

The die is 150 um tall rather than about 190 um because the partition is 54 um tall, not 90 um. The top's own cell count
is 2.6 times the estimate. The stripe table (1,836 flops), the lane registers and crossbar (1,606 flops) and the
alignment manager carry most of it. Sign-off's size bar (1.5 times 32,000 logic cells) still holds.

Top clock tree and global route
===============================

This run (top-3) took the top from synthesis against the routed partition's views to global routing, with the clock
tree rebuilt, a 30 um south band and the kit's delay cells freed for hold repair. The flow is as committed in 9f7fa71.
It stopped after global routing, because setup missed by 79.7 ps there, and no detailed route, GDS, views or top
sign-off run exist.

Clock tree
----------

The register tree came out of the tree builder with 130 ps of spread at SS. Padding its early leaves with one BUFx4 a
round (four rounds, 1,605 buffers) brought the spread to 44.5 ps. The trunk was then delayed at its root in five rounds
until the partitions' flops (pin latency plus the 101.6 ps of internal insertion from the routed partition's view)
met the registers' mean. The SRAM branches arrived with the early registers without delay buffers of their own::

    report: 4_1_cts_tree clk_core slow registers latency_ps 501.4 to 545.9 mean 516.0 skew_ps 44.5
    report: 4_1_cts_tree clk_core slow partition pins latency_ps 412.6 to 413.8 skew_ps 1.1
    report: 4_1_cts_tree clk_core slow SRAMs latency_ps 490.3 to 491.8
    report: 4_1_cts_tree clk_core fast registers latency_ps 253.1 to 299.3 mean 270.2 skew_ps 46.3

.. list-table::
   :header-rows: 1

   * - Figure
     - top-2
     - top-3
   * - Register skew at SS
     - 155 ps
     - 44.5 ps
   * - Partition pin latency at SS (budget 250 ps)
     - 325 ps
     - 413 ps
   * - Hold buffers after the tree
     - 19,950
     - 6,369
   * - Cells after the tree
     - 64,308
     - 51,760
   * - Setup after the tree (placement parasitics)
     - +14.3 ps
     - +12.7 ps
   * - Hold at FF after the tree
     - -5.0 ps
     - -3.5 ps (89 endpoints)
   * - Global route overflow
     - 3,352 at best (adjustment 0.10)
     - 0 (adjustment 0.15)

A first try of this tree named the delay cells with a pattern that the timer does not expand
(``HB1xp67_ASAP7_75t_[LR]``, STA-0354), so only buffers were used and repair took 14,207 of them. The cells are now
named by a plain wildcard.

The partition pins sit at 413 ps, against the plan's 250 ps budget, because the top's own register tree needs 500 ps
to reach 9,180 registers over 520 um and the partitions' flops are balanced to it. Flat insertion at the registers is
546 ps, inside the 595 ps limit.

Global route
------------

With the taller south band and a third of the earlier hold buffers, the first global route had no overflow, and none
after the repair's incremental route (usage 14.3%). Timing on the global routes then missed::

    report: 5_1_global_route setup slow clk_core   WNS    -79.7 ps TNS    -2698.5 ps failing 80 of 20336
    report: 5_1_global_route hold fast clk_core   WNS    -34.9 ps TNS     -564.2 ps failing 148 of 20336
    report: 5_1_global_route route first usage_pct 14.20 overflow 0

The worst setup path ends at an SRAM write data pin and carries five HB4xp67 delay cells that hold repair put there at
FF. At SS each of them takes 111 to 170 ps::

    u_deskew6.g_entry[0].mask[2]$_DFF_P_/QN   66.5   579.2
    hold18842/Y (HB4xp67_ASAP7_75t_R)         111.1  690.3
    hold17161/Y (HB4xp67_ASAP7_75t_R)         116.2  806.5
    hold12057/Y (HB4xp67_ASAP7_75t_R)         128.5  935.0
    ...
    hold12476/Y (HB4xp67_ASAP7_75t_R)         170.2 1436.4
    u_deskew6.u_sram.u_ram/wd_in[93]                 1439.8
    u_deskew6.u_sram.u_ram/clk  440.1 (clock network at SS)

The SRAM's clock arrives at 440 ps on the global routes, 50 ps earlier than the placement estimate, so the SRAM inputs
need more hold at FF and lose that much setup at SS. The remaining hold misses are scan inputs in the alignment manager
(-34.9 ps) and rx inputs of the partitions (down to -40.5 ps at ``u_link2/rx_data[25]``), whose port budget counts
from the ideal rx clock edge because the top has no rx register of its own.

The flat clock script, run early on this database (``make check-flat-clock-early``: the top's wires estimated from
placement, the routed partition with its extracted parasitics), reads::

    flat_clock: ok   insertion: latest clk_core arrival 545.9 ps at u_read_path.u_sched.wait_remaining[0][6]$_SDFFCE_PN0P_/CLK, limit 595 ps
    flat_clock: MISS skew: 111.0 ps from the earliest early arrival 434.8 ps at u_deskew7.u_sram.u_ram/clk to the latest 545.9 ps, limit 100 ps
    flat_clock: MISS setup_clk_core: worst slack -71.4 ps at SS, u_deskew4.write_pointer[7]$_SDFFE_PN0P_/D, 68 failing endpoints
    flat_clock: MISS hold_clk_core: worst slack -2.8 ps at FF, u_deskew1.g_entry[1].mask[2]$_DFF_P_/SI, 225 failing endpoints

Next run
--------

- Keep HB4xp67 out of hold repair, or repair hold with a setup margin, so that no path gets a string of delay cells
  that is slow at SS.
- Measure the SRAM branches with the clock routed as the global router routes it, and delay them so that they arrive
  within the registers' spread after global routing, not only after placement.
- Repair hold again at global route with the delay cells freed, then route in detail only once setup is met there.

Not run: detailed routing, fill, final extraction, GDS, views, the top's full sign-off, the flat timing and flat clock
scripts on routed parasitics, and the scan shift through the top's 37 chains on this database.

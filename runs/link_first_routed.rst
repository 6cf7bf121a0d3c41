Partition first routed run
==========================

The partition at ``EB_DEPTH`` 24 went from placement through its own clock trees, global and detailed routing on M1 to
M5, fill and GDS, and then through the first full sign-off run in both modes at every corner
(``make link-signoff``, sources as committed in a510df4).

The clock trees came out well inside their budgets. ``clk_core`` reaches its registers in 100 to 130 ps at SS with
30 ps of skew, and ``rx_clk`` in 155 to 224 ps with 68 ps. Global routing had no overflow (34% usage), and detailed
routing ended with no router marker, no antenna violation and no unrouted net::

    report: 5_1_global_route route incremental usage_pct 34.30 overflow 0
    report: 5_2_route drc_markers 0

The flow's own report of the final database shows the crossings (every ``set_max_delay`` at 600 ps) 6.8 ps short on
55 endpoints, while sign-off, with extracted parasitics, passes every setup item::

    report: 6_final group path_delay endpoints 3032 failing 55 worst_slack_ps -6.8 tns_ps -130.3
    figures: setup_slack_ns=0.17812 hold_slack_ns=-0.001932 max_delays_ns=0.6

The sign-off verdict was SIGNOFF FAIL, with 23 checks passed. Lock, design, bench, coverage (99.3% of lines, 99.2% of
branches), mutants, size, equivalence, RTL comparison, crossings, placement, grid, routing, power (2.31 mW), static IR
drop (0.21% against 0.5%), DRC, LVS, corners, parasitics, clocks, electrical and the constraint checks passed. These
failed:

.. list-table::
   :header-rows: 1

   * - Check
     - What was seen
     - Cause and fix
   * - gatesim
     - every run failed at time 0 on an assertion of the register block
     - The bench held the resets low from time 0, so the reset synchronizers, which start from a random state in a
       gate-level run, saw no falling edge before the first clock edge, and the assertion was judged before the reset
       had acted. The bench now asserts every reset before the first clock edge. A rerun of the check passed.
   * - structure
     - seven constant ``csr_rdata`` bits and ten unread ``csr_wdata`` bits
     - Bits 30 to 24, and 15 to 13 of writes, hold no register field. They are listed with that reason.
   * - slack
     - hold -1.9 ps at FF on three scan-in pins inside the elastic buffer
     - open; a hold ECO on the routed database is the next step
   * - record
     - ``runs/signoff.csv`` has no row
     - open; it is written by the first run that passes

The full run was not repeated after the two fixes, so they are shown by the reruns of those checks alone.

The Gray pointer script then ran on the same final database with sign-off's extracted SS parasitics
(``scripts/gray_pointers.tcl``, 16 checks, 0 misses)::

    gray_pointers: ok   write_gray_spread: 61.6 ps between 96.0 and 157.6 ps over 6 bits, limit 150 ps
    gray_pointers: ok   read_gray_spread: 78.2 ps between 108.3 and 186.4 ps over 6 bits, limit 150 ps

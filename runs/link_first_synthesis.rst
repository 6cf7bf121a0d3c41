Partition first synthesis and placement
=======================================

The first synthesis of ``acb_link`` sized the elastic buffer and the outline. At ``EB_DEPTH`` 16 the ORFS synthesis
gave 10,582 cells (1,536 um2), of which 1,254 were synthesis buffers. That is less than half of the 22,000-cell
estimate. The estimate assumed two 97-way bit selects in the extractor, but a sample that ends in IQ word ``t/2`` owns
slot ``t``, so the start's low five bits alone fix each shifter's offset and each shifter is a 32-way select.

The sizing parameter was then set to 24, the accepted depth nearest the estimate. Neither the function nor the design
was padded to reach 22,000.

.. list-table::
   :header-rows: 1

   * - EB_DEPTH
     - Cells
     - Cell area
   * - 16
     - 10,582
     - 1,536.3 um2
   * - 24
     - 11,707
     - 1,763.9 um2

At 58% starting utilization and the 56 um width that the top's 64 um pitch leaves, the outline is 56 by 47.5 um at
depth 16, and the core is 2,876.6 um2 (56 by 51.4 um) at depth 24 (``build/acb_link/reports/2_1_floorplan.txt``).

The placed partition at depth 16 met the placement target with a wide margin, so no path was re-pipelined::

    report: 3_4_detail_place group clk_core endpoints 1968 failing 0 worst_slack_ps 258.7 tns_ps 0.0
    report: 3_4_detail_place group rx_clk endpoints 3816 failing 0 worst_slack_ps 1395.0 tns_ps 0.0
    report: 3_4_detail_place group path_delay endpoints 2487 failing 0 worst_slack_ps 24.9 tns_ps 0.0

The worst ``clk_core`` paths were the csr read mux (``u_register_slice.addr_q[0]`` to ``csr_rdata[0]``, nine levels)
and ``test_mode`` through the reset bypass. At global placement the crossings (group ``path_delay``, every crossing at
600 ps) read -579 ps, and repair brought them to +20 ps. The ``scan_en`` tree into ``rx_clk`` registers falls under the
same 600 ps bound, so the scan enable keeps only 10% of the period outside the partition. Hold was not analysed before
the clock tree.

Run link-7: the partition of the changed RTL
============================================

Run link-7 is the partition built by ``make link-views link-gds`` from synthesis, in a clean clone of commit fac8c3d
with an empty build folder, on six threads. Its RTL carries the two partition mends since release 1.1: an rx reset
no longer counts as a loss of sync, and the enable request is held until the rx half answers it and is cleared while
the rx half is in reset. The flow is run link-6's. No later commit changes the partition's RTL, constraints or flow
scripts, so the run stands for the current commit.

Final report (``6_final.txt``) and the clock report of the final stage, against run link-6's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run link-6
     - Run link-7
   * - Cells at synthesis
     - 11,707
     - 11,642
   * - Cells in the final database (without taps and fill)
     - 13,218
     - 13,253
   * - Cell area
     - 2,196.1 um2
     - 2,203.7 um2
   * - SLVT cells
     - 1,300 (9.8%)
     - 1,367 (10.3%)
   * - Setup, clk_core
     - +178.1 ps (sign-off)
     - +169.5 ps (final report), +174.8 ps (sign-off)
   * - Hold at FF, final report
     - +6.5 ps
     - +8.1 ps (clk_core), +6.3 ps (rx_clk)
   * - ``path_delay`` group
     - -1.7 ps
     - +0.7 ps
   * - clk_core at SS, final clock report
     - 30.0 ps of skew (run link-6's README figure)
     - 102.3 to 133.9 ps, 31.6 ps of skew
   * - rx_clk at SS, final clock report
     - 224.3 ps, 68.7 ps of skew (run link-6's README figure)
     - 154.6 to 223.3 ps, 68.7 ps of skew

Global routing ended with no overflow, detailed routing with no marker, and the hold stage added 45 hold buffers.
Detailed routing took about 80 minutes of the run, and the reroutes of the hold and tie stages about 45 and 40
minutes, each ending on a few stubborn markers that later iterations cleared.

rx_clk check
------------

``scripts/rx_clock.tcl`` (``make link-rx-clock``) on the final netlist and extraction, at SS with the constraints'
derates::

    rx_clock: ok   parasitics: 0 drivers without full parasitics , 186 without a net, tied or unread
    rx_clock: ok   sinks: 2434 rx_clk register clock pins
    rx_clock: ok   insertion: latest rx_clk arrival 223.3 ps at u_elastic_buffer.g_entry[16].entry[15]$_DFF_P_/CLK, limit 350 ps
    rx_clock: ok   skew: 68.7 ps from the earliest early arrival 154.6 ps at u_extractor.end_slot[101]$_DFF_P_/CLK to the latest 223.3 ps, limit 80 ps
    rx_clock: 4 checks, 0 misses, PASS

Its bad input (``make link-rx-clock-case``) swaps the five clock buffers between the rx_clk pin and the framer's
``miss_count[0]`` flop for ``HB1xp67`` and reuses the good extraction. The check failed both items, as it must::

    rx_clock: MISS insertion: latest rx_clk arrival 524.4 ps at u_framer.miss_count[0]$_SDFFE_PN0P_/CLK, limit 350 ps
    rx_clock: MISS skew: 350.5 ps from the earliest early arrival 173.9 ps at u_elastic_buffer.g_entry[18].entry[24]$_DFF_P_/CLK to the latest 524.4 ps, limit 80 ps
    3 passed, 0 failed

The Gray pointer script on the final database passed its 16 checks, with spreads of 65.9 ps (write) and 67.4 ps
(read).

Sign-off
--------

``signoff run signoff/acb_link.toml`` (6 jobs on nine cores, about 20 minutes): SIGNOFF FAIL, 26 checks passed and
two failed. Setup +174.8 ps and hold +4.3 ps (FF, the worst of every corner), static IR drop 0.26%, 2.34 mW, no DRC
marker beyond the 13,884 that stock blocks share, and LVS, crossings (10 items, with the request now crossing from
``u_register_slice.enable_request``), equivalence and the clocks check passed.

::

    FAIL  gatesim      22 of 24 items passed, 837 s
            fail synth/test=rate_change: fails from seed2, seed3: BENCH FAIL rate_change: 1 failed checks, after: ERROR 205727105 ps rate_change: timed out waiting for readmission of link 5 at the low rate
            fail final/test=rate_change: fails from seed2, seed3: ...
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 66864, recorded as 64100 (within 1.28e+03)
    SIGNOFF FAIL acb_link (not signed off): 26 passed; failed: gatesim, record

The gate simulation failure is the top's, not the partition's: the partition's sign-off runs the top bench, and
``rate_change`` fails in the RTL bench as well with seeds 2 to 5, and passes with the readmission floor put back at 32
cycles (the design review, M11). The record check compares with run link-6's figures in ``runs/signoff.csv``, and
the new layout's wire is 4.3% longer. It is not recorded again while the partition is not signed off.

A second full sign-off, ``signoff run signoff/acb_link.toml -j 6 --out build/acb_link/signoff --record`` at commit
8d5b77c on the same layout with the mended top RTL (``runs/link7_signoff.txt``), gave SIGNOFF PASS with 27 checks
passed. Gate simulation passed all 24 items, ``rate_change`` among them, and the run wrote the partition's figures to
``runs/signoff.csv`` in place of run link-6's, so its record check is not applicable there. Mutants: 29 of 30 (survivor
19, the read strobe on writes, argued in the testbench guide) and 20 of 20 in control logic (18 by the design's own
bench).
Coverage: 99.3% of lines and 99.2% of branches by the design's own bench.

::

    PASS  gatesim      24 of 24 items passed, 807 s
    PASS  mutants      2 of 2 items passed, 1049 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acb_link: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst hold at FF, +4.3 ps against run link-6's +7.5 ps, is a port path (``csr_wdata[21]`` to
``u_register_slice.wdata_length_q[5]``) whose input delay follows the partition's clock tree, not an internal path.

Not run on this partition: the Gray pointer script's bad input (``make link-gray-case``), the partition's scan shift
and the cell report on its final database, and everything at the top, which has not been built on these views.

Rebuilt on a new machine
------------------------

On a new machine of the same kind, with an empty build folder, ``make link-views link-gds`` at commit 184d15f built
the partition again from synthesis on the same six threads (no partition RTL, constraint or flow file had changed).
Its final report, ``make link-gray`` (16 checks) and ``make link-rx-clock`` (223.3 ps, 68.7 ps) gave the figures above
exactly, and its full sign-off at commit e0b4109 gave SIGNOFF PASS (28 checks passed, setup +174.8 ps, hold +4.3 ps)
with the record within its bounds (``runs/top15.rst``). On a second new machine the same ``make`` at commit 050c3f0
gave the same final report again (13,253 cells, setup +169.5 ps, hold at FF +8.1 ps and +6.3 ps), and its full
sign-off at commit 299a4cd gave SIGNOFF PASS with 28 checks passed and the same setup and hold (``runs/top16.rst``).


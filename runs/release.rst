Sign-off, hand-off and release runs on runs link-5 and top-10
=============================================================

These runs were made in a clean checkout of the repository, with ``build/`` linked to the build cache that holds
runs link-5 and top-10. Every stage's stamp matched its committed inputs, so ``make`` rebuilt no database, and the
runs judged and packed the final databases as they stand. Figures are from the runs' logs and reports.

make signoff
------------

``make -k signoff``, started at commit 9753a9c on cores 0 to 4 with five threads for each sign-off run
(``LINK_THREADS=5 TOP_THREADS=5``, which sets only the runs' thread counts), from 02:43 to 04:28. At 03:45, while the
top's sign-off ran, the checkout was moved to commit ad39600, whose changes are a trial script, a run record and the
wording of one pending row, so the top's verdict and the steps after it read ad39600's pending list::

    SIGNOFF PASS acb_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS acb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    gray_pointers: 16 checks, 0 misses
    reset_xcheck: 39 checks, 0 misses, PASS
    scan_shift: 6 checks, 0 misses, PASS
    scan_shift: 72 checks, 0 misses, PASS
    check_floorplan: 26 checks, 0 misses
    cell_report: MISS acb_link.clock_loads_lvt: 169 dummy loads on the clock networks (BUFx 1 CKINVDCx 5 INVx 163), 112 not LVT
    cell_report: MISS acb_top.clock_tree_lvt: 1702 buffers, inverters and gates on the clock networks (BUFx 1578 ICGx 124), 1 not LVT: {wire10835 (BUFx6f_ASAP7_75t_SL)}
    cell_report: 9 checks, 2 misses, FAIL
    flat_clock: MISS skew: 159.2 ps from the earliest early arrival 414.3 ps at u_read_path.u_align.realign_needed[6]$_SDFF_PP0_/CLK to the latest 573.4 ps, limit 100 ps
    flat_clock: 16 checks, 1 misses, FAIL
    flat_clock: 13 checks, 0 misses, PASS

The first flat line is the SS run (insertion 573.4 ps and setup +4.4 ps pass), the second the FF run (hold +3.9 ps
on clk_core passes). The make ended with an error on ``check-cells`` and ``check-flat-clock``, whose misses are the
pending rows ``cell_report_clock_vt`` and ``flat_clock_skew``. The top's sign-off now counts 30 checks against run
top-10's 29 of the day before, because the record check compared its figures with ``runs/signoff.csv``, where that
run had written them, and passed. Its figures are those of run top-10's earlier runs: setup +4.4 ps, hold +3.9 ps at
FF, IR drop 1.45% (VSS, at ``u_deskew7``'s SRAM), power 76.2 mW. The top's DRC took 55 minutes at five threads.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on each level, with its own ``--out`` under ``build/release/``, at commit
ad39600, the top's on cores 5 to 14 at ten threads (03:45 to 04:18) and the partition's on cores 5 to 9 at five
(04:18 to 04:36)::

    SIGNOFF PASS acb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS acb_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both release runs compared the locked files (lock passed at both levels) and gave the figures of the ``make signoff``
run. Their check lines are in ``runs/release_top_signoff.txt`` and ``runs/release_link_signoff.txt``. The release is tagged ``v1.0`` on the commit that records these runs.

Hand-off
--------

``make handoff HANDOFF_LINK_RUN=link-5 HANDOFF_TOP_RUN=top-10`` at commit ad39600 wrote the top's views and the
hand-off files from the two final databases and ran its check, plain sta on the hand-off netlist, SPEF and
constraints of each level in both modes at SS and FF. Its manifest lists 37 files, the commit, no uncommitted
change, and the databases' checksums (``acb_link`` 1a9af18e2f05..., ``acb_top`` 507a4bb0c7b5...). The first pass
copied the flat clock report before ``make signoff`` had finished writing it, so ``make handoff`` was run a second
time, which copied the finished report and wrote the manifest again.

.. list-table:: Hand-off check, slack in ps (hand-off and sign-off agree to 0.000 ps in every case)
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup
     - Hold
   * - ``acb_link``
     - func
     - SS
     - 178.053
     - 24.781
   * - ``acb_link``
     - func
     - FF
     - 371.770
     - 7.503
   * - ``acb_link``
     - shift
     - SS
     - 178.053
     - 24.781
   * - ``acb_link``
     - shift
     - FF
     - 371.770
     - 7.503
   * - ``acb_top``
     - func
     - SS
     - 4.423
     - 15.644
   * - ``acb_top``
     - func
     - FF
     - 270.377
     - 3.919
   * - ``acb_top``
     - shift
     - SS
     - 715.920
     - 15.644
   * - ``acb_top``
     - shift
     - FF
     - 813.825
     - 3.919

No run found an unconstrained endpoint. The top's four runs each name 16 endpoints that only a ``set_max_delay``
bounds (the partitions' ``rst_core_n`` among them), as in the runs on link-4 and top-7. The check's bad case
(``make handoff-check-bad``) was not run again here.

make
----

``make`` in the same checkout at commit 4c05ce9, on cores 10 to 14, ended with exit status 0 and rebuilt no stage of
either level: every stamp matched. What ran reads the databases only: the partition's picture, the Gray pointer
script and its bad case, the partition's floorplan check and the report of the placed top, which make found older
than its database.

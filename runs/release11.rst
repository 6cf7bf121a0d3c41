Release 1.1 on runs link-6 and top-12
=====================================

Release 1.1 is the partition of run link-6 and the top of run top-12. These runs were made in clean checkouts of the
repository, with ``build/`` linked to the build cache that holds both runs. Every stage's stamp matched its committed
inputs, so ``make`` rebuilt no database, and the runs judged and packed the final databases as they stand. Figures
are from the runs' logs and reports.

make signoff
------------

``make -k signoff`` in a clean checkout of commit 8877d91, on cores 5 to 14 at the pinned thread counts (partition
six, top ten), from 05:12 to 06:18::

    SIGNOFF PASS acb_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS acb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    gray_pointers: 16 checks, 0 misses
    reset_xcheck: 39 checks, 0 misses, PASS
    scan_shift: 6 checks, 0 misses, PASS
    scan_shift: 72 checks, 0 misses, PASS
    check_floorplan: 26 checks, 0 misses
    cell_report: 9 checks, 0 misses, PASS
    flat_clock: MISS skew: 143.0 ps from the earliest early arrival 411.6 ps at u_read_path.u_align.candidate_wait[1]$_SDFF_PP0_/CLK to the latest 554.6 ps, limit 100 ps
    flat_clock: 16 checks, 1 misses, FAIL
    flat_clock: 13 checks, 0 misses, PASS

The make ended with an error on ``check-flat-clock`` alone, whose miss is the pending row ``flat_clock_skew``. The
top's record check compared its figures with ``runs/signoff.csv``, written from run top-12, and passed. The figures
are those of run top-12's own sign-off (``runs/top12.rst``): setup +12.9 ps, hold +4.7 ps at FF, IR drop 1.45%, power
76.1 mW.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on each level at commit 33a1e86, with its own ``--out`` under
``build/release/``, the partition's on cores 0 to 4 at five threads (05:50 to 06:06) and the top's on cores 0 to 8 at
eight (06:07 to 06:41)::

    SIGNOFF PASS acb_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS acb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the locked files (lock passed at both levels) and gave the figures of the ``make signoff`` run, and the
top's record check passed on all 17 figures. Commit 33a1e86 differs from 8877d91 only in the specification's text.

Hand-off
--------

``make handoff HANDOFF_LINK_RUN=link-6 HANDOFF_TOP_RUN=top-12 HANDOFF_CORES=9-14`` at commit 33a1e86, after the
``make signoff`` run had written its reports (06:27 to 06:51), wrote the top's views and the hand-off files and ran
the check in plain sta on each level in both modes at SS and FF. The manifest lists 37 files, the commit, no
uncommitted change, and the databases' checksums (``acb_link`` 117d65f63ff7..., ``acb_top`` 889342ee545f...). The top's
LEF abstract blocks M1 to M7 over the whole block.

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
     - 178.052
     - 24.781
   * - ``acb_link``
     - func
     - FF
     - 371.770
     - 7.503
   * - ``acb_link``
     - shift
     - SS
     - 178.052
     - 24.781
   * - ``acb_link``
     - shift
     - FF
     - 371.770
     - 7.503
   * - ``acb_top``
     - func
     - SS
     - 12.917
     - 9.341
   * - ``acb_top``
     - func
     - FF
     - 322.375
     - 4.659
   * - ``acb_top``
     - shift
     - SS
     - 701.753
     - 9.341
   * - ``acb_top``
     - shift
     - FF
     - 823.653
     - 4.659

No run found an unconstrained endpoint. The top's four runs each name 16 endpoints that only a ``set_max_delay``
bounds (the partitions' ``rst_core_n`` among them), as in release 1.0. The check's bad case (``make
handoff-check-bad``) was not run again here.

make
----

``make`` in the checkout of commit 33a1e86, on cores 0 to 8, from 06:55 to 07:29, ended with exit status 0 and rebuilt
no stage of either level: every stamp matched. What ran reads the databases only: the partition's picture, the Gray
pointer script and its bad case (a detoured pointer bit, routed again, which took most of the time) and the reports of
the placed top.

CI
--

``.ci/run`` in a clean clone of commit 8877d91 with an empty home folder, on cores 0 to 4, ran ``make ci`` to the end
(05:13 to 05:32), with no failing step.

Shift-mode endpoints behind clock gates
---------------------------------------

The release notes count the endpoints that OpenSTA leaves untimed in shift mode when it reads the kit's sequential
libraries as shipped. The count was first made on runs link-4 and top-7. It was made again on this release's hand-off
by running ``flow/handoff/check.tcl`` at SS in shift mode for each level, with ``HANDOFF_SEQ_DIR`` pointing at links to
the kit's own SEQ libraries in place of the hand-off's copies::

    handoff_check: MISS unconstrained: 1584 unconstrained endpoints, such as scan_out[0]
    handoff_check: MISS unconstrained: 7018 unconstrained endpoints, such as scan_out[32], and 16 more that only set_max_delay bounds, such as u_link0/rst_core_n

The counts are those of runs link-4 and top-7. The check fails there as it should, since the hand-off's own run reads
the copies without the clock arc's condition.

What this release leaves open
-----------------------------

The flat clk_core skew, 143.0 ps against 100 ps, stays on its pending row, so the block as a whole is not signed off.
Every other target of the README's table is met on these runs, apart from the cell estimates, which are neither
padded nor cut.

Hand-off check on runs link-4 and top-7
=======================================

This run built the hand-off (``make handoff``) from the final databases of runs link-4 and top-7 and ran its check,
plain sta on the hand-off netlist, SPEF and constraints against the figures of each level's sign-off. The checkout
was at commit 0e76cf1 with ``flow/handoff/`` added and with other uncommitted edits, which the hand-off's manifest
lists. The figures below are from the run's logs in ``build/handoff/work/``.

What ran
--------

The top Makefile does not yet include the hand-off fragment, so make read it as a second file. The checkout had
uncommitted edits to ``flow/acb_top/cts.tcl`` and ``flow/acb_top/picture.py`` during the run, which would have made
make rebuild the top from its clock tree and stream its GDS again. The two databases and the top's GDS were
therefore held as they stood with ``-o``:

.. code-block:: sh

   taskset -c 4-7 make -f Makefile -f flow/handoff/handoff.mk handoff \
       HANDOFF_LINK_RUN=link-4 HANDOFF_TOP_RUN=top-7 HANDOFF_TOP_SIGNOFF=build/signoff/top7 \
       -o build/acb_link/6_final.odb -o build/acb_top/6_final.odb -o build/acb_top/6_final.gds \
       TOP_CORES=4-7 TOP_THREADS=4 LINK_CORES=4-7 LINK_THREADS=4
   taskset -c 4-7 make -f Makefile -f flow/handoff/handoff.mk handoff-check-bad \
       HANDOFF_TOP_SIGNOFF=build/signoff/top7 -o build/acb_link/6_final.odb -o build/acb_top/6_final.odb \
       -o build/acb_top/6_final.gds

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Database sha256
     - Sign-off summary
   * - ``acb_link``
     - link-4
     - cd3ad328fc32...
     - ``build/acb_link/signoff``, SIGNOFF PASS (27 passed)
   * - ``acb_top``
     - top-7
     - 27fe13f9ec93...
     - ``build/signoff/top7``, SIGNOFF OPEN (26 passed, 3 open)

Both sign-off summaries name these databases. The partition's views were current and were copied. The top's views
dated from before run top-7's final database, so ``top-views`` wrote them again from it (three openroad runs of 2
to 3 minutes each). A constraint file took about 20 s for the partition and 2.3 minutes for the top, and each sta
check took under a minute.

Figures
-------

Slack is in ps. Every file was read, and none of the eight sta runs found an unconstrained endpoint.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - ``acb_link``
     - func
     - SS
     - 178.053
     - 178.053
     - 24.781
     - 24.781
   * - ``acb_link``
     - func
     - FF
     - 371.770
     - 371.770
     - 7.503
     - 7.503
   * - ``acb_link``
     - shift
     - SS
     - 178.053
     - 178.053
     - 24.781
     - 24.781
   * - ``acb_link``
     - shift
     - FF
     - 371.770
     - 371.770
     - 7.503
     - 7.503
   * - ``acb_top``
     - func
     - SS
     - 0.799
     - 0.799
     - -0.146
     - -0.146
   * - ``acb_top``
     - func
     - FF
     - 331.436
     - 331.436
     - -0.826
     - -0.826
   * - ``acb_top``
     - shift
     - SS
     - 701.272
     - 701.272
     - -0.146
     - -0.146
   * - ``acb_top``
     - shift
     - FF
     - 778.725
     - 778.725
     - -0.826
     - -0.826

All sixteen figures agree to within 0.001 ps, and the check passed (24 checks, 0 misses). The worst paths are the
same endpoints as in sign-off, among them the output port scan_out[2] (top, func, FF), whose required time comes
from the reference arrival written into the constraints.

A scratch comparison (not committed) read every endpoint's worst slack in the hand-off's sta runs and in sign-off's
own timing records for six of the eight cases (both partition modes at one corner each, and the top in both modes
at SS and FF). Both held the same endpoints (6,275 setup and 6,263 hold in the partition's func mode at SS, 21,179
and 21,157 in the top's), and no endpoint differed by more than 0.002 ps, which is the rounding of the written
numbers.

Reports taken: the Gray pointer report (16 checks, 0 misses) and the flat clock report of run top-7 (26 checks,
3 misses: clk_core insertion 618.6 ps against 595 ps, skew 277.3 ps against 100 ps, hold -7.7 ps at FF).

Disagreements found and resolved
--------------------------------

Output delays. The first constraints took the early reference arrival for ``set_output_delay -max`` and the late
one for ``-min``. In the top's func mode at FF they disagreed with sign-off by 36.994 ps on scan_out[2] (setup,
294.442 against 331.436 ps) and by 36.995 ps on pool_data[183] (hold), which is the late less the early arrival at
the reference register (288.637 less 251.643 ps). Sign-off's path report shows the reference register's clock
arriving at 1.2886 ns on the setup capture side, so OpenSTA takes a reference pin on the data path's own side for
output delays too. The constraints now use the late arrival for every ``-max`` and the early one for every
``-min``. For output setup this is the optimistic side of the reference register's arrival (37 ps at FF in the
top), and it is what sign-off times.

ICG cells in shift mode. With the kit's sequential Liberty as shipped, OpenSTA passes no rising edge through an ICG
whose SE the shift mode's case analysis holds at 1 (``report_disabled_edges`` lists the CLK to GCLK arc as disabled
by the constant). The check then found, at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Unconstrained endpoints
     - Setup, hand-off
     - Hold, hand-off
   * - ``acb_link``
     - 1,584
     - 288.238 (sign-off 178.053)
     - 27.653 (sign-off 24.781)
   * - ``acb_top``
     - 7,018
     - 701.272 (sign-off 701.272)
     - 8.654 (sign-off -0.146)

Sign-off reads copies of the sequential libraries in which the ``when`` condition of each ICG's combinational
clock arcs is blank (10 arcs a library). The hand-off scripts make the same copies, which matched sign-off's
byte for byte for all nine libraries. The partition's reference register for rx_clk in shift mode depended on this too:
without the copies it was u_extractor.window[78] at SS, against sign-off's u_elastic_buffer.g_entry[18].entry[54].
The partition's func mode at SS gave the same figures with either library.

Reset pins of the top. ``check_setup -unconstrained_endpoints`` lists the 16 reset pins of the eight partitions in
the top, because the top's reset ports have no input delay. Sign-off's own constraints as read (its
``effective.sdc``) give the same 16 in plain sta. Each is timed for setup under the 1000 ps ``set_max_delay`` from
the reset ports (752.5 ps of slack at u_link0/rst_core_n at SS), so the check counts such endpoints apart and does
not fail on them.

Bad inputs
----------

``make handoff-check-bad`` on the partition's func constraints at SS:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - rx_clk removed
     - 4,885 unconstrained endpoints, setup 236.631 ps (58.578 ps off), hold 27.653 ps (2.872 ps off), exit 1
   * - derates removed
     - setup 196.937 ps (18.884 ps off), hold 36.720 ps (11.939 ps off), exit 1

Both cases failed with the required misses. The other guards were each seen to fail once by hand:

- the reports step, on a missing top sign-off summary (``build/acb_top/signoff``), on run top-6's summary, which
  names another database, and on a Gray pointer log older than the partition's database,
- ``make handoff`` without run names,
- the library copy, on the SRAM's library, which has no ICG,
- the check, with ``CHECK_TOLERANCE_PS=5``.

What was not run
----------------

The TT constraints were written but not timed. ``make handoff`` was not run without ``-o``, so the dependence on
the databases was exercised only as far as the views, the GDS copy and the stamps of the hand-off's own stages. The
top is to be rebuilt, and the hand-off of the final run must be made and checked again. No timer other than
OpenSTA has read the constraints.

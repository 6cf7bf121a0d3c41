Piopio-ACB hand-off release notes
=================================

The hand-off carries the carrier bonder to the chip team at both of its levels: the top ``acb_top``, which the chip
places four times, and the link partition ``acb_link``, of which each top holds eight. For each level you get the
layout, its abstract, timing models, netlists, parasitics and constraints, all written from the level's final
database, together with the reports of its sign-off and a manifest. The pins, clocks, resets and supplies of the
block are described in the Piopio-ACB integration notes, and this document covers the files and how they are made
and checked.

Files
-----

``make handoff`` writes the files into ``build/handoff/``, which is never committed. ``LEVEL`` is ``acb_link`` or
``acb_top``, ``MODE`` is ``func`` or ``shift``, and ``CORNER`` is ``ss``, ``tt`` or ``ff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL/LEVEL.gds``
     - Layout of the final database. The top's GDS holds the partitions' layout, and the SRAM, for which the kit
       has no layout, stays empty.
   * - ``LEVEL/LEVEL.lef``
     - Abstract with every signal pin on its layer, the VDD and VSS supply pins, and obstructions on every layer that
       the level uses, over the whole block.
   * - ``LEVEL/LEVEL_CORNER.lib``
     - Timing model of one corner, written from the routed database with that corner's extraction, in functional
       mode and without a driving cell at the inputs.
   * - ``LEVEL/LEVEL.v``
     - Final netlist without supply pins and without fill, decap and tap cells.
   * - ``LEVEL/LEVEL_pg.v``
     - The same netlist with VDD and VSS connected.
   * - ``LEVEL/LEVEL_CORNER.spef``
     - Parasitics of one corner's extraction. The kit has one set of extraction rules, so the three files hold the
       same values.
   * - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - Constraints of one mode at one corner (see Constraints).
   * - ``reports/LEVEL_signoff.json``
     - Summary of the level's final sign-off run: verdict, each check with its items, and the figures.
   * - ``reports/gray_pointers.txt``
     - Gray pointer report of the partition (``make link-gray``).
   * - ``reports/flat_clock.log``
     - Flat clk_core tree and timing of both levels (``make check-flat-clock``).
   * - ``reports/handoff_check.txt``
     - Result of the hand-off check (see Check).
   * - ``manifest.txt``
     - Run name of each database, the git commit and the files that differed from it or were not in it, the
       databases' sha256, and the size in bytes and sha256 of every other file.

Building the hand-off
---------------------

Run the sign-off of both levels and the two project checks on the final databases first, because the hand-off
copies their reports and does not make them:

.. code-block:: sh

   make signoff
   make handoff HANDOFF_LINK_RUN=link-6 HANDOFF_TOP_RUN=top-12

The run names go into the manifest, and ``make handoff`` stops at once without them. Each target depends on the
final databases, ``build/acb_link/6_final.odb`` and ``build/acb_top/6_final.odb``, so make rebuilds a database, its
views or its GDS when their inputs have changed, and a hand-off stage is redone when the content of its own inputs
changes. The timing models, abstracts, SPEF and the netlist without supply pins are the levels' own views
(``make link-views top-views``), copied.

The reports are taken from where the flow writes them. The hand-off stops if one is missing, if a sign-off summary
does not name the database as it stands (by its sha256), or if the Gray pointer or flat clock report is older than a
database it reads. A sign-off run kept in a folder of its own is named with ``HANDOFF_TOP_SIGNOFF`` or
``HANDOFF_LINK_SIGNOFF``. The hand-off's own openroad and sta runs use
``HANDOFF_CORES`` (4-7) and ``HANDOFF_THREADS`` (4).

Constraints
-----------

The project's constraints count every port budget from the mean clock arrival at the level's registers. They do so
through ``at_mean_arrival``, which the sign-off command provides in a Tcl file of its own and which names the
register nearest the mean as a reference pin. The hand-off constraints source nothing. For each clock, the
reference register's arrival at the file's corner is written in as a number:

.. list-table::
   :header-rows: 1

   * - Delay
     - Written as
   * - ``set_input_delay -max``
     - budget plus the late arrival at the reference register
   * - ``set_input_delay -min``
     - budget plus the early arrival
   * - ``set_output_delay -max``
     - budget less the late arrival
   * - ``set_output_delay -min``
     - budget less the early arrival

This is how OpenSTA times a reference pin, on the data path's own side for output delays as well as input delays,
so an output's setup budget counts from the later of the two arrivals.
The arrival differs by corner, so each mode has one file for each corner, and the header of each file lists its
clocks, reference registers and arrivals. A clock that reaches no register of its level keeps its budgets against
the clock edge, as in sign-off. In the top these are rx_clk0 to rx_clk7, whose registers lie inside the partitions.

The files hold the clocks with their uncertainties, propagated, the 5% derates (10% on the SRAM), case analysis,
drivers, loads and exceptions, in ps and fF. They set on-chip variation analysis. They were written by the timer
from the project's constraints after reading them as sign-off does, so they contain no comments of the original.

The kit's ICG cells carry a ``when`` condition on their clock arc, and OpenSTA passes no rising edge through a gate
whose SE is held at 1. In shift mode, where case analysis holds the test enable high, this leaves every register
behind a clock gate untimed (1,584 endpoints in the partition and 7,018 in the top at SS, counted on runs link-4
and top-7 and again, with the same counts, on runs link-6 and top-12). Sign-off reads the sequential libraries with that condition removed from the timing groups, and so do the
hand-off scripts, from copies in ``build/handoff/work/liberty``. If you time the hand-off in OpenSTA, do the same.

Check
-----

``make handoff`` runs the check before it writes the manifest, and ``make handoff-check`` runs it alone. For each
level and mode at SS and FF, a plain sta run reads the kit's cells of the corner (the partition's model too, in
the top), the hand-off netlist without supply pins, its SPEF and its constraints, and nothing else. Recovery, removal
and clock gating checks are on, as in sign-off. The check fails on:

- an endpoint that ``check_setup -unconstrained_endpoints`` lists and that no ``set_max_delay`` bounds,
- a worst setup or hold slack more than 1 ps from the figure in the level's sign-off summary,
- a missing file or figure, or constraints that do not read.

``check_setup`` also lists the top's 16 partition reset pins, because the reset ports have no input delay. Each is
bounded by the 1000 ps ``set_max_delay`` from the reset ports, as in sign-off, and the check reports them apart.

``make handoff-check-bad`` runs the check on the partition's func constraints at SS twice, once without rx_clk and
once without the derates, and requires it to fail on unconstrained endpoints and on both slack figures.

Release figures
---------------

Release 1.1 is built from runs link-6 and top-12, and release 1.0 was built from runs link-5 and top-10. Slack is in
ps. The figures below are from the hand-off check of release 1.1 (run record Release 1.1 on runs link-6 and top-12),
where the hand-off and sign-off agreed to 0.000 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Runs
   * - ``acb_link``
     - func
     - 178.052
     - 24.781
     - 371.770
     - 7.503
     - link-6
   * - ``acb_link``
     - shift
     - 178.052
     - 24.781
     - 371.770
     - 7.503
     - link-6
   * - ``acb_top``
     - func
     - 12.917
     - 9.341
     - 322.375
     - 4.659
     - top-12, link-6
   * - ``acb_top``
     - shift
     - 701.753
     - 9.341
     - 823.653
     - 4.659
     - top-12, link-6

In runs link-6 and top-12, both levels' sign-off passed (28 checks at the partition, 30 at the top), and so did both
release runs. The Gray pointer report had 16 checks and no miss. The flat clock report, one sta run at SS and one at
FF, missed clk_core skew (143.0 ps against 100 ps) and passed its other 28 checks, so the block as a whole is not
signed off. Release 1.0's top (run top-10) had setup +4.4 ps and hold +3.9 ps at FF, a flat skew of 159.2 ps, its
partition pins up to 9.6 ps early of their window, and 112 of the partition's 169 clock tree dummy loads not LVT.

What was not checked
--------------------

The check reads the hand-off in OpenSTA only, and no other timer has read the constraints. It compares the worst
slacks at SS and FF, and the TT files were not timed. The GDS, abstracts and netlists are the flow's own and are
checked by sign-off, not again by the hand-off.

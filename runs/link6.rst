Run link-6: the partition's clock cells to LVT after fill
=========================================================

Run link-6 is the partition built by ``make`` on branch ``next`` (commit 3c06718, merged with main as 2f561a7) from
run link-5's flow with one more stage, ``5_6_clock_vt`` (``flow/acb_link/clock_vt.tcl`` on that branch). The stage
reads the filled database and gives every cell on the clock networks its LVT twin, the tree builder's dummy loads
included, which run link-5 left RVT and SLVT (112 of 169; the cell report's ``acb_link.clock_loads_lvt`` miss). The
swap keeps every wire, since the twins share their footprints. Figures are from the stage's and final stage's
reports and from the partition's full sign-off.

From the stage's report::

    report: 5_6_clock_vt clock_cells 558 swapped_to_lvt 112
    report: 5_6_clock_vt slvt_cells 1300 slvt_pct 9.8

Final report (``6_final.txt``), against run link-5's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run link-5
     - Run link-6
   * - SLVT cells
     - 1,373 (10.4%)
     - 1,300 (9.8%)
   * - Hold, clk_core at FF
     - +7.5 ps (sign-off)
     - +6.5 ps (final report), +7.5 ps (sign-off)
   * - ``path_delay`` group in the flow's own report
     - -6.3 ps
     - -1.7 ps (8 endpoints)

Sign-off (``signoff run signoff/acb_link.toml``, 6 jobs on five cores): SIGNOFF PASS, 28 passed, with setup
+178.1 ps and hold +7.5 ps at FF, the same worst figures as run link-5. The flow's own ``path_delay`` figure is a
bound of the flow's constraints that sign-off passed on both runs.

The partition's views change by a fraction of a picosecond on the clock arcs (for example 92.80 to 92.58 ps on one
SS arc), and the top is synthesized against them, so the top must be built again from synthesis on these views. That
rebuild, with the top's tree stage barring RVT and SLVT cells while it repairs its root nets, has reached the routed
database and its ECO stage; it has not been signed off, so the stage is not in main's flow, and run top-11 stands on
run link-5.

That rebuild's ECO round 1 ended with setup +7.12 ps, hold -11.64 ps at FF alone on 35 endpoints, 20 slew pins and 49
register clock pins over the stage's 58 ps, close to run top-10's round 1. Round 2 then stopped with a script error
(``invalid command name "NULL"``): a clock buffer that round 1 had split was still over the slew limit, and its second
clone was given the name of the first, which already existed. The ECO script on branch ``next`` now gives such a clone
the next free name (commit 5db916f), and the stage started again from round 1, since a round's stamp covers its
script. Main's ECO script still has this fault; it did not arise in runs top-10 and top-11, whose rounds split no
buffer twice, and main gets the fix with the branch.

Started again, round 1 repeated its first figures exactly, and rounds 2 and 3 followed:

.. list-table:: ECO rounds of the top rebuilt on run link-6's views (gate verdicts)
   :header-rows: 1

   * - Round
     - Setup at SS
     - Hold at FF alone
     - Slew pins
     - Register clock pins over 58 ps
   * - 1
     - +7.12 ps
     - -11.64 ps, 35 endpoints under margin
     - 20
     - 49, worst 70.8 ps
   * - 2
     - +13.30 ps
     - -6.59 ps, 6 endpoints
     - 2
     - 0
   * - 3
     - +2.85 ps
     - +4.71 ps, 5 port endpoints under the 6 ps port margin
     - 1 (``place8627/Y``, 321.7 ps against 320 ps)
     - 0

The stage then stopped as written, since a slew miss was no finishing step's to mend and three rounds were spent.
Branch ``next`` now has a slew finishing step (commit 83128ed, ``flow/acb_top/slew_fix.tcl``): it sizes up the
drivers of at most 10 pins over 315 ps, legalizes them alone and routes their nets again, as the hold step does. The
stage was started again with it (run top-12, ``runs/top12.rst``): rounds 1 to 3 kept their results, and the slew step
resized ``place8627`` from BUFx5 to BUFx6f and routed its 2 nets again with 0 markers, after which the gate read slew
0 pins, setup +2.86 ps and only the 5 port endpoints under their hold margin at FF alone, which the hold step then
mended.

Rebuilt from an empty build folder
----------------------------------

The partition was built again by ``make build/acb_link/6_final.odb`` in a clean checkout of commit 3a74108 with an
empty build folder of its own, at its pinned six threads on cores 9 to 14 (07:02 to 09:12). Against run link-6:

.. list-table::
   :header-rows: 1

   * - Result
     - Comparison
   * - Final report (``6_final.txt``)
     - identical
   * - Final netlist (``6_final.v``)
     - identical
   * - Final DEF and SPEF
     - identical apart from their header lines (date and design path)
   * - Synthesis netlist (``1_synth.v``)
     - differs only in the source paths of its ``src`` attributes
   * - Databases (``.odb``)
     - differ in their bytes, which carry those paths, so the checksums in a hand-off manifest are those of the run
       that made them

So run link-6 is what ``make`` builds from the committed files. The top was not built again from an empty folder.

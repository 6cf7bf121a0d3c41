Run top-10: both levels rebuilt from an empty build folder
==========================================================

The build machine was replaced, and every database with it. This run is ``make`` from an empty ``build/`` on a new
checkout: the partition first (run link-5, cores 3 to 8 at six threads), then the top against the partition's views
(cores 5 to 14). The top now runs at ten threads, where runs top-3 to top-9 used six, so that the whole chain fits a
working day; the flow is otherwise run top-9's, with the routed ECO's open-net item and finishing step added
(commit 9a038c6 and later). Figures are from the stages' own reports and logs in ``build/``.

Partition (run link-5)
----------------------

Synthesis to GDS and views took 1 hour 55 minutes (detailed routing and the two routed ECO stages most of it). The
final report repeats run link-4's figures: 13,218 cells, 2,196.1 um2, setup +216.8 ps on clk_core in the flow's own
report, hold +7.5 ps on rx_clk at FF, clk_core insertion 99.2 to 129.1 ps at SS. Its full sign-off run (``signoff
run signoff/acb_link.toml -j 4``) gave SIGNOFF PASS with 28 checks passed, setup +178.1 ps, hold +7.5 ps at FF and
the record check within its bounds on all 17 figures. The Gray pointer script gave run link-4's figures (write bits
96.0 to 157.6 ps, spread 61.6 ps; read bits up to 186.4 ps, spread 78.2 ps), the four-state reset simulation 39 checks
and 0 misses, and the partition's scan shift 6 checks and 0 misses.

Top to routing
--------------

The tree stage and global routing repeated run top-8's figures to the tenth of a picosecond although the thread
count changed: registers 439.8 to 482.4 ps at SS (skew 42.6 ps) and 3,931 hold buffers after the tree; after global
routing, registers 473.6 to 548.8 ps (skew 75.2 ps), partition pins 395.8 to 412.4 ps, SRAMs 508.4 to 519.7 ps, setup
-1.1 ps on 1 endpoint, hold 0.0 ps at FF, overflow 0. Detailed routing ended with 0 markers, 0 antenna violations
and 0 unrouted nets. The global route's usage map is ``runs/acb_top_congestion.png`` (made by ``make top-pictures``
from this run's ``5_1_global_route.odb``): peak usage in the read path's area between the SRAMs of links 3 and 4, 0
GCells over capacity on any layer.

Routed ECO
----------

Figures are from each round's own extraction (``flow/acb_top/eco_check.tcl``), which now also lists the nets that the
extraction leaves open (sta's parasitic annotation report).

.. list-table::
   :header-rows: 1

   * - Round
     - Hold buffers
     - Clock buffer steps, splits
     - Slew driver steps
     - Markers
     - Gate on its own extraction
   * - 1
     - 941
     - 166, 44
     - 33
     - 0
     - setup -10.47 ps; hold +6.26 ps at SS, -9.48 ps at FF; 25 slew pins; 27 register clock pins over 58 ps at SS
       (worst 76.2 ps); no open net
   * - 2
     - 110
     - 9, 3
     - 8
     - 0
     - setup +2.95 ps; hold +15.88 ps at SS, +2.56 ps at FF; 1 slew pin; clock slew passes (worst 56.1 ps); no open
       net

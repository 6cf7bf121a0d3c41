Run top-17: the top of the current RTL, rebuilt with its partition on a new machine
==================================================================================

Run top-17 is the top built by ``make top-gds TOP_CORES=5-14 TOP_THREADS=10`` from synthesis against run link-7's
views, in the checkout of commit 484023b. Its RTL, constraints and flow are run top-16's. The machine was new and the
build folder empty, so the partition was built first. The run stopped in the routed ECO stage's first round, when
the machine stopped, and its logs were lost with the machine. The figures below were read from its logs while it ran.

Partition
---------

``make link-views link-gds LINK_CORES=0-5`` built the partition on six threads in 3 hours 1 minute. Its final report
equals run link-7's: 13,253 cells, 2,203.7 um2, 1,367 SLVT cells (10.3%), setup +169.5 ps, hold at FF +8.1 ps for
clk_core and +6.3 ps for rx_clk. ``make link-signoff LINK_CORES=0-4`` gave::

    SIGNOFF PASS acb_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +174.8 ps, hold +4.3 ps, 11,642 cells from synthesis, 66,864 um of wire and 2.3351 mW, as in
``runs/signoff.csv``. The partition's scripts, ``make -k link-gray link-rx-clock check-reset check-scan-link``, passed:
the Gray pointer check with 16 checks and no miss, the rx_clk check with 4 checks, the reset X check with 39 checks
and the partition's scan shift with 6 checks.

Up to the tree repair stage
---------------------------

Synthesis gave 42,804 cells of the top's own, and the tree repair stage gave run top-15's and run top-16's figures:
registers at SS from 405.4 to 462.0 ps (skew 56.6 ps), setup +11.4 ps, hold at FF -1.8 ps on 32 endpoints. The
stages took, from the partition's end at 09:19: floorplan to power grid 5 minutes, global placement 11, detailed
placement 1, the tree 7 and the tree repair stage 5.

Global route stage
------------------

The stage took 23 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Run top-16
     - Run top-17
   * - First route
     - overflow 0
     - 13.64% usage, overflow 0
   * - Slew repair, 20% under the limit
     - 383 violations, 212 buffers on 170 nets, 249 cells resized
     - 357 violations, 201 buffers on 167 nets, 226 cells resized
   * - Setup repair
     - -116.6 ps to +5.2 ps
     - -106.5 ps to +8.75 ps (327 endpoints; 13 buffers, 39 cells resized, 29 of them to another threshold
       voltage, 4 pin swaps, 1 clone)
   * - Hold repair
     - 388 buffers, hold +0.03 ps after it
     - from -88.5 ps (``u_link4/scan_in[1]``, 316 endpoints); "Unable to repair all hold violations"
   * - Nets routed again by the incremental route
     - 800
     - 1,129
   * - Setup at SS after the incremental route, clk_core
     - -82.1 ps, 23 endpoints
     - -15.9 ps, 2 endpoints
   * - Hold at FF after the incremental route, clk_core
     - 0.0 ps
     - -6.3 ps, 3 endpoints
   * - Latest register at SS
     - 509.0 ps
     - 492.1 ps (earliest 437.5 ps)
   * - Overflow
     - 0
     - 0

The hold repair's log says "Inserted 6 hold buffers", while its three placement summaries name 106, 137 and 805
cells; the stage's report counts 48,979 cells and 7,740 um2 after it. The stage found no net off its route::

    global route: 0 nets with a pin off their route

and 0 antenna violations. Its own report also read hold misses of up to -21.7 ps at FF on rx_clk4's input paths into
the partitions, which the flat clock gate, with the partitions' netlists, does not report.

The flat clock gate then passed::

    insertion: latest clk_core arrival 489.8 ps, limit 585 ps
    skew: 110.6 ps, waived (pending row flat_clock_skew)
    left to the routed ECO: setup -17.8 ps at SS, u_regs_core.access_rdata[20], 2 endpoints
    left to the routed ECO: hold -6.4 ps at FF, u_read_path.u_sched.next_entry[12], 23 endpoints
    13 checks, 0 misses, PASS

Run top-16's gate had left setup at -84.5 ps on the same CSR read path.

Detailed routing
----------------

Detailed routing ended clean in 33.5 minutes::

    report: 5_2_route drc_markers 0
    report: 5_2_route antenna_violations 0
    report: 5_2_route unrouted_nets 0

Routed ECO
----------

The routed ECO stage extracted the routed top and started its first round about 9 minutes after detailed routing
ended. The machine stopped during that round, so no round of this run was judged.

Not run
-------

The routed ECO's rounds, the setup margin stage, fill, the final stage, the GDS, the top's full sign-off, the
project's scripts on the top, the hand-off views and the pictures.

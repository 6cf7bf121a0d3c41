Run top-18: the top with two cycles on the partition select's read-back paths
============================================================================

Run top-18 is the top built by ``make top-gds TOP_CORES=5-14 TOP_THREADS=10`` from synthesis against the partition's
views, in the checkout of commit 29a10fd. Its RTL and flow are run top-17's; the constraints give the paths from the
partition select ``u_regs_core.csr_target`` into the CSR read-back register ``u_regs_core.access_rdata`` two cycles
for setup, which an assertion in the register block holds in every bench run (commit 29a10fd).

Why the exception
-----------------

The select is set on the edge that ends the core half's DECODE state and is read only on the edge that ends
CSR_READ, after EXECUTE and CSR_ACT. Timed in one cycle, its paths ran from the register block out to each
partition's read data and back. A placed top against the partition's early views (``views_3_4_detail_place``,
ideal clocks; a trial build outside the flow, stopped after placement) read::

    u_regs_core.csr_target[4] -> u_regs_core.access_rdata[9]   arrival 924.9 ps (one cycle: slack +16.2 ps)
    u_link0/csr_rdata[2]      -> u_regs_core.access_rdata[2]   arrival 816.5 ps, slack +124.6 ps

so the select's round trip was the worst of the read-back paths by about 108 ps. Runs top-15 to top-17 had their
setup misses after global routing on this register (top-17: -15.9 ps, 2 endpoints). The read data itself changes on
the edge into CSR_READ and keeps its one cycle.

A copy of the RTL that clears ``csr_target`` in EXECUTE and sets it again in CSR_ACT, which leaves every read's
data as it was, failed the bench run ``registers`` on the new assertion. All 32 bench runs pass on commit 29a10fd
with seed 1, and the sign-off command's function checks of the top passed (coverage, mutants 86.7%). Its early run
on the synthesized top passed the exceptions check (3 of 3) and noted the two multicycle lines as needing the
project's proof or assertion.

Partition
---------

The machine was new and the build folder empty. ``make link-views link-gds LINK_CORES=0-5`` built the partition on
six threads in 2 hours 3 minutes, at commit 484023b (the partition's files are the same at 29a10fd). Its final report
equals run link-7's: 13,253 cells, 2,203.7 um2, 1,367 SLVT cells (10.3%), setup +169.5 ps, hold at FF +8.1 ps for
clk_core and +6.3 ps for rx_clk. ``make link-signoff LINK_CORES=0-4`` at commit 29a10fd gave::

    SIGNOFF PASS acb_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +174.8 ps, hold +4.3 ps, 11,642 cells from synthesis, 66,864 um of wire and 2.3351 mW, as in
``runs/signoff.csv``. ``make -k link-gray link-rx-clock check-reset check-scan-link`` passed: Gray pointers 16 checks
with no miss, rx_clk 4 checks, reset X 39 checks and the partition's scan shift 6 checks.

Up to the tree repair stage
---------------------------

Synthesis gave 42,804 cells of the top's own, as in run top-17. From synthesis at 01:27 the stages ended: power grid
01:29, global placement 01:38, detailed placement 01:39, the tree 01:46, the tree repair stage 01:49::

    report: 4_2_cts_repair clk_core slow registers latency_ps 409.2 to 476.3 mean 444.9 skew_ps 67.1
    report: 4_2_cts_repair setup slow clk_core   WNS     11.9 ps TNS        0.0 ps failing 0 of 20757
    report: 4_2_cts_repair hold fast clk_core   WNS     -5.8 ps TNS       -6.2 ps failing 4 of 20757
    report: 4_2_cts_repair cells 48459 cell_area_um2 7681

Run top-17 had registers from 405.4 to 462.0 ps (skew 56.6 ps), setup +11.4 ps and hold -1.8 ps on 32 endpoints.

Global route stage
------------------

The stage ended at 02:04 (15 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Run top-17
     - Run top-18
   * - First route
     - 13.64% usage, overflow 0
     - 13.64% usage, overflow 0
   * - Slew repair, 20% under the limit
     - 357 violations, 201 buffers on 167 nets, 226 cells resized
     - 356 violations, 206 buffers on 169 nets, 221 cells resized
   * - Setup repair
     - -106.5 ps to +8.75 ps, 327 endpoints
     - 464 endpoints to +7.7 ps (17 buffers, 37 cells resized, 26 of them to another threshold voltage, 3 pin
       swaps)
   * - Hold repair
     - from -88.5 ps; "Unable to repair all hold violations"
     - from -61.7 ps (``u_link1/rx_data[27]``, 335 endpoints) to +0.015 ps, 379 buffers
   * - Setup at SS after the incremental route, clk_core
     - -15.9 ps, 2 endpoints
     - -69.4 ps, 1 endpoint
   * - Hold at FF after the incremental route, clk_core
     - -6.3 ps, 3 endpoints
     - -0.1 ps, 1 endpoint
   * - Registers at SS
     - 437.5 to 492.1 ps
     - 451.4 to 528.8 ps
   * - Overflow
     - 0
     - 0

The stage found no net off its route (``global route: 0 nets with a pin off their route``) and 0 antenna
violations. Its report counts 49,061 cells and 7,758 um2. The stage's own report also reads hold misses at FF on the
rx input ports' paths into the partitions, up to -42.9 ps (rx_clk7, 7 endpoints), which the flat clock gate, with
the partitions' netlists, does not report; they are left to the routed ECO, as in runs top-16 and top-17.

The one setup miss is a read-data path that keeps its one cycle. Read on the stage's database with the global
routes' parasitics, it runs from ``u_link2``'s clock pin (396.3 ps) through the partition (clock to ``csr_rdata[7]``
241.7 ps) and two buffers on a long wire (146.4 ps) into the read-back gather, whose second half passes two
``BUFx12f`` repeaters (158.5 ps), and arrives at 1,505.8 ps, against a required time of 1,436.5 ps.

The flat clock gate then passed::

    clock_gate: ok   5_1_global_route_insertion: latest clk_core arrival 525.9 ps at u_regs_core.access_rdata[20]$_DFFE_PP_/CLK, limit 585 ps
    clock_gate: waived 5_1_global_route_skew: 129.4 ps from the earliest early arrival 396.5 ps ... limit 77 ps (pending row flat_clock_skew)
    clock_gate: left to the routed ECO: setup_clk_core: worst slack -72.1 ps at SS, u_regs_core.access_rdata[7]$_DFFE_PP_/D, 1 failing endpoints
    clock_gate: left to the routed ECO: hold_clk_core: worst slack -1.0 ps at FF, u_read_path.u_sched.beat_mask[0]$_SDFF_PN0_/D, 7 failing endpoints
    clock_gate: 13 checks, 0 misses, PASS

Detailed routing
----------------

Detailed routing ran after the gate, from 02:14 to 02:42 (28 minutes), its markers falling from 564 after the
third optimization iteration to 43, 2, 1, 1 and 0, and ended clean::

    report: 5_2_route drc_markers 0
    report: 5_2_route antenna_violations 0
    report: 5_2_route unrouted_nets 0

The routed ECO stage extracted the routed top and started its first round at about 02:45.

Routed ECO, first round
-----------------------

On the extracted routed top the round found 5 setup endpoints and repaired them to +6.1 ps (8 cells resized, 6 of
them to another threshold voltage), inserted 386 hold buffers for 359 endpoints (to +5.0 ps), took 235 clock buffer
size steps and 2 slew driver size steps, split 55 clock nets, and routed 51,806 nets again with 0 router markers. Its gate on the
new extraction read::

    eco_check: MISS setup        worst -21.30 ps at SS, margin 1.0 ps
    eco_check: pass hold_slow    worst 5.96 ps, margin 1.0 ps
    eco_check: MISS hold_fast    worst -12.52 ps, margin 1.0 ps
    eco_check: pass slew         0 pins over their limit
    eco_check: pass markers      0 router markers
    eco_check: MISS clock_slew   127 register clock pins over 58 ps at SS, worst 77.1 ps at u_read_path.u_stripe_table.g_copy\[0\].g_beat\[15\].low_word\[0\]$_DFF_P_
    eco_check: MISS hold_alone   worst -12.52 ps at FF alone, 35 endpoints under their margin (1.0 ps, 6.0 ps from a port)

Run top-16's first round had read -22.31 ps, -6.21 ps, two slew pins and 76 clock pins. The CSR read-back register
is no longer among the setup misses. Read on the round's database and extraction with both corners loaded, the six
clk_core setup misses at SS all end on the read scheduler's ``u_read_path.u_sched.next_entry`` (bits 19, 24, 43,
34, 12 and 18, -21.3 to -0.3 ps). The worst starts at ``u_sched.under_way``, whose clock arrives at 501.3 ps, while
``next_entry[19]`` is clocked at 423.7 ps, 77.6 ps earlier; its path passes a hold delay cell of the same round
(``hold16249``, HB3xp67, 71.8 ps) just ahead of the register. So the round's hold repair put a delay cell on the
setup path of a register whose clock is early, and its reroute then took the rest. The hold misses at FF alone
are a partition's rx input (``u_link4/rx_data[14]``, -18.5 ps) and the scan inputs of stripe table registers
(``u_read_path.u_stripe_table``, down to -11.5 ps), whose clock nets the round had split and sized.

Routed ECO, second round
------------------------

The second round started at 03:27 on the first round's result, routed 52,260 nets again with 0 router markers, and
its gate read at 04:07::

    eco_check: MISS setup        worst -11.48 ps at SS, margin 1.0 ps
    eco_check: pass hold_slow    worst 10.36 ps, margin 1.0 ps
    eco_check: MISS hold_fast    worst -0.04 ps, margin 1.0 ps
    eco_check: pass slew         0 pins over their limit
    eco_check: pass markers      0 router markers
    eco_check: pass clock_slew   0 register clock pins over 58 ps at SS, worst 57.3 ps at u_read_path.u_stripe_table.g_copy\[1\].g_beat\[8\].low_word\[0\]$_DFF_P_
    eco_check: MISS hold_alone   worst -0.04 ps at FF alone, 14 endpoints under their margin (1.0 ps, 6.0 ps from a port)

Run top-14's best round had left setup at -27.2 ps. The stage went on to its third round, and the work stopped
before that round was judged.

Not run
-------

The routed ECO's third round and finishing steps, the setup margin stage, fill, the final stage, the GDS, the top's
full sign-off, the project's scripts on the top, the hand-off views and the pictures.

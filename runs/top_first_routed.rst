Top first routed run
====================

The top went through its clock tree and stopped at global routing. No detailed route, GDS, views or sign-off run
exist yet. The partition views used were written from the partition's globally routed database, with wires estimated
from placement, because the views from the routed partition were not written in time.

The ``clk_core`` tree takes the partitions and the SRAMs off the stock register tree. The stock tree is built for the
top's registers and clock gates, an own trunk from the south pin drives the eight partition pins, and each SRAM hangs
on the nearest register leaf. Buffers at the trunk's root match the trunk plus the partition's own insertion to the
registers' mean.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Value
     - Target
   * - Latency at the partition pins
     - 324.5 to 325.2 ps
     - 250 ps budget
   * - Top registers' latency
     - 375 to 530 ps, mean 443.6 ps
     - flat insertion at most 595 ps
   * - Top registers' skew
     - 155 ps
     - 100 ps
   * - Setup, clk_core
     - +14.3 ps
     - 
   * - Hold at FF, clk_core
     - -5.0 ps on 142 of 20,336 endpoints
     - 

Hold repair added 19,950 buffers to reach that figure, and stopped once on the default buffer cap (RSZ-0060). The trunk
misses its 250 ps budget because it was balanced against the stock register tree's 444 ps mean, and the registers'
skew is the stock tree's own.

Global routing overflowed, and the flow's stage was stopped after 14 minutes in its extra iterations. Two trials on the
clock-tree database:

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - Overflow
     - M4
     - M6
     - M2
   * - 0.25
     - 11,800
     - 5,624
     - 5,184
     - 886
   * - 0.10
     - 3,352
     - 1,191
     - 2,061
     - 88

Of the 5,783 congested gcells, 5,592 lie at x = 200 to 240 um, over link 3's SRAM. The buses from links 0 to 2 to the
centre logic cross that SRAM on M6 alone or through the 12 um south band, and the hold buffers fill the centre. The next
run should first cut the hold buffers, with a register tree of less skew and chains stitched along its leaves, and then
give the centre logic more room beside the SRAM band. A register at each SRAM output would also shorten the buses, at
the cost of the spare latency cycle.

The flat clock script (``make check-flat-clock-early``) then timed both levels in one sta run: the top after its tree
with placement-estimated wires, and the routed partition with its extracted parasitics in all eight places. It is an
early figure, since the top is not routed::

    insertion 548.6 ps (limit 595), skew 270.0 ps (limit 100)
    partition flops 319.6 to 331.5 ps, top flops 375 to 530 ps, SRAMs 449.6 to 548.6 ps
    setup at SS: worst clk_core +16.3 ps; hold at FF: clk_core -86.4 ps on 2,191 endpoints

The partitions' flops sit about 120 ps earlier than the top's, because the trunk was balanced to the register tree's
mean at the partition pins and not at the partitions' flops. The next tree must add the partition's own insertion
(about 115 ps at SS) on the trunk side, and bring the SRAMs onto the registers' arrival. The cell report also found the
top's 124 clock gates in RVT (the wrapper names the RVT cell) and SLVT repair buffers on clock nets, against the rule
that flops and the clock tree use LVT.

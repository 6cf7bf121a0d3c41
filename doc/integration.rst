Piopio-ACB integration notes
============================

These notes are for the team that places Piopio-ACB in the baseband pooling chip, which carries four bonders. The
function, clocks and floorplan are in the Piopio-ACB specification, and the ports and registers in the Piopio-ACB
interface document.

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools. The views of each level are written from its
final database.

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``acb_link``
     - Top ``acb_top``
   * - GDS
     - ``build/acb_link/6_final.gds``
     - ``build/acb_top/6_final.gds``
   * - LEF abstract
     - ``build/acb_link/views/acb_link.lef``
     - ``build/acb_top/views/acb_top.lef``
   * - Liberty (SS, TT, FF)
     - ``build/acb_link/views/acb_link_{ss,tt,ff}.lib``
     - ``build/acb_top/views/acb_top_{ss,tt,ff}.lib``
   * - Netlist, SPEF, SDC
     - ``build/acb_link/views/``
     - ``build/acb_top/views/``

Each Liberty view is written by a tool run with only its own corner loaded and from constraints without a driving
cell, so that the clock-to-output of one corner is not mixed into another and the driver is not counted twice. The top's
views hold the eight partitions inside them. Note that the views rest on the kit's SRAM model, which has a typical
corner only, so every figure on an SRAM path is an estimate.

Clocks and resets
-----------------

``clk_core`` enters at the middle of the south edge. The top's tree reaches every flop and SRAM, in both levels, within
595 ps of the pin with at most 100 ps of skew, which matches the pool fabric next to the block. The port budgets of the
pool bus count from the mean arrival of ``clk_core`` at the block's registers, so the fabric's flops must see the same
insertion, and a difference must be covered by the chip's own timing. ``rx_clkN`` must come from link N's SerDes at the
north edge, above partition N, and ``cfg_clk`` from the west.

Release the resets in any order. Each domain's reset may be asserted alone at any time. The block ignores the register
port while ``cfg_rst_n`` or ``rst_core_n`` is asserted, and the pool fabric must cancel its credits when ``pool_ready``
falls and give one for each free buffer entry after it rises.

Bringing up a bond
------------------

1. For each link, write ``RATE``, ``LOSS_THRESHOLD`` and the container table while ``CONTROL.enable`` is 0, then set
   ``CONTROL.enable`` and poll ``STATUS`` until the acknowledge is set.
2. Write ``WAIT_LIMIT`` for each link from the longest gap between completed 128-bit words of its table, and
   ``ALIGN_RESERVE`` for any table that fills its first word more slowly than a full table.
3. Write the stripe table, ``STRIPE_LENGTH`` and ``HYPERFRAME_BEATS``, then set ``COMMAND.commit``. With no alignment it
   takes effect at once.
4. Write ``BOND_LINKS``. The first alignment waits until every bonded link is locked, and ``ALIGN_STATUS.aligned`` shows
   when it is done.

To change one link's rate or table while the others run, clear its ``CONTROL.enable``, wait for the acknowledge to
clear, rewrite it, enable it again, write the new stripe table into the inactive copy and commit. The copies switch at a
hyperframe-start beat that every active link shares.

Floorplan and power
-------------------

The top is a rectangle with the eight partitions in a row on its north edge, link 0 west, each under its own rx pins.
The pool bus leaves at the middle of the south edge, the register port on the west edge and the scan ports on the east
edge. The top routes up to M7 and its supply straps on M6 and M7 are its power pins. The chip grid must feed them at
its regular M7 pitch. The static IR-drop limit of 3% is shared as 0.5% inside each partition and 2.5% at the top, with
each SRAM taken as 3 mW.

Test
----

There are 37 scan chains, all between ``scan_in`` and ``scan_out`` pins at the east edge: four in each partition (two
in ``rx_clkN``, two in ``clk_core``), four ``clk_core`` chains of the top and one ``cfg_clk`` chain. Shift at 100 MHz
with ``scan_en`` and ``test_mode`` high. The scan flop of ASAP7 has only an inverted output, so every flop in a chain
inverts the bit that it passes on, and test patterns must allow for it.

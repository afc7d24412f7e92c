Top on the slice's clock tree views
===================================

The top was placed, stitched and given its clock tree on the slice's views
from the slice's clock tree stage (``build/tbr_slice/views_cts``, written
with placement wire estimates), commit ``dc5788a``. In those views each
slice's ``core_clk`` pin reads 15.9 fF, and the clock tree paths inside the
slice 226 to 378 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Cells
   * - Placement, ideal clocks
     - -149.6
     - -1.80
     - -5.0
     - 56,020
   * - Clock tree, after repair
     - -198.6
     - -137.3
     - +7.7
     - --

Utilization at placement is 29.1% of the core less the macros, 34.0% in the
north strip, with 7.8% SLVT cells. Stitching made three core_clk chains of
5,676 and 5,677 flops and one reg_clk chain of 83 flops.

The clock tree is the cause of the setup loss. The top's registers are
clocked about 850 ps after the clock port, the slices' clock pins about
320 ps after it:

.. code-block:: text

    854.68 source latency u_reg_block.cfg_valid[3]$_SDFF_PN0_/CLK ^
   -320.53 target latency u_slice3/core_clk ^

The tree builder puts the 211 clock gates and the four slices on its macro
tree, clustered four at a time over up to 313 um, and then delays the
register tree with chains of ``delaybuf_*`` buffers to meet the slices'
internal latency. With 5% derates on 850 ps of tree the loss is about 85 ps
on every path before any skew. A register tree without the clock gates on
the macro tree, or the slices' pins hung on the register tree after it is
built, as the SRAMs are, is the next thing to try.

Global routing stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/core_clk (tbr_slice).

The slice's ``core_clk`` pin was then 0.048 x 0.4 um on M5 at its north
edge, while every other pin is 0.024 x 0.084 um, and the slice's LEF blocks
M1 to M6 over the whole slice, pins included. The slice's floorplan now gives
the clock pin the size of the others, and the top was run again from its
floorplan on the new views (commit ``a6d027a``, 03:00 to 03:40):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Cells
   * - Placement, ideal clocks
     - -86.9
     - -11.2
     - -5.6
     - 55,929
   * - Clock tree, after repair
     - -192.3
     - -99.6
     - +8.6
     - --

``make layout-figures-top`` on that clock tree database (placement wire
estimates, SS) measured the tree:

.. list-table::
   :header-rows: 1

   * - Sinks of core_clk
     - Pins
     - Insertion (ps)
     - Skew (ps)
   * - registers
     - 17,030
     - 700.9 to 930.7
     - 229.7
   * - SRAMs
     - 4
     - 332.2 to 751.9
     - 419.7
   * - slices
     - 4
     - 381.8 to 441.9
     - 60.1

The SRAMs spread because the script that hangs their clock pins on the
tree picks the nearest net that drives a buffer, and that was a leaf net
for ``u_staging_odd`` (``clknet_leaf_101_core_clk_regs``) and a net of the
macro tree, which serves the clock gates and the slices, for both queue
SRAMs (``clknet_3_5_0_core_clk``). It has to keep to the register tree and
to nets a level ahead of its leaves. reg_clk reaches its 83 registers in
76.7 to 79.0 ps.

Global routing stopped at the same place, so the pin's size was not the
cause:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice0/core_clk (tbr_slice).

The pin now lies 0.084 um deep, wholly inside the M5 obstruction that
``write_abstract_lef -bloat_occupied_layers`` draws over the slice. A
scratch session cut every obstruction of the slice's master back by 0.3 um
from its north and south edges and ran ``pin_access`` on the top's clock
tree database again: the same DRT-0073 followed, so the obstruction alone is
not the cause either. Nor is a non-default rule: the nets at the four
slices' clock pins carry none. The slice's other pins are not known to fail, since the
error stops the run at the first pin. The cause is still open, and the next
session starts from ``pin_access -verbose`` on this one pin. No routing, GDS
or whole sign-off run of the top was made.

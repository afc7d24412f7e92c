Slice from placement to GDS
===========================

The slice went from its placed database to a routed one through the new
stages: scan stitching, the clock tree, global route, detailed route, repair
on extracted parasitics, fill and stream-out. Three things decided the
scripts as they stand.

Scan chains and hold buffers
----------------------------

The first stitch ordered every flop along one serpentine. On a trial slice
(the placement of commit ``2bef0fe``) hold repair after the clock tree then
inserted 4,290 buffers, most on SI pins, because neighbouring flops on the
chain hung on different branches of the tree, up to 150 ps apart. The
stitch now keeps the flops of one clock net together and orders the groups
along the serpentine. The same trial then needed 1,282 hold buffers. The
slice of commit ``dc5788a`` has four chains of 1,405 and 1,406 flops (5,622
in all, on 41 clock nets), and its tree stage inserted 53 hold buffers.

Bank 2's pins
-------------

Detailed routing stopped three times in its first pass:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_ring.g_bank\[2\].u_bank.rdata\[56\]
       in worker of routeBox ( 79800 71820 ) ( 83790 75810 ).

Every failing pin was one of bank 2's, eleven or twelve each time. Bank 2
is mirrored (MY), so its pins lie on its east edge, facing the channel it
shares with bank 3. The loads of the failing nets sat in the centre column
west of the bank, and their guides reached the pins around or over the bank.
Three floorplans failed alike:

.. list-table::
   :header-rows: 1

   * - Bank 2's pin edge
     - Into its 0.57 um gcell
     - Into its 3.99 um routing worker
     - Pins without a path
   * - 80.224 um (as planned)
     - 0.42 um
     - 0.42 um
     - 11
   * - 79.900 um (pair 1 moved six sites west)
     - 0.10 um
     - 0.10 um
     - 11
   * - 78.226 um (pair 1 moved 2.0 um west)
     - 0.14 um
     - 2.42 um
     - 12

A macro extension of two gcells at global route, tried with the first
floorplan, changed nothing either. Bank 0, also mirrored, routed every time.
The cause inside the router was not found. The floorplan now keeps the banks
where they were planned and puts a soft placement blockage over the centre
column between the pairs, where no bank has pins, so that every cell that
talks to a bank sits in a pin channel, the south band or the north band.
Placement with the blockage gave +46.5 ps of setup at SS and 39.7%
utilization, against +54.3 ps and 39.7% without it.

Gated clock nets at global route
--------------------------------

The tree is built with wires estimated on M5 (19 ohm/um). At global route
the slice read up to 270 ps of hold violation at 1,225 endpoints, all behind
clock gates:

.. code-block:: text

     4   65.86   11.64   19.16  205.22 ^ clkbuf_0_u_store.g_record[3].u_gate.gated_clk/Y
     2   18.67   30.57  243.32  448.54 ^ clkbuf_2_1_0_u_store.g_record[3].u_gate.gated_clk/Y
                                -264.36   slack (VIOLATED)

The first gated net carries 66 fF and 243 ps of wire delay: the record's 71
flops are spread over most of the slice, and the tree builder gave them one
long net where its estimate saw a straight M5 wire. Holding the clock to M5
and M6 at global route left overflow after 31 extra iterations, so the clock
routes from M4 up again. Hold repair against the global-route estimate had
not ended after 15 minutes, so hold is now repaired after detailed routing,
on extracted parasitics. A tree that buffers the gated nets by distance, or
a placement that keeps each gated group together, is the fix still to try.

Top tree stage: where the hold buffers went, and a first global route
======================================================================

The build folder was empty, so both levels were built again. The top was
first taken to its tree stage on the slice's tree-stage views with the
scripts of ``ac85c11`` (and the scan input buffers of ``6cf349c``), which
gave 11,566 hold buffers, -185.8 ps setup (TNS -2.89 ns) at SS and +7.9 ps
hold at FF. Every hold buffer was a BUFx2_ASAP7_75t_R.

Hold misses before repair
-------------------------

A scratch copy of the tree stage stopped before repair and sorted every
endpoint below the 10 ps hold margin at FF by the kind of its start and
end (2,735 endpoints, 45.9 ns short of the margin in all):

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Short of 10 ps (ns)
   * - gather registers to the staging SRAMs
     - 496
     - 23.8
   * - gather registers to gather registers
     - 1,232
     - 13.9
   * - decoder ports to the slices
     - 434
     - 4.3
   * - all others
     - 573
     - 3.9

The staging SRAMs' inputs are short by 48 ps each on average. Their data
is launched by registers on the gated branches, which reach FF 20 ps ahead
of the SRAM's clock, and the SRAM asks for 50 ps of hold with 10% derate,
with little common clock path to take off:

.. code-block:: text

   u_gather.g_slice[1].u_slice.g_parity[1].g_beat[0].high_word[84] -> u_gather.u_staging_odd.u_macro/wd_in[212]
     data arrival time  346.06   (clock at the register 264.52)
     library hold time   50.00   (clock at the SRAM 371.03, reconvergence -9.24)
     slack              -73.73

The SRAM's clock cannot move earlier to help, since the same inputs carry
the select path from ``u_axi_write.order_rptr``, at +7.2 ps setup. The
gather's own endpoints and the decoder inputs were short by 11.3 and 9.9 ps
on average, that is, by about the margin itself. One BUFx2 gives about 8 ps
at FF, so each SRAM input bit took four to five.

Decoder buffers north of the slices
-----------------------------------

A scratch global route of that tree (ten iterations, clock rules removed)
ended at 7,634 overflow, but its congestion report also showed columns of
vertical demand over slices 0 and 3 in gcells with no capacity, on the
decoder data nets. Hold repair had put their buffers halfway between the
port, whose pin lies below the rows at y = 0.2 um, and its load in the
south strip. ``tbr_pull_buffers`` fences a buffer by the mean of its pins,
which lay below the fence, so the buffer was left out of the fence's group
and legalization moved it out of the exclusive region to the slice's north
edge:

.. code-block:: text

   dec3_data[110] port dec3_data[110] at (442.5, 0.2)
   dec3_data[110]  hold19353/A BUFx2_ASAP7_75t_R at (443.0, 164.8) group -
        -> hold15580/A BUFx2_ASAP7_75t_R at (443.2, 1.5)

The mean is now held inside the core (``c151aed``).

Changes
-------

``c151aed`` also pads each slice pin with BUFx4 stages while they keep it
before its target and then with the single pad of any of eight sizes that
lands nearest, repairs the top's hold with the HB delay cells alone, at a
5 ps margin instead of 10, and builds the top's tree without non-default
rules. Scratch runs on the first tree had given 8,757 buffers at a 4 ps
margin and 7,681 with delay cells at 10 ps.

.. list-table::
   :header-rows: 1

   * - Tree stage (SS setup, FF hold)
     - ``ac85c11`` scripts, tree-stage slice views
     - ``c151aed``, routed slice views
   * - slice pins against their target (ps)
     - -17.6 to +18.9
     - -3.2 to +0.7
   * - hold cells
     - 11,566 BUFx2_ASAP7_75t_R
     - 7,509 HB4xp67_ASAP7_75t_L, 2 HB1xp67_ASAP7_75t_L
   * - setup WNS / TNS
     - -185.8 ps / -2.89 ns
     - -107.3 ps / -0.36 ns
   * - hold WNS
     - +7.9 ps
     - +4.7 ps
   * - decoder inputs with hold cells
     - 434
     - none

The top placed at +0.8 ps on the routed slice's views (55,729 cells, 33.9%
of the north strip). The worst setup paths left at the tree stage are
shift paths that the functional SDC times at 1 GHz: ``scan_in[16]`` to
``scan_in[18]`` into slice 3 (-107.3 ps), since the slice's own scan ports
take the same 500 ps budget as the top's ports and leave nothing for the
450 um from the west edge. Then come the odd staging SRAM's write data from
``u_axi_write.order_rptr`` (-28.2 ps) and ``axi_wready`` into the W
strobes (-13.8 ps).

Global route
------------

On this tree the scratch route's congestion report read 14,935 overflow
after two iterations, 13,102 after six and 13,335 after eight, all of it
horizontal and in the gather (x = 150 to 250 um, y = 140 to 235 um), on the
delay cells' nets, the slices' words into the gather registers and the
staging SRAMs' read data. None was left over the slices. The flow's own
global route, started with 50 iterations allowed, took about five minutes
an iteration from the 18th and was stopped at the 23rd; it now stops after
ten (``TBR_GRT_ITERATIONS``) and ends with what is left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1072362        381483           35.57%             5 /  1 / 2145
   M4             1451127        483048           33.29%             5 /  1 / 5149
   M6             1088601        264043           24.26%             6 /  1 / 5498
   Total          6563598       1768114           26.94%            19 / 11 / 12892

The placement alone overflows by 376 after ten iterations, so the tree
stage's clock nets and delay cells in the gather make the rest. In the box
of x = 150 to 250 um and y = 140 to 235 um, the tree stage raised the count
of cells from 10,573 (3,273 of them flops) to 14,046 and their area from
1,964 to 2,392 um2 with 636 clock buffers and 2,667 delay cells, and 652
clock nets have a pin there. On global-route parasitics setup read -182.4 ps (TNS -10.1 ns, 365 endpoints)
and hold -71.5 ps at ``high_word`` registers of the gather (1,127
endpoints), and repair added 123 buffers and 741 delay cells.

The stage's closing ``global_route -end_incremental``, which routes again
the nets that repair and legalization touched, then ran on one core for about 85
minutes without a line of output and was stopped at 05:10 UTC, so the
flow's global route of this tree has no database.

Routability-driven placement
----------------------------

A scratch build placed the top with ``-routability_driven`` added to
``global_placement``, then ran the flow's stitch and tree stages and ten
iterations of global route on it, at four threads as the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c151aed``
     - routability driven
   * - placed setup WNS (ps)
     - +0.8
     - -9.8
   * - tree stage setup WNS / TNS
     - -107.3 ps / -0.356 ns
     - -90.9 ps / -0.985 ns
   * - tree stage hold, delay cells
     - +4.7 ps, 7,511
     - +1.5 ps, 9,193
   * - slice pins against their target (ps)
     - -3.2 to +0.7
     - +0.1 to +0.9
   * - overflow after ten iterations
     - 12,892 (M2 2,145, M4 5,149, M6 5,498)
     - 3,084 (M2 429, M4 654, M6 1,976)

``66c607f`` makes the change, and the flow's own placement, tree stage and
global route of it then gave these figures to the digit (05:47 UTC). On
its global-route parasitics, before the stage's repair, setup read -91.6 ps
(TNS -1.96 ns, 277 endpoints, against -182.4 ps on ``c151aed``) and hold
-113.4 ps at the gather's ``low_word`` registers (1,292 endpoints, against
-71.5 ps). Setup repair brought setup to -59.2 ps (TNS -0.195 ns, 5
endpoints, the worst at ``u_axi_resp.comp_ctx``). The run was stopped in
the hold repair that follows at 06:01 UTC, when the
session's time ran out, so this stage has no database either. A scratch detailed route of two passes on
the global route of ``c151aed`` (without the stage's repair) ended with
57,252 violations after the first pass and 35,935 after the second, in 16
and 15 minutes at seven threads, so a route of the gather as placed before
the change would not have come near clean in six passes.

Open
----

Hold repair on the tree still adds thousands of delay cells in the gather,
and global-route parasitics show hold 71.5 ps worse than the placement
estimate, so the tree's gated branches there need fewer levels and more
common path with the staging SRAMs' clock. The staging SRAMs' write data
cannot take an earlier SRAM clock while the select from
``u_axi_write.order_rptr`` arrives at +7.2 ps. The scan ports' budgets in
the slice leave the top's 450 um of wire to slice 3 no time at 1 GHz.

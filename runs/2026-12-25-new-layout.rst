New layout of both levels with the reset, queue, register and gather mends
==========================================================================

The build folder was empty on this machine, so both levels were laid out
again from synthesis under make. The layout holds these changes:

* ``tbr_classifier`` gates ``dec_ready`` with the slice's registered reset,
  and ``tbr_axi_resp`` drives ``axi_bready`` from the top's, so neither ready
  is 1 in a cycle in which the logic behind it is in reset.
* ``tbr_queue`` counts the head's entry until its data descriptor is taken.
* ``tbr_reg_block`` holds a raised acknowledge and its read data across a
  core reset until the request falls.
* ``tbr_gather`` gives each slice an owned write slot on each staging SRAM
  once every four cycles and has a W buffer of four beats for each SRAM.
* ``tbr_context`` holds a command while a completion of its context is in
  flight (top only, see below).
* The tree stage bounds the clock slew at 60 ps, in picoseconds on the clock
  path and in seconds in the buffer characterization, and prints the count
  of pins over their slew limit. Before, the bound was written as 0.050 and
  read as 0.05 ps, so it bounded nothing.
* Every top stage now stops on its first failed command and leaves no stamp,
  and a top stage whose log names a constraint object that matches nothing
  stops as well, as the slice's stages do. Before, a top stage ran all its
  commands and took the status of the last one, so a failed extraction let
  repair time the previous SPEF, and a failed final stage streamed a GDS
  from the previous DEF and stamped it.

The slice
---------

``make slice-final`` on cores 0 to 7 (eight threads) ran from synthesis to
the views in 94 minutes (05:44 to 07:18 UTC), on the RTL and flow of
``f1064f0``. The stage summaries:

.. code-block:: text

   1_synth   30,208 cells
   7_cts     worst max slack at slow: 5.4 ps     worst min slack at fast: 12.0 ps
             pins over their slew limit: 0 (clock pins limited to 60 ps)
   8_grt     worst max slack at slow: 1.2 ps     worst min slack at fast: 11.8 ps
   9_route   [INFO DRT-0199]   Number of violations = 837.
   9_repair  before repair, worst max slack at slow: -16.3 ps
             [INFO DRT-0199]   Number of violations = 871.
   10_final  worst max slack at slow: 1.3 ps     worst min slack at fast: 11.7 ps

The tree stage now meets its slew bound on the slice, with no pin over its
limit, and sign-off's clock checks pass. The repair stage starts at
-16.3 ps on the new route's parasitics and ends at +1.3 ps setup and
+11.7 ps hold, so the slice of ``f1064f0`` meets setup where the slice with
the repair stage of ``13c88a4`` missed by 0.7 ps.

A whole sign-off run with ``--record`` on cores 10 to 14 (``-j 4``) on the
committed limits of ``77ae383`` gave SIGNOFF FAIL with 20 passing groups:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 78 pins over; worst _33732_/A1 0.3519 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row tbr_slice:slack: remove the row
   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 17517 (at most 16950)
   OPEN  routing      4 of 21 items passed      (869 markers)
   OPEN  lvs          6 of 7 items passed       (14 shorts)
   OPEN  ir           0 of 2 items passed       (VSS 1.2116 %, VDD 0.94914 %)
   OPEN  drc          3 of 8 items passed
   OPEN  mutants      1 of 2 items passed       (25 of 30)
   figures: synth_cells=30203 die_area_um2=17517 cell_area_um2=4808 power_mw=47.843
            setup_slack_ns=0.001297 hold_slack_ns=0.011723

Setup now passes, so its pending row is removed. The slew misses are new:
the worst pins hang on ``net3523``, which a BUFx10 inserted at placement
drives to 105 loads. The repair stage routes every net again and repairs no
slew after that route, the cause already listed for the top, and the slice
of ``10d6ed6`` passed with the same flow only by its margin. The die-area
goal is new in the limits and fails by 567 um2. The routing, DRC and LVS
misses stay at the slot table's pin edge, as before.

The bench figure that this run recorded (487 beats per 1,000 cycles) comes
from the slice's bench, which still ran the workload over the short window.
The slice's design description now gives the workload run the same long
window as the top's.

.. figure:: tbr_slice_route_new_layout.png

   The routed slice of ``f1064f0`` (final stage's picture): the four banks
   across the middle, the south band of input logic and the north band of
   readout registers.

The project's own checks on this slice: ``make scan-shift-slice`` PASS
(4 chains, 5,634 flops); ``make layout-figures-slice`` fails only on the IR
split (1.212% against 0.75%), with 43.6% utilization, 7.8% SLVT and
register skew 85.0 ps (insertion 279.6 to 364.6 ps).

The top
-------

``make top-final`` on cores 0 to 9 (ten threads) ran the top of
``b96b4f6`` on the new slice's views from 07:56 UTC. A first run, started
at 07:27 on ``747f603``, was stopped in its tree stage when the arm race
was mended, so that the layout would hold that mend. The stage summaries:

.. code-block:: text

   1_synth    50,370 cells (50,362 in signoff's size check, limit 72,000)
   5_place    north strip utilization 35.6% (10846 um2 of cells over 34299 um2 less 3835 um2 of SRAMs)
              worst max slack at slow: -109.0 ps   worst min slack at fast: -23.7 ps
   7_cts      [INFO RSZ-0032] Inserted 10551 hold buffers.
              worst max slack at slow: -143.4 ps   worst min slack at fast: -75.1 ps
              pins over their slew limit: 44 (clock pins limited to 60 ps)
   8_grt      Total          6565482       1430874           21.79%            17 /  6 / 6568
              [INFO GRT-0018] Total wirelength: 981249 um
              worst max slack at slow: -70.8 ps    worst min slack at fast: -26.2 ps

.. figure:: tbr_top_place_new_layout.png

   The placed top of ``b96b4f6`` (placement stage's density picture), with
   the 90 um gather channel between the staging SRAMs in the north strip.

After the tree the worst setup paths are the scan outputs in the
functional mode (-143.4 ps, ``u_slice3`` to ``scan_out[16]``) and the read
of the staging SRAMs (``u_axi_write.order_rptr[1]`` into the even SRAM,
-50.6 ps). The 44 pins over their limit are data pins at 0.32 ns, so the
clock pins meet the tree's 60 ps bound on placement parasitics.

The first global route overflowed by 6,568, against 57 for the top of
``13c88a4`` with the same 90 um gather channel. The congestion report lists
horizontal overflow at x = 169 to 200 um, y = 189 to 228 um, over the west
staging SRAM, on the nets of the gather's staging write data
(``u_gather.ram_wdata``), its beat buffers and the W buffer's clock-gate
enables. The gather now holds eight 256-bit W-buffer beats instead of six
and the owned-slot logic, in the same channel. Detailed routing started at
09:47 and was stopped at 09:52, because a route from that overflow had
left over 15,000 violations on ``6d09b59``.

Two trials of the top with a wider gather channel ran side by side from
synthesis to the first global route, each at five threads in a separate
checkout and build folder on the same slice views (09:52 to 10:46 UTC):

.. list-table::
   :header-rows: 1

   * - Gather channel
     - Placed (setup, hold)
     - Tree (setup, hold)
     - First global route overflow
   * - 90 um (the run above)
     - -109.0 ps, -23.7 ps
     - -143.4 ps, -75.1 ps
     - 6,568
   * - 110 um
     - -99.7 ps, -23.2 ps
     - -132.9 ps, -54.2 ps
     - 5,124
   * - 130 um
     - -102.4 ps, -23.7 ps
     - -125.5 ps, -106.1 ps
     - 183

At 130 um the first route overflows by 183 with 964 mm of wire, close to
the 57 of the smaller gather at 90 um, so the channel is now 130 um. The
setup repair of the 130 um trial starts from -184.6 ps on global-route
parasitics, with ``scan_out[2]`` the worst endpoint. Neither trial went on
to detailed routing.

The slice's die-area goal
-------------------------

A probe of the slice at 151.2 um tall (``TBR_DIE_HEIGHT``), 112.05 x 151.2 um
= 16,942 um2, ran in a separate checkout from the floorplan on cores 10 to
13 (four threads): 42.2% utilization at placement (4,500 of 10,672 um2),
+2.2 ps and +11.9 ps after the tree with no pin over its slew limit,
+1.1 ps and +12.0 ps at global route, and 596 violations after detailed
routing, against 837 for the slice of ``f1064f0`` at 156.33 um. Its repair
stage started from -23.1 ps setup and +2.4 ps hold. The outline is not
changed yet, because the specification's floorplan, its derived sizes and
the integration notes give the present one, and the probe had not finished
its repair stage when this record was written.

Top: pin access in the repair stage, GDS and a whole sign-off run
==================================================================

The repair stage of ``03287a5`` stopped the top of ``26d48dc`` (90 um
gather channel) in its first detailed-routing pass, so that top had no GDS
(2026-12-24-top-gather-channel). With ``13c88a4`` the stage runs through,
and the top reached GDS under make and had its first whole sign-off run
since ``6d09b59``, with ``--record``.

Cause and fix
-------------

The stop was this line, at 30% of the first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_gather.g_half\[1\].g_entry\[1\].data\[77\]$_DFF_P_/SE does not have access point

A probe of the stage's moves on the routed database found that nothing
around the pin changes. The SE net (``net14277``, 17 pins, driven by
``load_slew14278``) has no cell that repair resizes, moves or adds, so its
wires are kept, and no cell within a micron of the flop moves. The pin spans
the cell on M2 and has an M1 shape at each end (x = 211.46 to 211.56 um and
212.45 to 212.50 um). In the probe the hold repair adds 885 delay cells,
although ``RSZ-0032`` reports 5 hold buffers. The detailed route after the repair
also routes every net again, not only the 3,157 touched ones: its first
pass ends with 24,230 violations, against 23,208 in the route stage's first
pass.

The router's message comes from a routing window that holds a pin whose
access points all lie outside it. The repair stage had routed the touched
nets globally without the global-route stage's layer adjustments and macro
extension, and without ``pin_access`` before that route. ``13c88a4`` sets
both in the repair stage, and runs ``pin_access`` after legalization,
before the incremental global route. A probe of the same moves with both
changes finished its first pass without the error. The probe does not show
which of the two changes mends it, and the mechanism is not proved.

The slice's repair stage changes with it. The slice was built again from
its route stage with ``13c88a4`` in a separate build folder. Its LEF and
its three Liberty views are byte for byte those of the main build, so the
top's stages keep their stamps. Its GDS differs, and its route ends with 805
violations against 823. Its whole sign-off run is given below. The top of
this record was built on, and its GDS merges, the slice of the earlier
repair stage. After these runs the build folder took the new slice.

The stage
---------

``make top-final`` ran the stage and the final stage at eight threads on
cores 0 to 7 (15:15 to 16:15).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
   * - before repair, extracted
     - -135.8
     - -42.5, 1,037 endpoints
     -
   * - hold repair
     -
     - -3.2 (the repair's own estimate)
     - 864 delay cells (``RSZ-0032`` reports 29)
   * - setup repair
     - -116.9 (its own estimate)
     -
     - 157 cells resized (133 VT swaps), 17 pin swaps
   * - detailed route, seven passes
     -
     -
     - 3,157 nets touched; 33,133 violations after the first pass, 739
       after the last (824 in the route stage); 805,342 um
   * - signoff's whole run on the final database
     - -150.2 (65 endpoints, TNS -1.166 ns)
     - -2.7 (3 endpoints)
     - port skew 59.8 ps, 397 pins over the slew limit

The final stage's own summary reads +84.5 ps setup and -47.4 ps hold, the
latter on the scan link from ``u_reg_block.arm_geom[3]`` to
``u_reg_block.read_wait[1]/SI``. Signoff's shift run at FF gives that link
+101.7 ps. The cause is in the next section, and the final stage's figures
are not used.

Extraction that no scene reads
------------------------------

A probe of the final stage's session on the top's final database found
74,059 drivers without parasitics after ``extract_parasitics``, which
annotates the extraction's own corner and not the timing scenes. Its
worst setup, +84.5 ps, is therefore timed on pins alone. With the route
stage's SPEF read per corner in the same session, 1,745 drivers stay
unannotated (the SPEF is older than the netlist) and setup reads -118.4
ps. The repair stage reads that SPEF per corner and is not affected.

The slice's view stage extracted the same way. A probe on the main build's
slice (``10d6ed6``) found 31,877 drivers unannotated, and the slow view it
wrote is byte for byte the view in use. That is why the slice of the new
repair stage gave the same views. With the extraction written and read back
for the corner, the largest values of the output arcs grow by up to 176 ps
(``rd_data[43]``, 536.9 to 713.2), and a few input constraints shrink by up
to 18 ps. The top's flow and its sign-off run time the slices by the views
as given, so every path through a slice pin above rests on slice arcs
without wires. Flat timing, which reads each level's netlist and SPEF, is
the check that sees them.

``5098a85`` writes each corner's SPEF and reads it back in the view stage
and in the final stage. The new views change the inputs of the top's
floorplan stage, so the top runs again from there on the next make. That
run did not fit in this session.

In the separate build, ``make slice-final`` at ``5098a85`` reran the final
and view stages of the slice of the new repair stage. Its final summary now
reads -0.7 ps setup, as signoff does, and +10.0 ps hold. Each view session
leaves 219 drivers unannotated. Against the views in use, the slow view's
output arcs grow by up to 176 ps (``rd_data[43]``) and the fast view's by
up to 99 ps (``scan_out[0]``), and input constraints shrink by up to 30 ps.
Since ``8e1cad6`` the view stage reads the final stage's SPEF instead of
extracting again in each corner's session. Run in the main build, that
gave the same views byte for byte.

.. image:: tbr_slice_route_repair.png
   :alt: tbr_slice routed with the repair stage of 13c88a4, four banks over the logic band

The slice routed with the repair stage of ``13c88a4`` (the final stage's
own picture, reduced to 64 colours).

``signoff run signoff/tbr_top.toml --only slack`` on the same routed top,
with those views in place of the ones in use (``-D slice_views=...``),
shows what the wire-less views hid:

.. list-table::
   :header-rows: 1

   * - Item
     - views in use
     - views of ``5098a85``
   * - setup at SS, func
     - -150.2 ps, 65 endpoints
     - the same
   * - output setup at SS, func
     - passes
     - -122.1 ps, 6 endpoints (``u_slice3/scan_out[1]`` to ``scan_out[17]``)
   * - hold at FF, func and shift
     - -2.7 ps, 3 endpoints
     - -11.4 ps, 89 endpoints (``dec0_data[84]`` to ``u_slice0/dec_data[84]``)

The new misses sit on the slices' scan outputs and decoder inputs, as
flat timing already showed (-18.7 ps hold at the decoder inputs).

Sign-off
--------

``signoff run signoff/tbr_top.toml -j 8 --record`` (16:33 to 17:38) ended
in SIGNOFF FAIL: 18 checks passed, 4 failed and 8 are open. Against the run
of ``6d09b59``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``6d09b59``
     - ``13c88a4``
   * - setup at SS, func
     - -146.8 ps, 546 endpoints
     - -150.2 ps, 65 endpoints (TNS -1.166 ns)
   * - hold at FF, func and shift
     - -47.1 ps, 241 endpoints
     - -2.7 ps, 3 endpoints
   * - router violations
     - 16,129
     - 725 (718 at x = 169 to 202 um, y = 168 to 182 um)
   * - routing shorts
     - 5,639
     - 261
   * - DRC faults, judged rules
     - 2,312 in 14 rules
     - 135 in 7 rules, in the 240 of 1,200 windows drawn
   * - LVS shorts
     - 57
     - 81
   * - port skew at SS
     - 166.3 ps
     - 59.8 ps (3 of 452 port registers)
   * - clock slew at TT
     - 176.8 ps
     - 138.1 ps (52 of 17,709 pins)
   * - pins over the slew limit at SS
     - 545
     - 397, worst ``_72261_/B`` 0.914 ns
   * - static IR drop
     - VSS 3.79%, VDD 3.64%
     - VDD 5.40% at ``u_slice1``, VSS 5.12% at ``u_slice0``

The setup misses are ``u_queue.count[5]`` into both queue SRAMs' write data
(18 endpoints), the W register ``u_gather.axi_wdata`` (16),
``u_axi_resp.burst`` (11), ``u_reg_block.acc_rdata`` (7),
``u_desc_push.desc_data`` (6) and four others. The repair stage resizes
only, so it cannot shorten these paths. Nor does it repair slew after its
full detailed route, which leaves the 397 pins over the limit.

The worst path shows both at once. The queue's write-data select is built
at x = 120 um (``_72260_``, ``place8927``), while the even queue SRAM
stands at x = 345 um. One ``BUFx24`` drives the 215 um wire to ``_72261_``
beside the SRAM, whose input then sees 0.914 ns of slew, the worst slew pin
of the run, and the gate takes 355 ps:

.. code-block:: text

     1   63.2685    0.0183    0.0300    1.1315 ^ place8927/Y (BUFx24_ASAP7_75t_SL)
     1    2.3563    0.0525    0.3549    1.4864 ^ _72261_/Y (OA21x2_ASAP7_75t_SL)
                                        1.5200   data arrival time
                                       -0.1502   slack (VIOLATED)

Buffering that wire after the route, or placing the select beside the
queue SRAMs, is the next change to try. Neither was run.

The IR analysis gives each slice 47.8 mW and the top 242.5 mW in all. The
worst drop now lies inside a slice's footprint, where that power enters the
top's grid, not at the queue SRAM. This was not looked into further.

Four checks failed outright:

* size: 45,061 cells in the top's synthesized netlist, buffers and ties
  aside, against at most 45,000. The count was 44,880 on ``347dd46``; the
  RTL changes since then (``34f3d12``, ``62c369b``) were not measured one
  by one.
* crossings: 16 crossings from ``scan_in`` to the slices' scan inputs have
  no entry. The functional SDC leaves the scan inputs out of setup, so the
  check takes them as asynchronous. A ``static`` entry with its reason was
  added after the run (see below).
* structure and record: pending rows that nothing fails under any longer.
  Both rows were removed after the run.

The levels check is open because the slice's whole run in the same build
folder is OPEN.

Run after the whole run: ``signoff run signoff/tbr_top.toml --only
crossings,structure`` with the new entry, and the project's own checks on
this top:

* ``make scan-shift-top``: SCAN SHIFT PASS, 20 chains, 40,245 flops,
  6,132 shift cycles, on the routed top with four routed slice netlists.
* ``make scan-shift-slice`` on the main build's routed slice: SCAN SHIFT
  PASS, 4 chains, 5,634 flops. ``make fourstate``: FOURSTATE PASS for both
  levels on the RTL of ``44abb30``.
* ``make layout-figures-top``: LAYOUT FIGURES FAIL, 3 of 18 items, all
  three on IR drop (5.404% against 2.25% at the top, 6.615% added against
  3%). Channels 11.934 um, M7 blockages 33.54%, no signal wire in a stripe
  (one clock net on ``6d09b59``) and SLVT 6.4% pass. Register skew is
  191.7 ps (insertion 530.0 to 721.8 ps), the four slice clock pins are
  within 45.3 ps and the four SRAMs within 52.7 ps.
* ``make flat-timing`` on signoff's netlists and SPEF of both levels: func
  SS setup -150.2 ps (80 endpoints, TNS -1.803 ns), func and shift FF hold
  -18.7 ps (168 endpoints), shift SS setup +372.8 ps. The worst hold path
  runs from ``dec0_data[26]`` into ``u_slice0/u_classifier.entry[0][56]``,
  a path that the top's own run times through the slice's Liberty view.

The slice with the new repair stage
-----------------------------------

``signoff run signoff/tbr_slice.toml -j 6`` on that build (no
``--record``; its figures lie within 2% of the recorded ones) ended in
SIGNOFF FAIL: setup at SS misses by 0.7 ps on one endpoint
(``u_store.cmd_pending`` to the clock gate enable of
``u_readout.g_pointer[2]``), against +2.4 ps on ``10d6ed6``. Hold is
+4.8 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - main build (``10d6ed6`` scripts)
     - repair stage of ``13c88a4``
   * - setup at SS
     - +2.4 ps
     - -0.7 ps, 1 endpoint
   * - router violations (signoff)
     - 821
     - 803
   * - DRC faults, judged rules
     - 106
     - 90
   * - LVS shorts
     - 12
     - 16
   * - IR drop, VSS and VDD
     - 1.211%, 0.949%
     - 1.211%, 0.949%
   * - mutants caught
     - 25 of 30
     - 25 of 30

Every other check passes in both. The full detailed route in the repair
stage moves setup by a few picoseconds either way, and this run lands just
under zero.

Not run
-------

The top's GDS and its levels check rest on the slice of the earlier repair
stage. The top was not rebuilt on the new slice or its mended views. The
top's DRC ran on the 240 windows that signoff draws by default. Nothing
in this record was run on the ECO revisions.

.. image:: tbr_top_route.png
   :alt: tbr_top routed at 13c88a4, four slices under the north strip

The routed top of ``13c88a4`` (the final stage's own picture).

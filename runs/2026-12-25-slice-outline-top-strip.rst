Slice outline, slot-table supply and the top's north strip
==========================================================

The slice of ``f1064f0`` missed its die-area goal (17,517 against
16,950 um2), slew on one routed net and its IR share at the slot table. The
top of ``b96b4f6`` overflowed global route. This record covers the changes
made for each and the runs that judged them.

Slot-table supply
-----------------

Sign-off's IR check put the slice's worst drop on the slot table itself
(``u_slots.u_table.u_macro``, VSS 8.48 mV, 1.21%), while no standard cell
dropped more than 4.25 mV (0.61%). Sign-off gives the table 3.82 mW. Its
supply pins are eight M4 rails 0.096 um wide, fed by M5 straps at 2.7 um
and, through those, by one M6 strap of each net.

A PDNSim probe on the grid database of the slice at 151.2 um, with power on
the SRAMs only (1 mW on the table, 6 mW on each bank), measured the table's
own drop on VSS for each grid:

.. list-table::
   :header-rows: 1

   * - Table grid
     - Table at y (um)
     - VSS drop per mW
     - VDD drop per mW
   * - M5 at 2.7 um (as built before)
     - 45.52
     - 2.05 mV
     - not run
   * - M5 at 1.08 um
     - 45.52
     - 1.19 mV
     - not run
   * - M5 at 0.756 um
     - 45.52
     - 0.93 mV
     - not run
   * - M5 at 2.7 um
     - 44.55
     - 1.49 mV
     - 1.79 mV
   * - M5 at 0.756 um, first strap 0.94 um from the pin edge
     - 44.55
     - 0.73 mV
     - 0.82 mV
   * - same
     - 44.44
     - 0.76 mV
     - 1.05 mV

At y = 44.55 um two whole VSS straps of M6 cross the table and the second
VDD strap overlaps its top edge. At 44.44 um the grid builder also reported
18 ``PDN-0110`` warnings (no M5 to M6 via). ``913a6c9`` gives the table a
macro grid of its own with M5 straps at 0.756 um, keeps the first strap
0.94 um from its pin edge as before, and lowers the table onto a row, then
a row at a time, until two whole VSS straps cross it (44.55 um).

The slice
---------

``make slice-final`` on cores 0 to 7 (eight threads) ran from the floorplan
to the views in 87 minutes (12:01 to 13:28 UTC) on the flow of ``2762f90``
(the commit of the repair stage's slew repair, whose scripts ran from the
working tree before it was committed). Synthesis was unchanged from
``f1064f0``.

.. code-block:: text

   2_floorplan  die 112.05 x 151.2 um, core 109.89 um wide
                slot table at 34.83 44.550, R0
   5_place      utilization 42.2% (4500 um2 of cells over 16378 um2 of core less 5706 um2 of macros)
   7_cts        worst max slack at slow: -0.4 ps    worst min slack at fast: 11.6 ps
                pins over their slew limit: 0 (clock pins limited to 60 ps)
   8_grt        worst max slack at slow: 0.3 ps     worst min slack at fast: 12.0 ps
   9_route      [INFO DRT-0199]   Number of violations = 689.
   9_repair     before repair, worst max slack at slow: -10.2 ps
                [INFO RSZ-0034] Found 7 slew violations.
                [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
                [INFO RSZ-0032] Inserted 44 hold buffers.
                [INFO RSZ-0034] Found 2 slew violations.
                routing 171 nets again
                [INFO DRT-0199]   Number of violations = 732.
   10_final     worst max slack at slow: -1.1 ps    worst min slack at fast: 11.4 ps

.. figure:: tbr_slice_route_outline.png

   The routed slice of ``2762f90``, 112.05 by 151.2 um.

The final stage's electrical report lists no violator. The repair stage's
setup repair ended at +0.57 ps on the route's parasitics, and the route of
its 171 touched nets cost 1.7 ps on two endpoints, so setup misses by
1.1 ps. The next layout of the slice needs setup margin in the repair stage
or a scripted ECO after it. Neither was done here, because the top was
already being laid out on these views.

A whole sign-off run with ``--record`` on cores 0 to 3 (``-j 4``, 13:35 to
14:50 UTC) gave SIGNOFF FAIL with 20 passing groups:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row tbr_slice:electrical: remove the row
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.00112 ns (at least 0), u_classifier.entry[1][12]$_DFFE_PP_/QN to
           u_packer.rotated[83]$_DFF_P_/D; 2 of 11883 endpoints miss, by 0.001896 ns in all
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.095566 ns (at most 0.05),
           u_ring.bank_wdata[109]$_SDFFE_PN0P_/CLK at 0.3946, mean 0.299; 31 of 672 port registers over
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row tbr_slice:ir: remove the row
   FAIL  goals        1 of 2 items passed
           fail pending/*: nothing fails under the pending row tbr_slice:goals: remove the row
   OPEN  routing      4 of 19 items passed   (736 markers, at the slot table's pin edge)
   OPEN  drc          3 of 8 items passed
   OPEN  lvs          6 of 7 items passed    (5 shorts)
   PASS  mutants      2 of 2 items passed    (all 26 of 30, control 18 of 20)
   figures: ... die_area_um2=16942 ... power_mw=48.257 ... setup_slack_ns=-0.00112 hold_slack_ns=0.011378

Slew, the IR share and the die-area goal now pass, so their pending rows
are removed. The IR check reads 0.505% (3.53 mV), against 1.2116% on the
slice of ``f1064f0``. The shorts fell from 14 to 5 and the routing markers
from 869 to 736, all still at the slot table's pin edge. Two failures are
new. Setup misses by 1.1 ps, as the final stage showed. Port skew at SS is
95.6 ps against 50 ps, on 31 of the 672 registers of port paths, led by the
ring's write-data registers, where the slice of ``f1064f0`` passed. The
project's layout figures agree: register skew is 130.1 ps (insertion 289.8
to 420.0 ps), against 85.0 ps on ``f1064f0``. A probe of the final
database with its SPEF at SS found 40 register clock pins later than 380 ps.
The worst hang on one leaf buffer, ``clkbuf_leaf_59_core_clk_regs``
(BUFx8 at 85.3, 143.1 um), whose 20 sinks lie within 17 by 11 um of it but
whose driver, ``clkbuf_4_15__f_core_clk_regs``, stands at 61.5, 126.6 um,
41 um away. Its stage takes 130.7 ps against about 40 ps for the stages
above it. The tree stage pulls a leaf buffer to the mean of its registers
when it stands more than 20 um from them (50 leaves on this slice), which
leaves its input wire long. Two trials of the slice's tree stage, in a
build folder of their own at four threads, added ``repair_clock_nets``
after that pull. With its default maximum wire length (173 um) it changed
nothing (hold skew -164.7 ps, as in the layout). With 25 um it inserted 301
buffers in 134 clock nets, and the hold skew grew to -227.0 ps with
insertion up to 546.7 ps, so neither was kept. A fix has to place the
pulled leaf's driver as well, or limit the pull. The bench sequences of ``0dee1b6`` and ``3a0d92f`` catch control
mutants 110 and 96, so the control draw rose from 16 to 18 of 20.

The project's own checks on this slice: ``make scan-shift-slice`` passed (4
chains, 5,634 flops, 0 mismatches), ``make fourstate`` passed on both
levels, and ``make layout-figures-slice`` passed with utilization 46.3%
(4,946 of 10,672 um2), SLVT 7.7% and IR 0.505%.

The top's north strip
---------------------

Trials of the top ran on the slice of this session at 151.2 um, with the
abstract the grid stage writes and the Liberty views of ``f1064f0``, each
in a build folder of its own, from synthesis or from the floorplan to the
first global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed (setup, hold)
     - Tree (setup, hold, hold buffers)
     - Global route overflow after ten iterations
   * - 70 um strip, 130 um channel (11:55 UTC, cores 8 to 11)
     - +1.7 ps, -24.1 ps
     - -1.0 ps, -71.7 ps, 4,616
     - 4,721 (M6 3,090, M4 994, M2 519), 1,087 mm of wire
   * - 73 um strip (13:01 UTC, cores 8 to 11)
     - +1.8 ps, -24.0 ps
     - -11.6 ps, -115.5 ps, 5,580
     - 89 (M4 52, M5 20, M3 14, M6 3), 978 mm of wire

Two more trials, the queue SRAMs moved to the east end of the strip with
the descriptor pins east of the east staging SRAM, at 70 um and at 73 um,
were stopped at placement and at the tree to give their cores to the top's
layout, so they decided nothing.

At 70 um the congestion report put 4,014 of its 4,055 overflowing gcells at
x = 300 to 345 um, over the east staging SRAM and the 20 um scheduler
channel east of it, from y = 150 to 229 um. The nets listed there are
slice 3's gather beat buffers and their clock-gate clocks, the odd staging
SRAM's write data (``u_gather.ram_wdata[1]``), the cfg bus, the AXI
write's staging reads and the verdict records. At 73 um the overflow is
scattered over the slice channels and the south strip, none of it in the
north strip. The 130 um trial of ``b96b4f6`` overflowed by 183 at 70 um,
with the slice 156.33 um tall and the scan outputs still timed for setup in
the functional mode, so at 70 um the strip sits at its limit and small
changes of placement decide whether it routes. ``32141e9`` sets the strip to 73 um (270 rows), the most
that keeps the die (493.51 x 232.74 um, 114,859 um2) within its goal.

Slice mutants
-------------

Sign-off's mutants check of the slice on the bench of ``3705c73`` left
survivors 0, 12, 13 and 18 of the main draw and 90, 96, 107 and 110 of the
control draw. Each was applied by hand to slice 0 of a scratch copy of the
RTL, in the form that sign-off's mutated netlist gives (its loops are
unrolled, so 96 and 110 act on context 3 only, 90 on context 0 and 0 on
slot 11), and every run of that bench passed with each. Two got new bench
sequences inside existing runs, since the bench has its twelve runs:
``0dee1b6`` fails a CB below r - 1 in a retransmission on every context of
every slice (catches 110), and ``3a0d92f`` sends a first beat right behind
a single-beat TB on every context (catches 96). Each fails with its mutant
and passes without it at seeds 1 to 4. For the other six, reading the RTL
found no legal input that makes a port of the top differ:

* 13 (bank 3's write enable stuck at 1): a read also writes the held write
  data into the word read, the macro returns the old word, and every word
  that a later CB reads on that page is written again first.
* 0 (slot 11's constant in the abort sweep): ``good[s]`` matters only with
  ``in_use[s]``, which the abort's page sweep clears, and a table write
  clears ``good[s]`` when it sets ``in_use[s]`` again.
* 18 (``read_valid`` always 1): the top samples a slice's register read
  data only in the cycle of its own read, when both designs agree.
* 12, 90 and 107 (reset values of the residue, ``eligible`` and one
  context's CRC state): each is written before it is read after a reset of
  at least four cycles.

These are conclusions from reading, not proofs. The bench also does not
catch an abort that clears the good bits of another context's slots (tried
as a hand change that divides by 8 instead of by the slots per context),
which is a weakness of the bench, though not a drawn mutant.

The top
-------

``make top-final`` started at 13:58 UTC on the views of the slice of
``2762f90``, at ten threads on cores 5 to 14, with the 73 um strip of
``32141e9``. Its first stages:

.. code-block:: text

   1_synth   50,370 cells
   5_place   worst max slack at slow: 3.3 ps     worst min slack at fast: -26.2 ps
             north strip utilization 33.7% (10759 um2 of cells over 35756 um2 less 3835 um2 of SRAMs)
   7_cts     worst max slack at slow: 0.9 ps     worst min slack at fast: -45.1 ps
             [INFO RSZ-0032] Inserted 3838 hold buffers.
             pins over their slew limit: 18 (clock pins limited to 60 ps)
   8_grt     Total ... 4 /  5 / 82   (M4 48, M5 16, M3 13, M6 4, M2 1)

Global route thus confirms the trial (82 against 89). The global-route
stage then repaired 73 slew violations, setup (997 endpoints, from
-88.6 ps to -41.9 ps on global-route parasitics) and hold (88 delay cells),
and routed the moved nets again:

.. code-block:: text

   8_grt     worst max slack at slow: -76.6 ps, total negative -2252.2 ps
             worst min slack at fast: -7.2 ps, total negative -27.8 ps
             Total wirelength: 979287 um

The worst setup paths after the stage:

.. code-block:: text

   -76.65  u_gather.g_slice[0].u_slice.head_sel[0]  to the even staging SRAM's pins
   -41.91  dec3_valid to u_slice3 (also dec1 -40.3, dec2 -40.0, dec0 -25.6)
   -27.07  axi_wready to u_gather.axi_wdata[80]  (the W register's load enable)
   -20.20  u_axi_write.order_rptr[1] to the odd staging SRAM's pins

These are the top's timing work after this layout: the slice-0 write select
into the even staging SRAM, the decoder valid into each slice, the W
register's load from ``axi_wready`` across 256 flops, and the staging read
select.

The layout then ran to GDS, 13:58 to 17:09 UTC in all:

.. code-block:: text

   9_route   [INFO DRT-0199]   Number of violations = 472.     (seventh pass)
             [INFO ANT-0002] Found 0 net violations.
   9_repair  before repair, worst max slack at slow: -88.0 ps
             before repair, worst min slack at fast: -22.8 ps
             [INFO RSZ-0038] Inserted 233 buffers in 211 nets.
             [INFO RSZ-0032] Inserted 746 hold buffers.
             setup repair (sizing and pin swaps) final WNS -43.039 ps, u_slice2/dec_valid
             [INFO RSZ-0034] Found 53 slew violations.   (second call, none repaired)
             routing 3335 nets again
             [INFO DRT-0199]   Number of violations = 115.
   10_final  worst max slack at slow: -73.7 ps, total negative -9773.7 ps
             worst min slack at fast: -5.1 ps, total negative -15.3 ps

The first global route with so little overflow gave the top its cleanest
detailed route so far: 472 violations after the route stage and 115 after
the repair stage's route, against 739 on ``13c88a4``. Timing did not
follow. The repair stage ended at -43.0 ps on the route's parasitics, and
the route of its 3,335 touched nets took it to -73.7 ps (TNS -9.77 ns),
led by ``u_axi_write.order_rptr[0]`` into the odd staging SRAM's pins. The
final stage's electrical report lists 135 pins over 0.32 ns, up to
0.532 ns. The second slew repair found 53 nets and changed none of them,
and the new route made the rest. Both need their own fix in the next
layout: the staging read select and the other paths above in RTL or
placement, and a slew repair that can act on the top's routed nets.

The project's own checks on this top: ``make scan-shift-top`` with the
slices as chain models of their traced lengths passed (20 chains, 40,864
flops, 0 mismatches), and ``make flat-timing`` on both levels' final
netlists and signoff's SPEF failed as the layout does:

.. code-block:: text

   FLAT func SS setup FAIL: worst -73.7 ps, total -8475.8 ps, 239 endpoints failing: negative setup slack
   FLAT func FF hold FAIL: worst -6.5 ps, total -94.9 ps, 46 endpoints failing: negative hold slack
   FLAT shift SS setup PASS: worst 485.2 ps, total 0.0 ps, 0 endpoints failing
   FLAT shift FF hold FAIL: worst -6.5 ps, total -94.9 ps, 46 endpoints failing: negative hold slack

A whole sign-off run of this top with ``--record`` on cores 0 to 12
(``-j 12``, 17:21 to 18:07 UTC), with the slice's run of this session in
the same build folder, gave SIGNOFF FAIL with 20 passing groups:

.. code-block:: text

   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.073724 ns (at least 0), u_axi_write.order_rptr[0]$_SDFFE_PN0P_/QN to
           u_gather.u_staging_odd.u_macro/wd_in[169]; 239 of 38271 endpoints miss, by 8.476 ns in all
           fail hold/func/SS: -0.020418 ns (at least 0), scan_in[1] to
           u_gather.g_slice[1].u_slice.g_parity[0].g_beat[1].high_word[116]$_DFF_P_/SI; 2 of 38289 endpoints miss
   OPEN  electrical   7 of 13 items passed   (slew: 135 pins over at SS, worst _77245_/B 0.5321 ns)
   OPEN  clocks       14 of 16 items passed  (clock slew 222.15 ps at TT on 39 of 18328 pins; port skew passes)
   OPEN  ir           0 of 2 items passed    (VDD 5.5147 %, VSS 5.1484 %, at most 2.25)
   OPEN  routing      3 of 20 items passed   (114 markers, 31 shorts)
   OPEN  drc          3 of 7 items passed    (M4.AUX.3 2, M4.S.1 6, M4.S.2 4, V4.S.1-2-3 1)
   OPEN  lvs          6 of 7 items passed    (18 shorts)
   OPEN  levels       0 of 1 items passed    (the slice's run says FAIL)
   FAIL  goals        3 of 4 items passed
           fail pending/*: nothing fails under the pending row tbr_top:goals: remove the row
   PASS  mutants      2 of 2 items passed    (all 28 of 30, control 16 of 20)
   figures: ... die_area_um2=1.1486e+05 ... power_mw=246.63 ... setup_slack_ns=-0.073724 hold_slack_ns=-0.020418

The die-area goal passes, so its pending row is removed. The routing
markers, DRC faults and LVS shorts fell to 114, 13 and 18 (725, 135 and 81
on ``13c88a4``) and lie mostly at x = 163 to 175 um, y = 165 to 178 um,
below the west staging SRAM. ``make layout-figures-top`` passes the
channels (11.934 um), the M7 blockages (33.54%, no signal wire in a
stripe) and SLVT (6.2%), reports register skew of 220.9 ps (insertion 540.3
to 761.1 ps) and fails the IR split (5.515% against 2.25%, 6.019% added
against 3%).

.. figure:: tbr_top_route_strip.png

   The routed top of ``32141e9`` on the slice of ``2762f90``: the four
   slices under the 73 um north strip, with the M7 blockage stripes.

Hold after the tree
-------------------

Every top tree of this session leaves hold misses after its repair (-45.1 ps
with 3,838 delay cells in the layout above, -71.7 ps with 4,616 in the 70 um
trial). The worst path of the 70 um trial shows the cause:

.. code-block:: text

   launch  u_gather.g_half[1].g_entry[1].data[18]   clock at 277.9 ps
           core_clk_root_delay_1 .. clkbuf_1_0_1_core_clk, delaybuf_51, clkbuf_leaf_21,
           u_gather.g_half[1].g_entry[1].u_gate.u_icg/GCLK at 217.4 ps, three buffers below it
   capture u_gather.axi_wdata[12]/SI                 clock at 409.9 ps
           core_clk_root_delay_1, delaybuf_52 .. delaybuf_57, clkbuf_regs_0 .. clkbuf_leaf_147
   slack   -71.71 ps

The tree builder hangs the clock gates on one tree and the ungated
registers on another (``core_clk_regs``), and balances the two with delay
buffers at the root of the register tree (``delaybuf_52`` to ``_57``). The
registers behind the gates then arrive about 130 ps before their ungated
neighbours, and scan links and gather paths between the two groups need
delay cells. The root delay that sets the top's registers after the slices'
clock pins (``core_clk_root_delay_*``) is common to both and does not cause
it.

One change was tried: the tree stage of the layout above again from its
stitched database, in a build folder of its own at four threads on cores 0
to 3, with ``-balance_levels`` added to the tree builder's options. The
builder answered ``[WARNING CTS-0132] -balance_levels is obsolete.``, and
the stage ended exactly as the layout's own at ten threads: 3,838 delay
cells, +0.9 ps setup, -45.1 ps hold. So the option does nothing in this
OpenROAD, and the tree stage gives the same result at four and at ten
threads. A fix would have to set the gated subtrees' delay after the
builder, as the flow already does for the slices' clock pins.

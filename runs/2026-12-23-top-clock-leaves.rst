Top leaf buffers at the staging SRAM, slice pin slews and a full route of the top
=================================================================================

On the global route of ``66c607f`` hold read -113.4 ps at the gather's
``low_word`` registers against +1.5 ps on the tree stage's placement
estimate. A scratch run of the flow's global route (ten iterations) on
that tree measured the 755 worst hold endpoints under both estimates and
split each change into launch clock, data and capture clock. The worst
eight lost their slack almost wholly on the capture side:

.. code-block:: text

   endpoint (u_gather.g_slice[0].u_slice.g_parity[1].g_beat[0].)  place   grt   launch  data  capture
   low_word[69]                                                     9.8  -113.4   -2.6   +3.9   +124.5
   low_word[113]                                                   17.6  -108.6   -4.2   +3.0   +124.9
   low_word[109]                                                   20.3   -96.8   +3.7   +1.0   +121.9

Their leaf net ``clknet_4_1__leaf_..._low_clk`` spans 106 um for seven
pins. The tree builder's branch points for that gated group fell on the
west staging SRAM, and legalization put every leaf buffer of the group at
the SRAM's east edge (x = 223.5 to 227 um), while some of their flops lie
west of the SRAM (x = 131 to 160 um). The leaf nets take the signal
layers, and global route laid this one on M2 (100 um) and M3 (108 um). Of
the tree's 1,625 leaf buffers, 73 lay more than 30 um from the mean of
their registers, most in the gather's ``g_parity[1]`` groups.

The same count on the slice's stitched tree of ``6cf349c`` found 4 of 508
beyond 40 um, the farthest ``u_store.g_record[3]``'s leaf at 62 um, which
is the leaf whose clock slew fails signoff's clock check at TT.

A second finding came from the top's scan input path into slice 3: the
slice's views carry no slew limit on their pins, so the top's repair left
the nets to them unbuffered (704 ps at ``u_slice3/scan_in[3]``). With a
320 ps limit on the whole design, the same tree shows 126 slew misses
against 26, among them ``u_slice3/test_mode`` at 1,146 ps and
``u_slice3/rd_fill[0]`` at 822 ps.

Changes
-------

* ``6d09b59``: ``set_max_transition 320`` on the top's design in both
  modes; ``tbr_pull_clock_leaves`` moves a leaf buffer that lies farther
  than ``TBR_CLOCK_LEAF_REACH`` (top: 20 um) from the mean of its
  registers to that mean, right after the tree is built; the global route
  stage routes the whole design again after its repair, bounded by the
  same iterations, instead of the incremental route that had run 85
  minutes on one core.
* ``a7aec10``: the slice takes the same leaf move. On its stitched
  database the tree stage moves 46 leaf buffers, the worst clock slew at
  SS falls from 96.8 ps to 56.8 ps and the clock pins above 50 ps from 101
  to 5, at +0.4 ps setup, +8.5 ps hold and 775 hold buffers (795 before).
* ``62c369b``: the AXI write response is registered at the port
  (``axi_bvalid`` to ``u_axi_resp.comp_ctx[0]`` read -75.4 ps at the placed
  top), one cycle later into its context. This RTL change is not in the top
  run below.

The top run
-----------

The top was built from synthesis with ``6d09b59`` on the routed slice views
of ``6cf349c`` (the slice rebuilt at ``20129a5`` gave the same LEF and
Liberty views byte for byte), at four threads on cores 8 to 11 up to its
global route stage. The stages after it ran from a checkout of the same
commit at eight threads on cores 0 to 7 (``TOP_THREADS=8 TOP_CPUS=0-7`` on
make's command line), since ``62c369b`` changes the top's RTL.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, FF hold)
     - ``66c607f``
     - ``6d09b59``
   * - placement: setup WNS / TNS, hold, cells
     - -9.8 ps / --, --, 55,687
     - -75.4 ps / -0.315 ns, -7.2 ps, 55,974 (SLVT 7.3%)
   * - tree: setup WNS / TNS, hold, delay cells
     - -90.9 ps / -0.985 ns, +1.5 ps, 9,193
     - -82.7 ps / -2.14 ns, +3.9 ps, 8,279 (106 leaf buffers moved)
   * - clock pins above 50 ps at SS on the tree, worst
     - 594, 148.6 ps
     - 410, 230.9 ps (``u_context.g_bank[0]``'s clock gate)
   * - global route overflow after ten iterations
     - 3,084 (M6 1,976)
     - 5,712 (M2 600, M4 1,147, M6 3,941)
   * - global-route parasitics before repair: setup, hold
     - -91.6 ps (277 endpoints), -113.4 ps (1,292)
     - -203.1 ps (943), -84.6 ps (1,236)
   * - after repair
     - -59.2 ps setup; stopped in hold repair
     - -172.8 ps, +5.0 ps (363 delay cells, 119 buffers)
   * - after the stage's second route
     - --
     - -163.5 ps (TNS -28.0 ns), -56.7 ps (TNS -10.6 ns), 5,873 overflow

The placed setup miss is ``axi_bvalid`` into ``u_axi_resp.comp_ctx``
(-75.4 ps, five endpoints), which ``62c369b`` registers at the port. The
worst after the tree and on global-route parasitics are the scan inputs
into slice 3 (``scan_in[19]`` -78.7 ps on the tree, ``u_slice3/scan_in[0]``
-172.8 ps after repair): with the slew limit their nets are buffered now,
but the 500 ps port budget, the top registers' clock at 583 ps and about
400 um of wire from the west edge leave no time. The hold miss before
repair moved from the gather's leaves to ``u_reg_block.slice_rdata[0]``,
the slices' register read data.

The stage's second route, a full one after ``6d09b59``, undid the repair
(hold +5.0 ps to -56.7 ps), so ``bf13ba8`` goes back to the incremental
route. The overflow rose from 3,084 to 5,712 with the slew repair's
buffers (1,232 in 614 nets at placement) and stays in the same box, x = 150
to 250 um and y = 160 to 240 um, the west staging SRAM's column: M2 to M4
are blocked over the SRAM, so every east-west wire there crosses on M6 or
in the 30 um below it, while M5 and M7 carry 9.8% and 1.3% of their
capacity. The gather's registers for slice 0 lie on both sides of that SRAM
(x = 131 to 232 um).

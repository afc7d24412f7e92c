Slice clock chains and the root delay at the top
================================================

The top's tree stage on e706715 hung each slice's clock pin on a net of the
register tree, and slice 3's pin came 212 ps later than wanted
(2026-12-22-top-tree-arrivals). The build folder was empty again, so both
levels were rebuilt from synthesis with the scripts of ``ac85c11``. The
slice's stages up to global route gave e706715's figures to the digit
(+28.5 ps placed, +0.2 / +8.5 ps after the tree, +1.5 / +12.0 ps after
global route). The top then placed at -32.0 ps, as before.

Chains from the port
--------------------

Each slice pin now gets a chain of BUFx12 from the clock port, one every
50 um, so that its arrival no longer depends on a tap's load. The first
try aimed every chain at the register mean of the bare tree less the
slice's insertion (288 ps) and padded the inner ones:

.. code-block:: text

   registers at 455.5 ps on average at SS, so the slices' pins are wanted at 167.5 ps
   u_slice0 core_clk after 6 buffers over 257.0 um: 257.4 ps at SS
   u_slice1 core_clk after 3 buffers over 133.0 um: 161.9 ps at SS
   u_slice3 core_clk after 6 buffers over 257.2 um: 289.4 ps at SS

A BUFx12 stage costs 31 to 43 ps at SS, and the port itself 35 to 47 ps
once it drives the four chains as well, so the outer chains cannot come
earlier than about 260 ps, and the port's added load also moved the
registers to about 509 ps. The stage now builds the chains first, then adds
BUFx12 delay buffers at the register tree's root until the register mean
less 288 ps reaches the latest chain, and last pads each chain at its pin:

.. code-block:: text

   registers at 509.2 ps on average at SS, latest slice pin at 291.9 ps
   root delay buffer 4: registers at 591.2 ps
   registers at 591.2 ps on average at SS, so the slices' pins are wanted at 303.2 ps
   u_slice0 core_clk with 1 delay buffers: 315.9 ps at SS, 12.7 ps from the target
   u_slice1 core_clk with 5 delay buffers: 312.9 ps at SS, 9.7 ps from the target

Hold buffers outside the fence
------------------------------

Hold repair then found 3,245 endpoints and added 12,368 buffers, and setup
fell from -86.4 ps to -457.8 ps. The worst paths ran from ``dec0_ctx[1]``
into slice 0 through two hold buffers placed at (73.1, 164.7) um, above
slice 0's north edge, while the port and its buffer stand at y = 0.2 and
3.8 um. The south strip is an exclusive region for the decoder ports'
buffers, 49 um2 of cells in 2,416 um2 of rows, so legalization moved every
buffer that repair put there out of it, to the nearest free row north of the
slice. The tree and global route stages now put each hold buffer that lies
in a fenced region into the region's group before legalization, and move a
buffer more than 20 um from the mean of its pins to that mean.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, SS setup / FF hold)
     - e706715, before repair
     - chains, buffers outside the fence
     - ``ac85c11``
   * - Slice pins (ps), wanted
     - 204.1 to 379.9, 167.5
     - 306.4 to 312.0, 303.2
     - 306.4 to 312.0, 303.2
   * - Registers, mean (ps): gated / ungated
     - 494.6 / 454.9
     - 586.7 / 580.6
     - 586.7 / 580.6
   * - Hold endpoints below zero before repair
     - 4,809
     - 1,841 (scratch run before repair)
     - same tree
   * - Hold buffers
     - --
     - 12,368
     - 12,368 (907 of them in the south fence)
   * - Setup WNS / TNS
     - -286.1 ps / -12.1 ns
     - -457.8 ps / -132.7 ns
     - -86.4 ps / -0.757 ns
   * - Hold WNS / TNS
     - -163.2 ps
     - -7.7 ps / -8.6 ps
     - -7.7 ps / -8.6 ps

The worst setup paths left are slice 3's scan outputs to ``scan_out[16]``
and ``scan_out[17]`` (-86.4 and -55.2 ps), shift paths that the flow's SDC
times at the functional clock, then the decoder inputs of slices 0 and 3
(-42.0 ps), which now carry their hold buffers, and ``axi_bvalid``. The two
hold misses are at the odd staging SRAM's write data (-7.7 ps).

Open: the ungated registers spread to 709.6 ps, since one branch of the
register tree (``clkbuf_4_13__f_core_clk_regs``) drives 15 leaf buffers in
the gather channel from 45 to 101 um away, and those leaves give most of the
hold buffers. 288 ps is still the insertion of 1663679's routed slice, not
measured again on this slice.

Global route
------------

``make top-grt`` on this tree, started at 21:00 UTC, ran its 50
congestion iterations without clearing the overflow. It then switched off the
non-default rule of one or two clock nets at a time and started its
iterations again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_gather.g_slice\[0\].u_slice.g_parity\[1\].g_beat\[0\].high_clk
   [INFO GRT-0102] Start extra iteration 1/50

It was stopped at 22:36 UTC. A scratch route of the same tree with 5
iterations and ``-allow_congestion`` did the same, five clock nets in, and
was stopped at 22:47 UTC. The router prints its overflow only when it
ends, so neither run gave a figure. The 12,368 hold buffers add to the
north strip, whose global route overflowed by 189 after ten iterations
without them (2026-12-21-top-strip-height). A third attempt built the tree
with ``-apply_ndr none`` (not committed): the tree stage gave the same
figures, and global route ran 34 of its 50 iterations from 23:01 to 23:47
UTC without ending, slower with each, and was stopped before the session
ended, again without a figure. The next attempt needs fewer hold buffers in
the strip, and a global route whose overflow is read at each iteration.

A scratch tree stage that moved each clock buffer more than 20 um from its
loads to their mean (199 buffers) before the slice chains brought the
ungated registers' latest arrival from 709.6 to 658.0 ps and the hold
misses before repair from 1,841 to 1,742 (total from about -37.9 to
-29.0 ns), but left the slice pins 18.9 ps early to 17.5 ps late. It is not
in the flow.


Top clock tree on the placed slice's views
==========================================

The top's first clock tree was built on the views of the placed slice
(``build/tbr_slice/abstract``), commit ``303e07d``, to try the stitch and
clock tree stages before the routed slice existed. Stitching worked: three
core_clk chains of 5,676 and 5,677 flops and one reg_clk chain of 83 flops.
The tree did not.

::

    4684.28 source latency u_reg_block.cfg_valid[3]$_SDFF_PN0_/CLK ^
   -2045.06 target latency u_slice3/core_clk ^
    2669.22 setup skew

The path from the clock port to ``u_reg_block.cfg_valid[3]`` runs through
more than 200 ``delaybuf_*`` buffers in series, about 21 ps each. The tree
builder put them in to balance the register tree against the macro tree,
which holds the four slices and the 211 clock gates, and the macro tree was
slow because each slice's ``core_clk`` pin reads 1268 fF in the placed view.
That view is written with ideal clocks, so the pin carries every clock sink
of the slice with no buffer in front of them.

The run was stopped during repair, since no repair recovers 2.7 ns of skew.
The top's clock tree is built only on the routed slice's views, whose
``core_clk`` pin is the input of the slice's root buffer. The placed views
still serve the top's placement in CI, where clocks are ideal.

Top: SRAM clock pins hung by their arrival
===========================================

The tree stage hangs each SRAM's clock pin on the register-tree net nearest
to it that drives leaf buffers, so that the SRAM is clocked a stage ahead of
its registers and its 50 ps hold on address and data is covered. At the top
that net's driver lay 18 to 86 um from the pins, and the wire undid the
lead: on the tree of ``a48087a`` (main build, eight threads) the staging
SRAMs' clock pins came at 578.6 ps (even) and 625.3 ps (odd) at SS, against
576.6 ps for the registers on average. Hold repair then put 8,852 delay
cells on 2,623 endpoints, 2,453 of them in the congested box at the west
staging SRAM, and 1,477 in chains ending at the odd staging SRAM's write
data (2026-12-23-top-gather-trials has the same count on ``6d09b59``).

``tbr_lead_sram_clocks`` (``flow/common/clock.tcl``) now moves each SRAM's
clock pin after the tree is built. It takes the mean output arrival of the
leaf buffers at SS less ``TBR_SRAM_CLOCK_LEAD`` as the target, tries the
tree nets whose drivers lie within ``TBR_SRAM_CLOCK_REACH`` of the pin and
arrive up to 150 ps ahead of the target, nearest first (twelve at most),
measures the pin's arrival on each with placement parasitics, and keeps the
best. The top sets 80 ps and 100 um; the slice sets neither and keeps its
taps.

The trial ran the tree stage of the same placed database in a second
checkout with the change, at eight threads on cores 12 to 14:

.. code-block:: text

   u_gather.u_staging_even.u_macro clk on delaynet_20_core_clk at 387.7 ps at SS (440.6 ps before), 377.8 ps wanted, 17 nets tried
   u_gather.u_staging_odd.u_macro clk on net14801 at 365.9 ps at SS (486.6 ps before), 377.1 ps wanted, 7 nets tried
   u_queue.u_queue_even.u_macro clk on delaynet_0_core_clk at 365.9 ps at SS (458.8 ps before), 376.3 ps wanted, 22 nets tried
   u_queue.u_queue_odd.u_macro clk on clknet_2_3_0_core_clk_regs at 371.7 ps at SS (422.3 ps before), 375.4 ps wanted, 28 nets tried

These arrivals are before the root delay buffers, which add about 85 ps
to every pin. The trial's message counted the candidates as tried, while
only the twelve nearest of each are; the committed message gives both.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Taps as before
     - Taps by arrival
   * - hold endpoints before repair
     - 2,623
     - 2,243
   * - hold delay cells, in the gather box
     - 8,852, 2,453
     - 3,886, 964
   * - chains ending at the odd staging SRAM
     - 1,477
     - 355
   * - setup at SS, total negative
     - -15.0 ps, -0.24 ns
     - -34.9 ps, -4.82 ns
   * - hold at FF
     - +4.4 ps
     - -4.2 ps (-7.4 ps total)

The worst setup paths of the trial run from ``axi_wready`` to the enables of
the W register (``u_gather.axi_wdata``), a 500 ps port budget that the
later stages repair; none ends at an SRAM.

Global route of both trees, first route with ten congestion iterations
(before the stage's repair), at eight threads:

.. code-block:: text

   taps as before    Total  6563176  1528591  23.29%  12 / 7 / 3805
   taps by arrival   Total  6563176  1520407  23.17%  12 / 5 / 3836

So the hold cells are not what overflows the gather: 4,966 fewer cells left
the overflow where it was. The placed database routed with 81 overflow
(2026-12-23-top-gather-trials), so the cause lies in what the stitch and
tree stages add besides hold cells, the scan chains and the clock nets,
which has not been measured. The taps by arrival are kept for the smaller
hold repair. Not run: the rest of the trial's global-route stage (its
repair and incremental route), and any later stage with the new taps.

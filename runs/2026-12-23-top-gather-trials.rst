Top: where the gather's congestion comes from
==============================================

The routed top of ``6d09b59`` overflowed global route by 5,712 after ten
iterations, all in the box around the west staging SRAM (x = 150 to 250 um,
y = 160 to 240 um), and detailed routing left 15,641 violations there
(2026-12-23-top-signoff). Two placement trials and one global route of the
placed database were run to find the cause. The trials ran from working
trees of ``21db7bf`` with a trial change to ``flow/top/place.tcl`` that was
not kept, on the routed slice views of ``62c369b``, at three threads on
cores 12 to 14.

Global route without the tree
-----------------------------

Global route of the placed database of ``6d09b59`` (before scan stitching
and the clock tree, with the stage's layer adjustments and ten congestion
iterations, at two threads) against the global-route stage of the same run:

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow
     - M6 overflow
     - Wirelength
   * - placed
     - 81
     - 26
     - 850,065 um
   * - after the tree stage
     - 5,712
     - 3,941
     - 1,050,687 um

The tree stage inserted 8,279 hold delay cells at FF (with a 5 ps margin) on
2,514 endpoints, and 3,855 of them, with 783 clock buffers, lie in the box
(100 by 95 um), against 3,719 flops. Followed through gates to the first
register or macro pin, the chains of the database's 8,469 delay cells end at the odd staging
SRAM's write data (1,795 cells), the W register ``axi_wdata`` (1,121), the
gather's ``in_data`` registers (548) and the outer read pipes' output
registers (487). The staging SRAMs' clock pins came at 638.2 ps (even) and
575.9 ps (odd) at SS, as late as the registers that launch their write data
(588.4 ps on average), where the plan has them a buffer stage ahead. The
SRAMs' clock taps were mended first (2026-12-23-top-sram-clock-lead), which
cut the hold cells by more than half but left the overflow as it was, so
the overflow comes from what the stitch and tree stages add besides hold
cells, not from the floorplan.

Placement trials
----------------

Each trial put a group of the gather's cells into an ``INCLUSIVE`` region
between the staging SRAMs' pin edges for global placement. Unnamed gates
joined the group when at least two thirds of their neighbours were members.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - Channel 50 um, the gather's own cells (2,114) in the region through
       legalization
     - ``DPL-0036`` on 607 cells: the detailed placer keeps other cells out
       of a region
   * - Same group, the region removed after global placement
     - placed at -4.5 ps setup and -7.5 ps hold (56,797 cells); 1,114 nets
       cross the west SRAM's column, against 825 on ``6d09b59``
   * - Channel 120 um, also the four slices' beat registers (4,096 flops)
     - placed at -381.9 ps: the slices' burst records stayed by their
       slices, and ``retire_ptr`` to ``aw_record`` of slice 2 crossed the
       channel

With the gather's own cells held between the SRAMs, the beat registers of
all four slices still stood at x = 179 to 189 um, below the west SRAM's
column, because the channel was full. Neither trial was kept, and the
channel stays at 50 um. The region trial of 2026-12-21
(2026-12-21-top-gather-region) had reached the same end with a 180 um
channel.

Not run: the tree stage and global route of either trial, since the global
route above put the cause after placement.

Top: a 90 um gather channel
===========================

Placed on the slice views of ``10d6ed6``, the top of ``4762a1d`` overflowed
by 9,854 in the first global route of its global-route stage, against 1,265
for the same scripts on the views of ``2f1582a``, and all but 32 of the
9,854 lay in the box around the west staging SRAM (2026-12-24-rebuild). The
two builds differ only in the slice's views, so the cause was looked for in
the placements.

Global route of the stitched database
-------------------------------------

Each stitched database (stage ``6_stitch``, before the clock tree) was
routed globally with the stage's layer adjustments, macro extension and ten
congestion iterations, on one thread and without repair. This route ranks
the two builds as the stage's first route did, so it was used to judge each
change to the floorplan in about five minutes.

.. list-table::
   :header-rows: 1

   * - Placement
     - Channel
     - Overflow (horizontal)
     - W register, mean x
     - W buffer, mean x
   * - ``2f1582a``, slice views of ``2f1582a``
     - 50 um (x = 221.8 to 271.7 um)
     - 320 (307)
     - 225.8 um
     - 210.5 um
   * - ``4762a1d``, slice views of ``10d6ed6``
     - 50 um
     - 6,421 (6,394)
     - 195.0 um
     - 182.9 um
   * - same, W buffer and W register in a region for global placement
     - 50 um
     - 12,802 (12,373)
     - --
     - --
   * - ``26d48dc``, slice views of ``10d6ed6``
     - 90 um (x = 201.7 to 291.8 um)
     - 36 (29)
     - 240.7 um
     - 234.9 um

On ``4762a1d`` the W register (``u_gather.axi_wdata``) and the W buffer
(``u_gather.g_half``, 1,752 flops) were placed with their mean 27 and 39 um
west of the channel's west edge, and a tenth of them west of x = 130 um,
beyond the west SRAM, whose pins face east into the channel. The staging
read data and the W data then crossed that SRAM on M6 alone. The congestion report
names ``u_staging_odd.rdata`` (5,180 gcells), ``u_staging_even.rdata``
(5,072), ``in_data`` (4,868), ``ram_wdata`` (4,084) and ``axi_wdata``
(2,777) among the nets of the overflowing gcells, against 431, 492, 1,086,
274 and 33 on ``2f1582a``.

The region trial repeated the second placement trial of
2026-12-23-top-gather-trials, with the region removed before legalization.
The W side then filled the channel, and the write select of both SRAMs
moved west: the drivers of the odd SRAM's write data spread from x = 157 to
318 um, and the route overflowed by 12,802. It was not kept.

With the channel at 90 um, the W buffer and the W register stay between the
SRAMs' pin edges, and the drivers of the odd SRAM's write data lie at x =
259 to 290 um. Those of the even SRAM's write data still lie west of it (x =
133 to 167 um), and their wires reach its pins over the SRAM, which the route
carries without overflow. Placement ends at +4.3 ps setup and -5.1 ps hold
with ideal clocks (-81.5 ps setup at 50 um), 26.3% utilization.

The placement stage ran at four threads (the flow's default) and the stages
after it at eight, on cores 0 to 7.

.. image:: tbr_top_place_channel.png
   :alt: tbr_top placed with the 90 um gather channel, cell density as a heat map

The placement of ``26d48dc`` (the placement stage's own picture).

Tree, global route and detailed route of 26d48dc
------------------------------------------------

The top of ``26d48dc`` then ran under make (``make top-final``, eight
threads on cores 0 to 7) on the slice views of ``10d6ed6``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - tree (08:22)
     - -93.2, ``u_verdict_fifo.order[28]`` to ``scan_out[2]``
     - -44.3
     - 10,528 hold cells
   * - global route, first route
     - --
     - --
     - 57 overflow (9,854 on ``4762a1d``), 943,012 um
   * - global route, after repair (09:22)
     - -53.6 (TNS -0.289 ns), queue SRAM write data
     - -20.9 (TNS -3.651 ns)
     - setup repair -138.0 to -54.0 ps; hold repair of 3,568 endpoints
       with 476 cells to +5.0 ps before the incremental route
   * - detailed route, six passes (10:17)
     - -135.8 extracted
     - -42.5 extracted
     - 32,071 violations after the first pass, 824 after the sixth;
       805,066 um; no antenna violation

The global-route stage took an hour, against 3 h 15 min on ``2f1582a``.
The 824 router violations lie at x = 150 to 225 um and y = 150 to 200 um,
below the west staging SRAM (400 of them at x = 175 to 200 um, y = 150 to
175 um), where the drivers of the even SRAM's write data stand (x = 133 to
167 um): 293 end-of-line keep-out, 242 shorts and 114 spacing faults, on M2
(346), M4 (209) and M3 (204).

Repair stage
------------

The repair stage did not finish, so the top has no GDS from make:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9493/Y' and net 'net9492' at grid (355395, 184965): found route to 1 pins, expected 4
   [ERROR DRT-1231] Pin u_gather.g_half\[1\].g_entry\[1\].data\[77\]$_DFF_P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Repair stage
     - Outcome
   * - ``26d48dc``
     - ``RSZ-0074`` in the first setup pass (buffer removal or cloning)
   * - ``03287a5``: buffer removal and cloning skipped with rebuffering
     - hold +3.5 ps with 885 cells (1,037 endpoints), setup -135.8 to -116.9 ps
       with 157 cells resized (133 VT swaps) and 17 pin swaps; 3,236 nets
       routed again; ``DRT-1231`` in the first pass
   * - working-tree trial, also ``-match_cell_footprint``
     - the same ``DRT-1231``; not kept
   * - working-tree trial, routes kept on VT-only swaps, nets on swapped
       pins routed again
     - 4,590 nets routed again, the same ``DRT-1231``; not kept

A probe of the repair up to legalization showed that the flop
``u_gather.g_half[1].g_entry[1].data[77]`` does not move (211.248, 180.360
um, MX), so the pin's access is lost by a change around it, not by its own
move. No cell within a micron of it moves or changes master. The hold repair
adds 885 delay cells, although ``RSZ-0032`` reports 5 hold buffers, and none
of them lands within a micron of the flop (``hold20499`` and ``hold27196``,
two rows above it, come from the global-route stage). An earlier reading of
the probe took those two cells for new ones and the count for 5, which the
record of the repair stage's pin access corrects
(2026-12-24-top-repair-access). A probe that padded the new cells by one
site on each side for legalization stopped on the same ``DRT-1231``.
The cause was not found before the session's end.

Not run on this top: the final stage, GDS, signoff's whole run, flat timing,
the scan shift through the routed top and the layout figures.

Top routed to GDS and its first whole sign-off run
==================================================

The top of ``6d09b59`` (runs/2026-12-23-top-clock-leaves.rst for its
placement, tree and global route) was detail-routed in six passes at eight
threads on cores 0 to 7, from 08:55 to 10:13 UTC, on the routed views of
the slice of ``6cf349c``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45113.    (first pass)
   [INFO DRT-0199]   Number of violations = 23540.
   [INFO DRT-0199]   Number of violations = 15641.    (sixth pass)

The flow's repair stage then read -172.1 ps setup and -47.1 ps hold on the
extracted parasitics, found 463 hold endpoints and inserted one buffer,
and stopped in its setup repair:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver rebuffer22771/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_63624_/Y' and net '_35743_'
   at grid (126825, 200925): found route to 1 pins, expected 2

To put every class of violation on the table, the final stage (fill,
netlist, DEF, picture) and the GDS merge with the slice's layout ran by
hand on the detailed route, with ``9_route.odb`` copied as the final
stage's input and the same commands as ``make top-final``. The flow's
extraction of that database read +20.2 ps setup (the SDC's case analysis
on ``scan_en`` in place) and -54.9 ps hold.

``signoff run signoff/tbr_top.toml -j 8`` ran from 10:39 to 11:29 UTC in a
checkout of ``6d09b59`` and gave SIGNOFF FAIL with 18 groups passed
(among them lock, size, placement, design, grid, crossings, equiv,
corners, constrained, exceptions, sdc, coverage, bench, macros, rtl,
gatesim and mutants). The figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -146.8 ps at SS (546 endpoints, 28.35 ns), ``scan_in[17]`` to
       ``u_slice3/scan_in[1]``; hold -47.1 ps at FF (241 endpoints), the
       gather's ``low_word`` registers; shift setup +267.0 ps
   * - electrical
     - 545 pins over 0.32 ns at SS, worst ``u_slice3/test_mode`` 1.301 ns;
       one delay cell at 23.1 fF against 23.04 fF
   * - clocks
     - port skew 166.3 ps at SS (72 of 465), clock slew 176.8 ps at TT (36
       of 17,706 pins)
   * - structure
     - 11 constant outputs not listed (``axi_awaddr[4:0]``,
       ``axi_awlen[7:4]``, ``desc_data[33:32]``)
   * - routing
     - 16,129 router violations, 5,639 shorts, in x = 185 to 230 um,
       y = 165 to 230 um
   * - drc, lvs
     - 2,312 faults of 14 rules; 57 shorts, one of them VDD to VSS
   * - ir
     - VSS 3.790%, VDD 3.637% against 2.25%
   * - power
     - 52.2 mW on the sustained workload, passes
   * - levels, record
     - no slice run in the same folder judged the merged slice GDS; no
       ``--record`` row

The failures of structure, power and parasitics were the configuration's:
the constant outputs are those the interface document fixes, and the
pending rows for power and parasitics had nothing left to hold. The
``[[allow]]`` entries were added afterwards and are not yet seen in a run.

The project's own checks on this top:

* ``make scan-shift-top``: PASS, 20 chains, 40,194 flops, 6,131 shift
  cycles, on the final netlists of both levels.
* ``make layout-figures-top``: channels 11.934 um, M7 blockages 33.54% of
  the width, SLVT 7.4% of 66,058 cells pass; one clock net
  (``clknet_0_u_gather.g_half[1].g_entry[1].entry_clk``) has M7 inside a
  blockage stripe; the IR split fails (slice 1.212%, top 3.790%, 5.002%
  added against 3%); register skew 277.2 ps, insertion 525.0 to 802.1 ps.
* ``make flat-timing`` on both levels' final netlists and signoff's SPEF:
  func SS setup -176.9 ps (551 endpoints), func FF hold -47.1 ps (239),
  shift SS setup +267.0 ps, shift FF hold -47.1 ps.

All but 10 of the 16,129 router violations and all DRC faults but the one
in the grid lie in the gather box that global route overflowed; the LVS
shorts were not located one by one, though the VDD to VSS short runs
through nets that the router shorted there (``_00003_`` at 191.5, 177.5 um).
So the next work is the box's demand, not the router's passes. A scratch build of the current RTL (``bf13ba8``) with the gather
channel widened from 50 to 80 um placed at +1.3 ps and overflowed by 4,318
after ten iterations (M6 1,869, M4 1,469, M2 949), against 5,712 with
50 um on ``6d09b59``: less, not enough.

Not run: the repair stage's own route and repair (it stopped), a second
whole run with the ``[[allow]]`` entries, and a slice run of the views the
top used in the same folder as the top's run.

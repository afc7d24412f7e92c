Slice with its leaf buffers moved to their registers
====================================================

The slice's clock slew miss at TT (75.9 ps on ``6cf349c``) lay on the
leaf of ``u_store.g_record[3]``'s gated tree, whose buffer the tree stage
had left 62 um from the mean of its ten registers. ``a7aec10`` sets
``TBR_CLOCK_LEAF_REACH = 20`` for the slice, so the tree stage moves every
leaf buffer farther than 20 um from its registers to their mean before
legalization (runs/2026-12-23-top-clock-leaves.rst has the diagnosis).

First the slice was built again at ``20129a5`` from an empty tree stage
(the stitch, tree and later stages ran again, since shared scripts had
changed). It repeated ``6cf349c`` to the digit: tree +0.2 / +8.5 ps with
795 hold buffers, final +80.3 / -21.9 ps by the flow's extraction, and
views identical byte for byte to those the top was placed on.

Then ``62c369b`` (which holds ``a7aec10`` and the full route after the
global route stage's repair, since taken back in ``bf13ba8``) was built
from the tree stage in a second checkout, at eight threads on cores 8 to
14, and ``signoff run signoff/tbr_slice.toml -j 7`` ran on it from 09:38
to 10:19 UTC.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``6cf349c``
     - ``62c369b``
   * - tree stage: setup, hold, hold buffers
     - +0.2 ps, +8.5 ps, 795
     - +0.4 ps, +8.5 ps, 775 (46 leaf buffers moved)
   * - global route stage: setup, hold
     - +4.8 ps, +12.0 ps
     - -0.8 ps, -7.7 ps (after its full second route)
   * - router violations: route, repair stage
     - 901, 833
     - 869, 798
   * - signoff setup / hold (SS / FF)
     - +11.5 / +9.6 ps
     - +2.4 / +11.7 ps
   * - clock slew at TT (at most 60 ps)
     - 75.9 ps, fails
     - 54.2 ps, passes
   * - port skew at SS (at most 50 ps)
     - 51.2 ps
     - 69.3 ps (59.6 at TT, 53.6 at FF)
   * - electrical
     - data slew 0.3336 ns on 8 pins, fails
     - passes
   * - LVS shorts
     - 12
     - 14
   * - rtl outputs that differ
     - 3 of 271
     - 7 of 271

Signoff gave SIGNOFF FAIL only because the pending row for the electrical
check no longer had anything to hold, and that row is removed. Routing,
DRC and LVS stay at the slot table's pin edge (x = 34.8 um), the IR drop
at 1.2116% and the mutants at 25 of 30, as before. The port skew grew:
the port registers' mean arrival at SS fell from 293.0 ps to 278.8 ps while
``u_store.read_addr[3]`` stays at 348.1 ps, so that register's leaf is the
next to look at. The project's own checks on this database: layout figures
43.5% utilization, 9.1% SLVT, register skew 87.5 ps (insertion 282.4 to
370.0 ps), IR split FAIL at 1.212%; scan shift PASS (4 chains, 5,622
flops).

``runs/tbr_slice_route_leaves.png`` shows this routed slice. The top run
of the same day was placed on the views of ``6cf349c``, not on these.

Slice rebuilt at a48087a with its whole sign-off run
=====================================================

The slice of ``62c369b`` had taken a full second route in its global-route
stage, which ``bf13ba8`` took back. So the slice was built again in the
main build folder at ``a48087a`` (the slice's scripts as in ``bf13ba8``; the
repair stage's new setting is left unset for the slice). The tree stage's
inputs were unchanged from ``62c369b``, so its database was kept, and global
route, detailed route, repair, final and the views ran again at eight
threads on cores 0 to 7, from 12:35 to 13:44 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``62c369b``
     - ``a48087a``
   * - global route: setup, hold, overflow
     - -0.8 ps, -7.7 ps, 0 (full second route)
     - +1.5 ps, +12.1 ps, 0 (65 hold buffers)
   * - detailed route, six passes
     - 869 violations
     - 781 violations
   * - repair stage: before repair, buffers, violations after its route
     - --
     - +0.9 / +5.5 ps, 30 hold buffers, 76 nets routed again, 744

``signoff run signoff/tbr_slice.toml -j 7`` then ran on cores 8 to 14 from
15:00 to 15:44 UTC and gave SIGNOFF FAIL with 21 groups passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row tbr_slice:clocks: remove the row
   OPEN  routing      4 of 20 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  drc          3 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  rtl          3 of 6 items passed
   OPEN  lvs          6 of 7 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``62c369b``
     - ``a48087a``
   * - setup at SS, hold at FF
     - +2.4 ps, +11.7 ps
     - +5.1 ps, +11.5 ps
   * - port skew at SS (at most 50 ps)
     - 69.3 ps
     - 48.0 ps (``u_store.read_addr[3]`` at 329.1 ps, mean 281.1 ps)
   * - clock slew at TT (at most 60 ps)
     - 54.2 ps
     - 49.4 ps
   * - router markers, LVS shorts
     - 798 (repair stage), 14
     - 742, 11
   * - IR drop VSS / VDD
     - 1.2116% / 0.9491%
     - 1.2114% / 0.9491%
   * - power on the sustained workload
     - --
     - 47.6 mW

The clock group's only failure was the pending row that no longer had a
miss to hold, so the row is removed. The routing, DRC and LVS faults stay at
the slot table's pin edge (x = 34.8 um), the IR drop at the table's centre.
Mutants (25 of 30) and the RTL comparison (3 of 271 outputs, 3,081
registers) are as before. The mean port-register arrival at SS is 281.1 ps,
against the 279 ps that the top's flow now assumes.

The project's own checks on this slice: ``make layout-figures-slice``
fails on the IR split only (1.211% against 0.75%), with utilization 43.5%,
SLVT 9.1% and register skew 82.9 ps; ``make scan-shift-slice`` passes,
4 chains of 5,622 flops in 1,662 shift cycles.

.. image:: tbr_slice_route_rebuild.png
   :alt: the routed slice of a48087a: four banks in two mirrored pairs, the
         slot table, packer and CRC band to the south, the readout band north

Slice sign-off with a buffer at each scan input
===============================================

The build folder was empty, so the slice was built again from synthesis,
with ``flow/common/chains.tcl`` now putting a buffer at each chain's
``scan_in`` pin (``6cf349c``). The flow ran at eight threads on cores 0 to 7.
Placement and the tree gave the figures of ``ac85c11`` to the digit
(+28.5 / -15.6 ps placed, 31,211 cells, 39.9%; +0.2 / +8.5 ps and 795 hold
buffers after the tree). Global route read +4.8 / +12.0 ps with no
overflow, detailed routing stopped after six passes with 901 violations,
the repair stage's route left 833, and the flow's extraction of the final
database read +80.3 ps setup at SS and -21.9 ps hold at FF (01:51 UTC).

``signoff run signoff/tbr_slice.toml -j 8`` then ran to 02:32 UTC and gave
SIGNOFF OPEN with 20 groups passed:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ac85c11``
     - ``6cf349c``
   * - slack
     - +5.0 ps setup, +8.0 ps hold
     - +11.5 ps setup, +9.6 ps hold
   * - electrical
     - fails ``port_buffers`` (``scan_in[2]``); worst data slew 0.303 ns
     - ``port_buffers`` passes; data slew 0.3336 ns at SS on 8 pins
       (``_35288_/C``) against 0.32 ns, in both modes
   * - clocks
     - port skew 49.1 ps, passes; clock slew 145.6 ps at TT (19 pins)
     - port skew 51.2 ps at SS (2 of 670, ``u_store.read_addr[2]`` at
       344.3 ps against a mean of 293.0 ps), fails; clock slew 75.9 ps at TT
       (20 pins, ``u_store.g_record[3].slot[4]``)
   * - routing
     - 15 of 19 items fail, 74 shorts
     - 15 of 19 items fail, 137 M4 shorts, at the table's pin edge
       (x = 34.81 um) and the banks' pin edges (x = 17.8 and 31.8 um)
   * - drc
     - 5 rules, 99 faults at x = 34.8 um
     - the same 5 rules, 99 faults at x = 34.8 um
   * - lvs
     - 12 shorts
     - 12 shorts, one of them ``clknet_4_10__leaf_core_clk_regs`` to bank 1's
       ``ce``
   * - ir
     - VSS 1.2116%, VDD 0.9491%
     - unchanged
   * - mutants, rtl
     - 25 of 30; rtl fails
     - unchanged

The scan input's buffer cleared the one item it was made for. The other
changes are the router's and repair's: the slice's design is the same, but
the chains start at new cells, so placement after the stitch and every stage
after it moved. The data slew and port skew misses are each within 5% of
their bars, and the clock slew miss sits on the leaf of
``u_store.g_record[3]``'s gated tree, whose ten loads lie 40 to 70 um apart
(clock buffer ``clkbuf_3_7__f`` at (30.4, 99.2) um on the tree stage).

Not run: the slice was not rebuilt after ``c151aed``, which changes scripts
that its stages after placement hash; those changes touch the slice only
where a hold buffer's pins average outside its core.

Slice sign-off with the repair margin
=====================================

Commit ``e706715`` repairs slew and capacitance with a 10% margin at every
stage, against the routed slice's data slew of 0.329 to 0.366 ns. The slice
was built from synthesis with the scripts of ``ac85c11``, which also move
far hold buffers to their pins (the slice's tree stage moved five, global
route none). The flow ran at eight threads on cores 0 to 7 and reached its
views at 21:58 UTC: detailed routing stopped after six passes with 838
violations, the repair stage's route left 792, and the flow's own
extraction of the final database read +80.3 ps setup at SS and -27.9 ps
hold at FF. ``runs/tbr_slice_route.png`` shows this routed slice.

``signoff run signoff/tbr_slice.toml -j 8`` then ran from 22:01 to 22:34
UTC and gave SIGNOFF OPEN with 20 groups passed. Against the last whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - ``1663679``
     - ``ac85c11``
   * - slack
     - passes, +9.5 ps setup, +12.0 ps hold
     - passes, +5.0 ps setup, +8.0 ps hold (``scan_in[2]`` to
       ``u_store.fail_page[0][3]`` SI)
   * - electrical
     - data slew 0.329 ns at SS (19 pins), 0.366 ns at FF (45 pins)
     - no slew or capacitance over its bar (worst 0.303 ns at SS); fails
       ``port_buffers``: ``scan_in[2]`` meets a flop's SI with no buffer
   * - clocks
     - port skew 62.5 ps at SS (2 of 670), clock slew 90.9 ps at TT (21 pins)
     - port skew 49.1 ps at SS (mean 291.9 ps), passes; clock slew 145.6 ps at
       TT (19 pins, ``u_store.g_record[3].slot[4]`` CLK), fails
   * - routing
     - 16 of 20 rules fail
     - 15 of 19 items fail (14 rules and 74 shorts), at the table's pin
       edge (x = 34.81 um) and the banks' pin edges (x = 17.8 and 31.8 um)
   * - drc
     - 5 rules, 96 faults in the windows drawn
     - the same 5 rules, 99 faults, all at x = 34.8 um
   * - lvs
     - 13 shorts
     - 12 shorts (``net3890`` to ``net4605`` to ``net4606`` to ``net4607``)
   * - ir
     - VSS 1.2116%, VDD 0.9491%
     - unchanged
   * - mutants, rtl
     - 25 of 30; rtl fails
     - unchanged

The margin did what it was meant for: no data pin is over 0.32 ns at any
corner. Port skew passes as well, with the port registers 291.9 ps after
the clock pin at SS on average, which is the insertion that the top's tree
stage assumes (288 ps).

``scan_in[2]`` has no buffer because ``flow/common/chains.tcl`` joins the
first flop's SI straight to the port's net, after placement has buffered
the ports. Chains 0 and 1 got a buffer from repair, since their wires are
long, and chain 2's did not. The stitch should give each scan input a
buffer of its own. The clock slew of 145.6 ps at TT at one
leaf of the context store was not looked into. Neither was fixed in this
session, and the record check passed on the figures of ``runs/signoff.csv``
without a new ``--record`` run.

Sustained rate over a long window, and the cost of the gather's owned slot
==========================================================================

The bench's ``workload`` run used to measure each slice from 4,000 cycles
after its first beat to 200 cycles before its last, over 12 TBs of 8 CBs, a
window of about 9,000 cycles. A slice's ring holds 15 pages, about 1,000
beats, so over such a window a slice's accepted rate moves by tens of beats
per 1,000 as its ring fills or empties, and the figure swung with the seed:
490 at the default seed, 486 to 492 at seeds 1 to 8.

The run now takes ``+window_cycles``, ``+workload_cbs`` and
``+warmup_cycles``. With a window it keeps feeding TBs to every stream until
the window is covered, checks every byte and descriptor as before, and fails
without a figure if the window is not reached. ``make sustained`` runs it
with TBs of 16 CBs of 1,053 bytes, a 4,000-cycle warm-up and a window of at
least 120,000 cycles at seeds 1 to 12, two at a time, and prints the slowest
slice at the worst seed. The design description gives the same window to
sign-off's workload run, which takes 5.3 s on RTL instead of 0.6 s.

Measurements
------------

Each figure is the slowest slice's beats per 1,000 cycles. All runs pass
their byte and descriptor checks.

.. list-table::
   :header-rows: 1

   * - RTL
     - Short window, seeds 1 to 3
     - 120,000 cycles, seeds 1 to 12
   * - ``f1064f0`` (round-robin write grant, W buffer of 3 beats per SRAM)
     - 490, 490, 490
     - 493.4 to 494.2
   * - owned slot, owner always first (not committed)
     - 456, 454, 456
     - not run
   * - ``d84971d`` (owned slot after three words, W buffer of 3)
     - 486, 487, 481
     - 486.3 to 488.7
   * - ``c0b2942`` (the same, W buffer of 4)
     - 487 at seed 1
     - 490.0 to 492.0

The lines of ``make sustained`` on ``c0b2942``:

.. code-block:: text

   seed  slice 0  slice 1  slice 2  slice 3  slowest  figure  seconds
      5    492.6    492.1    492.6    490.0    490.0     490      5.9
      8    492.8    492.0    492.1    492.0    492.0     491      6.4
   slowest: slice 3 at seed 5, 490.0 beats per 1000 cycles (figure 490) over 129702 cycles
   12 passed, 0 failed

Diagnosis and fix
-----------------

The gather's owned write slot (``d84971d``) keeps a slice's beat buffers
from being overwritten, which memory showed as wrong bytes under a pass
verdict. It gives each slice a write on each staging SRAM once every four
cycles when its request has waited through three of its words. At the
sustained goal the staging SRAMs use about 98% of their slots, so every
owned write that takes the read's SRAM costs the W channel a beat unless
the W buffer holds beats read earlier. With three beats for each SRAM the
long-window rate fell to 486.3 on the worst seed, below the goal of 490.
With four (``c0b2942``), reads run ahead of W through those cycles, and the
worst seed reads 490.0. The fourth beat adds about 600 flops to the top,
which was already over its synthesized-cell limit. Over the old short
window the same RTL reads 487 at seed 1.

Not checked
-----------

The long window was run on RTL only. The reference workload of the same
shape with 255 descriptor credits and B responses 0 to 2 cycles late was
not repeated; the bench keeps 32 credits and answers B at once.

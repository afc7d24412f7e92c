Mutation checks
===============

signoff's mutation check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. Each level has a
draw of its own: the top's over every module, the slice's over the slice's
modules, both with the same top-level bench.

=================================  ========  ============  ===========================
Run                                All (26)  Control (14)  Result
=================================  ========  ============  ===========================
top, first bench, 8 contexts       pass      10 of 20      miss
top, after the third round         25 of 30  pass          miss, on a tree with an
                                                           uncommitted gather change
top, ``e25c96b``                   28 of 30  16 of 20      pass
slice, ``e25c96b``                 22 of 30  16 of 20      miss
slice, with the abort sequences    22 of 30  16 of 20      miss
slice, ``e3bbd7e``                 25 of 30  16 of 20      miss
top, ``e3bbd7e``                   28 of 30  17 of 20      pass
=================================  ========  ============  ===========================

The slice draw's survivors, and what is known of each:

* 0, ``tbr_slot_table.sv`` line 106, a constant bit in the entries that an
  abort frees, and 25, line 92, the sweep's slot in ``in_use``: aborts beside
  live entries of other contexts did not reach them.
* 5, ``tbr_crc_tb.sv`` line 151, bit 21 of context 2's stored TB CRC state
  stuck at 1: context 2 interleaved with context 3 in mid-TB on a passing
  retransmission did not reach it.
* 12, ``tbr_packer_residue.sv`` line 29, a bit of the residue's reset value:
  the residue is masked for a TB's first CB, so the reset value is probably
  never read.
* 13, bank 3's write enable stuck at 1: a read of bank 3 then also writes
  it, after the word has been read.
* 18, ``tbr_context_store.sv`` line 462, the reset of ``read_valid``: the
  stray cycle after reset returns zero, as a real read of address 0 does.
* 23, ``tbr_classifier.sv`` line 584, a bit of context 1's CB count at a CB
  start, and 28, ``tbr_page_alloc.sv`` line 61, the pages doomed at a
  verdict or abort: not yet understood.

Commit ``e3bbd7e`` added stimulus inside the existing runs: CBs cut by the
next CB's first beat, CBs that end early or run past their beat count, a
context holding every slot entry while another is aborted beside it, aborts
during long runs of short CBs, and a retransmission that leaves one page free
while W is held. It caught 23 (a CB cut after two beats hangs the run), 25
(the abort beside a context holding all its slots leaves one of its CBs
undrained) and 28 (a page still tagged with a failed TB's context is swept).
The survivors 0, 5, 12, 13 and 18 were traced to the ports, and none of them
changes what a port shows under the interface document:

* 0: after an abort every slot of the context loses ``in_use``, and only a
  table write sets it again, which also clears ``good``, so the stale bit is
  never read.
* 5: the corrupted bit of the saved state is overwritten in the next cycle,
  and in that cycle the next word takes the running state. It shows only
  with ``scan_en`` at 1, which the bench holds at 0.
* 12: a TB's first CB masks the residue, and every later CB reads only what
  the CB before it in the same TB wrote.
* 13: every ring word is read at most once before it is written again, so
  the extra write changes only bytes under zero strobes, which the interface
  document leaves undefined.
* 18: ``read_addr`` resets to 0 and address 0 reads as zero, so
  ``cfg_rdata`` is the same either way.

signoff's proof did not finish within its time limit for any of them, so
they count as survivors, and the slice draw stays open in signoff/pending at
25 of 30.

Chalumeau-TBR interface
=======================

Chalumeau-TBR takes the hard decisions of four LDPC decoders, reassembles
them into NR downlink transport blocks (TBs), checks their CRCs and writes
them to system memory over AXI4. Software arms each TB through the register
port, and layer 2 learns the outcome from descriptors. This document gives
everything that can be seen at the ports of ``tbr_top`` and of the hardened
slice ``tbr_slice``, and the register map. It is written so that you can
verify the design from it alone.

All ports except the register port are synchronous to ``core_clk``. Widths
below are for the planned ``NUM_CONTEXTS`` of 8.

Terms
-----

A *context* is one TB of one carrier and codeword. Each slice holds
``NUM_CONTEXTS`` contexts, numbered from 0. A context is *armed* by
software for one TB. It stays busy until the TB's data is complete in
memory, or the TB is aborted, and its last verdict descriptor has been
pushed.

Each arm gives the TB's geometry:

=============  ======  =======================================================
Field          Range   Meaning
=============  ======  =======================================================
``C``          1-255   code blocks (CBs) in the TB
``P``          1-1056  payload bytes per CB; the TB's bytes are ``C*P``
``N``          1-66    decoder beats per CB
``crc16``      0-1     the TB CRC is CRC16 (1) or CRC24A (0)
``A``          32 bit  destination byte address of the TB's first byte
``slot``       8 bit   the NR slot of the TB, copied into its descriptors
=============  ======  =======================================================

A TB's payload in memory is its ``C*P`` bytes: the transport block followed
by its own CRC. The CB's CRC24B and filler are removed. For ``C > 1`` every
CB carries a CRC24B in the 3 bytes after its payload; for ``C = 1`` it carries
none (TS 38.212, section 5.2.2). An arm is rejected unless
``16*N >= P + 3`` and ``P >= 32`` for ``C > 1``, and ``16*N >= P`` for
``C = 1``.

Each accepted arm gives the context a new 4-bit *generation*, which counts
up and wraps. The first arm of a context after a core reset gets generation
0.

Bit and byte order
------------------

A decoder beat carries 16 bytes. Byte ``k`` of the beat is
``data[8k+7:8k]``, and the first bit of a byte in the code block's bit order
(``c_r0`` first, TS 38.212, section 5.2.2) is its most significant bit. Beat
``b`` of a CB carries the CB's bytes ``16b`` to ``16b+15``. Byte ``k`` of an
AXI beat is ``axi_wdata[8k+7:8k]`` and is written to address ``addr+k``.

The CRCs are those of TS 38.212, section 5.1: the generator polynomials
gCRC24A (0x864CFB), gCRC24B (0x800063) and gCRC16 (0x1021), with a zero
initial state and no final inversion. A block passes when the CRC computed
over its payload followed by its parity bits is zero.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ====  =================================================
Port               Dir  Bits  Function
=================  ===  ====  =================================================
``core_clk``       in   1     1.0 GHz clock of all logic but the register port
                              front end
``core_rst_n``     in   1     synchronous reset of the ``core_clk`` domain,
                              active low
``reg_clk``        in   1     250 MHz register port clock, asynchronous to
                              ``core_clk``
``reg_rst_n``      in   1     synchronous reset of the ``reg_clk`` domain,
                              active low
``test_mode``      in   1     1 in scan test; it masks both reset inputs so
                              that the local reset registers are loaded by
                              scan alone
``scan_en``        in   1     scan shift enable; it also holds every clock
                              gate open
``scan_in``        in   20    scan chain inputs, ignored while ``scan_en`` is 0
``scan_out``       out  20    scan chain outputs
=================  ===  ====  =================================================

Chains 0 to 2 are the top's ``core_clk`` chains, chain 3 is its ``reg_clk``
chain, and chains ``4s+4`` to ``4s+7`` are the four chains of slice ``s``.
The two reset inputs must be driven in step with their clocks and held
for at least four cycles of their clock. Each level registers them once, so
the ports follow a reset input by one or two cycles.

Decoder streams
~~~~~~~~~~~~~~~

There is one stream for each slice, ``n`` from 0 to 3. A beat is transferred
in a cycle in which ``decN_valid`` and ``decN_ready`` are both 1.

==================  ===  ====  ================================================
Port                Dir  Bits  Function
==================  ===  ====  ================================================
``decN_valid``      in   1     a beat is offered
``decN_ready``      out  1     the slice takes the beat
``decN_data``       in   128   16 bytes of the code block
``decN_ctx``        in   4     context number
``decN_cb``         in   8     CB index within the TB, from 0
``decN_first``      in   1     first beat of a CB
``decN_last``       in   1     last beat of a CB
==================  ===  ====  ================================================

A decoder sends one CB at a time, as ``N`` beats from a beat with
``decN_first`` to a beat with ``decN_last``, all with the same context and CB
index. CBs of different contexts may follow each other in any order, and a
TB's CBs come in index order. ``decN_valid`` need not be held while
``decN_ready`` is 0.

``decN_ready`` is 0 while the ``core_clk`` domain is in reset. Otherwise it
is 1 except in these cases, which hold it low until they clear:

* The beat is the first of a CB that will be written to the ring, and the
  ring has no free page or the context's slot-table entry for that CB is
  still in use by an earlier CB that has not been drained. A CB that reuses
  its context's kept page does not wait for a page. The waiting beat stays
  in the slice's two-entry input register, which takes one more beat before
  ``decN_ready`` falls.
* The packer writes one ring word a cycle. Where a beat completes two words
  (the first beat of a CB whose predecessor left 16 or more bytes in the
  residue) or the TB's tail must be written after its last beat (the residue
  flush), it holds the stream for one or two cycles.
* A bank write is held (the base design never holds one; the
  bank-arbitration change does).
* A CB that ended early (its last beat before the ``N``-th, or cut off by a
  new first beat or an abort) is completed by the slice with filler beats,
  which holds the stream for up to ``N - 1`` cycles.

A beat for a context that is not armed, or whose TB has already received all
its CBs, or whose number is ``NUM_CONTEXTS`` or more, is accepted and
dropped, and counts in the slice's ``DROPPED`` register. Such a beat never
holds ``decN_ready`` low.

Protocol errors are counted in the slice's ``ERRORS`` register:

* A CB whose index differs from the number of CBs already received in this
  transmission. It is handled as a failed CB with the expected index.
* A CB whose ``decN_last`` beat is not its ``N``-th beat. It is a failed CB.
* A beat without ``decN_first`` while no CB is open, or for a context other
  than the open CB's. It is dropped.
* A beat with ``decN_first`` while another CB is open. The open CB is closed
  as failed, and the new CB starts.

AXI4 write master
~~~~~~~~~~~~~~~~~

===================  ===  ====  ===============================================
Port                 Dir  Bits  Function
===================  ===  ====  ===============================================
``axi_awvalid``      out  1     write address valid
``axi_awready``      in   1     write address ready
``axi_awaddr``       out  32    burst start address, 32-byte aligned
``axi_awlen``        out  8     beats in the burst less one, 0 to 15
``axi_wvalid``       out  1     write data valid
``axi_wready``       in   1     write data ready
``axi_wdata``        out  256   write data
``axi_wstrb``        out  32    byte strobes
``axi_wlast``        out  1     last beat of the burst
``axi_bvalid``       in   1     write response valid
``axi_bready``       out  1     write response ready
``axi_bresp``        in   2     write response
===================  ===  ====  ===============================================

The master leaves out the optional AXI4 signals. Every burst is therefore
of type INCR, of 32-byte beats, with ID 0, and the responses return in
order. A burst never crosses a 512-byte boundary. The master issues a
burst's address only when all of the burst's beats are held in the DMA
gather, so every burst that has started completes with its own data, also
after an abort or a timeout. W bursts come in the order of their addresses
on AW, and a burst's data can be presented before its address is accepted.
A beat's strobes are 1 exactly for the bytes of the TB that it carries. A
beat with no strobe set can occur where a burst is closed early, and writes
nothing.

``axi_bready`` is 1 except while the ``core_clk`` domain is in reset. The
memory is expected to be reset with ``core_rst_n``, discarding the
transactions that are outstanding then. A response other than OKAY marks the
TB's data descriptor with a write error.

Descriptor push
~~~~~~~~~~~~~~~

===================  ===  ====  ===============================================
Port                 Dir  Bits  Function
===================  ===  ====  ===============================================
``desc_valid``       out  1     a descriptor is pushed in this cycle
``desc_data``        out  64    the descriptor
``desc_credit``      in   1     layer 2 returns one credit in this cycle
===================  ===  ====  ===============================================

Each descriptor takes one credit. A descriptor never uses a credit that is
returned in its own cycle. The credit count is zero after a reset of
``core_clk``, and layer 2 must return its full depth of credits after that
reset. Layer 2's receiver is expected to be reset with ``core_rst_n``. The
count saturates at 255.

=========  ===========================  =====================================
Bits       Verdict descriptor           Data descriptor
=========  ===========================  =====================================
63:62      01                           10
61:60      slice                        slice
59:56      context                      context
55:52      generation of the arm        generation of the last arm
51:44      slot                         slot
43:36      resume CB index              queue index
35         1 if the TB passed           1 if the TB was aborted
34         1 if a CB that counts for    1 if a write response was not OKAY
           the verdict failed its
           CRC24B or a protocol
           error, also for ``C = 1``
33:32      00                           00
31:0       destination address ``A``    destination address ``A``
=========  ===========================  =====================================

A verdict descriptor is pushed for every transmission of a TB that is not
aborted, as soon as its verdict is formed. When the TB's last beat is
transferred on its decoder stream with no CB waiting in the slice's input
register for a ring page or a slot-table entry, and with no other descriptor
waiting and a credit in hand, ``desc_valid`` rises at most 13 cycles after
the cycle of that transfer. A verdict descriptor has priority over a data
descriptor in the same cycle, and the verdicts of different slices leave in
the order in which they were formed, slice 0 first within a cycle.

A data descriptor is pushed once a TB's data is complete in memory (the
response to its last write has returned) or once it has been aborted and its
last write response has returned. Data descriptors leave in the order of the
arms of their TBs, so a TB that waits for a retransmission holds back the
data descriptors of the TBs armed after it. The *queue* keeps these TBs. It
has 256 entries, and an arm is rejected while it is full.

Slot timing
~~~~~~~~~~~

================  ===  ====  ==================================================
Port              Dir  Bits  Function
================  ===  ====  ==================================================
``slot_tick``     in   1     1 for one cycle at the start of a slot
``slot_num``      in   8     the number of the new slot, valid with
                             ``slot_tick``
================  ===  ====  ==================================================

The last ``slot_num`` seen with ``slot_tick`` can be read in ``SLOT``.
Software arms TBs in slot order, and the queue keeps the order of the arms.

Register port
~~~~~~~~~~~~~

================  ===  ====  ==================================================
Port              Dir  Bits  Function
================  ===  ====  ==================================================
``csr_req``       in   1     request, four-phase
``csr_ack``       out  1     acknowledge
``csr_write``     in   1     1 for a write
``csr_addr``      in   8     word address
``csr_wdata``     in   32    write data
``csr_rdata``     out  32    read data, valid while ``csr_ack`` is 1
================  ===  ====  ==================================================

All register port signals are synchronous to ``reg_clk``. The requester
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable,
and holds them until ``csr_ack`` is 1. It then lowers ``csr_req``, and the
port lowers ``csr_ack``. A new request may start once ``csr_ack`` is 0. The
access takes effect in ``core_clk`` before ``csr_ack`` rises, so a read that
follows a write sees it.

A register access and decoder or AXI traffic meet only through the
registers below, and each register's description gives the outcome.

Resets
~~~~~~

A reset of ``core_clk`` alone returns every context to idle, empties the
ring, the queue and the DMA gather, sets the descriptor credit count to
zero, and clears every register of the ``core_clk`` domain. Beats, bursts
and descriptors in flight are lost. While it lasts, ``decN_ready``,
``axi_awvalid``, ``axi_wvalid``, ``axi_bready`` and ``desc_valid`` are 0,
and no acknowledge is generated. An access whose acknowledge was generated
before the reset took effect completes and returns its data. Its acknowledge
is held until ``csr_req`` falls, so ``csr_ack`` can rise for it while the
reset lasts. An access that is in flight without an acknowledge when the
reset is asserted, or that starts while it lasts, is acknowledged after the
reset ends, takes effect at most once, and returns zero if it is a read. An
access that starts after the reset ends is performed as usual.

A reset of ``reg_clk`` alone clears the register port front end. While it
lasts ``csr_ack`` is 0 and requests are ignored. An access that is in flight
when it is asserted takes effect at most once, and must be repeated. A
request that is still raised when the reset ends is not acknowledged, so
lower ``csr_req`` and raise it again. A request raised in the cycle in which
``reg_rst_n`` rises is new and is served. The ``core_clk`` domain is not
affected.

Register map
------------

Registers are 32 bits wide. Word addresses 0x00 to 0x3F belong to the top,
and each slice ``s`` has eight words at ``0x40 + 8s``. A read of an address
that is not listed returns zero, and a write to it is ignored. Unused bits
read as zero.

Top registers
~~~~~~~~~~~~~

=======  ================  ====  ==============================================
Address  Name              Type  Contents
=======  ================  ====  ==============================================
0x00     ``ID``            RO    0x5442_5201
0x01     ``ARM_ADDR``      RW    ``A``, for the next arm
0x02     ``ARM_GEOM``      RW    [7:0] ``C``, [18:8] ``P``, [25:19] ``N``,
                                 [26] ``crc16``
0x03     ``ARM``           W     [1:0] slice, [7:4] context, [8] 1 for a
                                 retransmission, [23:16] slot
0x03     ``ARM_RESULT``    RO    result of the last write to ``ARM``:
                                 [0] accepted, [3:1] reason, [7:4]
                                 generation, [15:8] queue index
0x04     ``ABORT``         W     [1:0] slice, [7:4] context
0x04     ``ABORT_RESULT``  RO    [0] accepted, [3:1] reason
0x05     ``SLOT``          RO    [7:0] the last ``slot_num`` with
                                 ``slot_tick``
0x06     ``CREDITS``       RO    [7:0] descriptor credits in hand
0x07     ``QUEUE``         RO    [8:0] entries in use
0x08-    ``BUSY0`` to      RO    [NUM_CONTEXTS-1:0] one bit for each busy
0x0B     ``BUSY3``               context of slice 0 to 3
0x0C     reserved          --    for the HARQ timeout change
=======  ================  ====  ==============================================

The reason codes of ``ARM_RESULT`` and ``ABORT_RESULT`` are 0 (accepted),
1 (the context is busy), 2 (the context does not wait for a
retransmission), 3 (the queue is full), 4 (the geometry is not valid) and
5 (the context number is ``NUM_CONTEXTS`` or more, or the context is idle).
Where more than one applies, a context number of ``NUM_CONTEXTS`` or more
gives 5. Otherwise a retransmission gives 2 before 1, an abort gives 5 for
an idle context and 1 for a passed or aborting one, and a new TB gives 1,
then 3, then 4.

Slice registers
~~~~~~~~~~~~~~~

==========  ============  ====  ===============================================
Address     Name          Type  Contents
==========  ============  ====  ===============================================
0x40+8s     ``DROPPED``   RO    [15:0] beats dropped for an unarmed context,
                                saturating
0x41+8s     ``ERRORS``    RO    [15:0] decoder protocol errors, saturating
0x42+8s     ``ARMED``     RO    [NUM_CONTEXTS-1:0] contexts armed in the
                                slice, from the arm until the slice has read
                                out the TB's last word or sent the closing
                                word of its abort
0x43+8s     ``PAGES``     RO    [3:0] free ring pages, [7:4] kept pages
0x44+8s     reserved      --    for the bank-arbitration change
==========  ============  ====  ===============================================

A read gives the value of some cycle between the request and the
acknowledge. A register shows a port event within eight cycles, except that
``DROPPED`` and ``ERRORS`` count a beat when it leaves the slice's input
register. Beats still in it when an abort lands count in ``DROPPED``. How
many errors a CB that breaks more than one rule counts is free. The counters
are cleared only by a ``core_clk`` reset.

Arming, verdicts and data
-------------------------

Arm
~~~

To arm a TB, write ``ARM_ADDR`` and ``ARM_GEOM``, then ``ARM``. The write to
``ARM`` is acknowledged after the arm has been accepted or rejected, so
``ARM_RESULT`` can be read next. The top keeps the state of every context:

===========  ===========================================================
State        Meaning
===========  ===========================================================
idle         no TB, or its data is complete in memory or it was aborted
active       armed, the verdict of the current transmission is not formed
failed       the verdict was a fail, and a retransmission is awaited
passed       the verdict was a pass, and the data is being written
aborting     aborted, and its last writes are not yet answered
===========  ===========================================================

A new TB (bit 8 clear) is accepted only for a context that is not busy,
when the queue has a free entry and the geometry is valid. It takes the next
queue entry. Queue indices are given in turn from 0 after a core reset and
wrap after 255.
A retransmission (bit 8 set) is accepted only for a failed context whose
verdict descriptor has been pushed; the geometry, address and slot
registers are not used, and the TB keeps its queue entry. While the verdict
descriptor still waits for a credit, the retransmission is rejected with
reason 1. Each accepted arm moves the context to active with a new
generation. The slice counts a beat for the context from the first beat
that is transferred after the ``ARM`` write was acknowledged; a beat that
meets the arm in flight may count for either.

Retransmission
~~~~~~~~~~~~~~

A retransmission repeats every CB of the TB, in order. The slice writes
again only from the *resume index* ``r``, the index of the first CB that
failed in the transmission before, and keeps that CB's page for it. The
rules are:

* In the first transmission ``r`` is 0.
* CBs below ``r - 1`` pass through the packer and the CRC unit and are not
  written. CB ``r - 1`` is checked as well, since its tail bytes share a
  32-byte word with CB ``r``.
* From CB ``r`` on, CBs are written and the TB CRC is computed, continuing
  from the TB CRC state that was saved before CB ``r``'s first word in the
  transmission that first wrote it. The TB CRC therefore covers exactly
  the data that is in memory.
* The first CB at or after ``r`` that fails its CRC24B becomes the new
  resume index, and its page is kept. The later CBs are checked but not
  written.
* If CB ``r - 1`` fails, the CBs from ``r`` on are checked but not written
  (a write that has begun is abandoned), the kept page is freed with the
  verdict, and the new resume index is 0.
* If every CB passes but the TB CRC does not, the new resume index is 0 and
  no page is kept. In both cases the next retransmission writes the whole TB
  again.

The verdict is a pass when no CB at or after ``r - 1`` failed and the TB CRC
is zero. Its descriptor gives the new resume index (0 after a pass). At
most one page is kept for each context.

Readout
~~~~~~~

A CB's words are written to memory once the CB has passed in the
transmission that wrote it, the CB before it has passed in that same
transmission (for the resume CB ``r`` of a retransmission, CB ``r - 1`` in
that retransmission), and the CB before it has been drained. CBs below the
resume index that passed before a retransmission arm keep draining across
it. The last 32-byte beat of the TB is written only after a
passing verdict. The words of one context reach memory in address order,
except that a transmission with resume index 0 writes the TB again from
``A``. Contexts are drained in any order with respect to each other.

Abort
~~~~~

Writing ``ABORT`` aborts an active or failed TB; it is rejected for a TB
in any other state. The context moves to aborting, and its later beats are
dropped. Its pages that have not been drained are freed, bursts that have
started are completed, and the verdict of the aborted transmission is never
pushed. Aborting a failed TB does not withdraw its fail verdict descriptor
if that still waits for a credit. After the last write response of the TB
the context becomes idle and the data descriptor is pushed in queue order,
with bit 35 set. An abort that meets a passing verdict in flight still ends
this way: the verdict is not pushed, and memory may hold the whole TB.
Memory between ``A`` and ``A + C*P`` may then hold any part of the TB's
data.

Page allocation
~~~~~~~~~~~~~~~

The ring of a slice has 15 pages, each holding one CB. A CB that will be
written takes a free page at its first beat, lowest number first. When no
page is free, the stream waits, as above. A page is freed when its last word
has been drained, when its CB is discarded by an abort or by a verdict whose
resume index is 0, or, for a kept page, when its CB has been written again
and drained. A verdict whose resume index is 0 because CB 0 failed keeps
CB 0's page.

Memory contents
---------------

The TB's bytes ``0`` to ``C*P - 1`` are written at ``A`` to
``A + C*P - 1``, where byte ``jP + i`` is byte ``i`` of CB ``j``. No other
byte is written. After a data descriptor without bit 35, and once the
verdict descriptor of the same generation said pass, these bytes are the
TB's correct payload.

Slice ports
-----------

The slice ``tbr_slice`` has these ports. The top connects them, and only
chip integration needs them.

=====================  ===  ====  =============================================
Port                   Dir  Bits  Function
=====================  ===  ====  =============================================
``core_clk``           in   1     clock
``core_rst_n``         in   1     reset, registered in the top
``test_mode``          in   1     as at the top
``scan_en``            in   1     as at the top
``scan_in``            in   4     scan chain inputs
``scan_out``           out  4     scan chain outputs
``dec_*``              --         the decoder stream, as ``decN_*``
``rd_valid``           out  1     a readout word
``rd_data``            out  128   its 16 bytes
``rd_strb``            out  16    its byte strobes
``rd_addr``            out  28    its address, bits 31:4
``rd_ctx``             out  4     its context
``rd_end``             out  1     the gather closes the burst after this word
``rd_last``            out  1     the last word of the TB
``rd_credit``          in   2     words of staging space returned this cycle
``rd_fill``            in   8     beats held in the top's staging SRAMs
``vd_valid``           out  1     a verdict, for one cycle
``vd_ctx``             out  4     its context
``vd_gen``             out  4     its generation
``vd_pass``            out  1     the TB passed
``vd_cbfail``          out  1     bit 34 of the verdict descriptor
``vd_resume``          out  8     the new resume index
``vd_slot``            out  8     the TB's slot
``vd_addr``            out  32    the TB's address ``A``
``cfg_valid``          in   1     a configuration access
``cfg_write``          in   1     1 for a write
``cfg_addr``           in   4     register number
``cfg_wdata``          in   32    write data
``cfg_rdata``          out  32    read data, two cycles after a read
=====================  ===  ====  =============================================

Readout words come in pairs that form one 32-byte beat, the even word first,
and the words of one beat are never separated by words of another beat. The
slice sends a word only with a credit in hand. It starts with 64 credits
(its 32-beat share of the staging SRAMs) and gets them back on
``rd_credit``. ``rd_end`` and ``rd_last`` are set only on the odd word of a
beat. ``rd_end`` is set at the end of every run of beats that the slice
drains from one page, and on the closing beat with no strobes that it sends
where it stops a run early. ``rd_last`` is set, with ``rd_end``, on the
TB's final beat, and on the closing beat of an abort.

The configuration registers of the slice are written only by the top:

========  ==============  =====================================================
Number    Name            Contents
========  ==============  =====================================================
0         ``ARM_ADDR``    staging copy of ``A``
1         ``ARM_GEOM``    staging copy of the geometry, as ``ARM_GEOM``
2         ``COMMAND``     [1:0] 1 arm, 2 retransmission arm, 3 abort;
                          [7:4] context, [11:8] generation, [19:12] slot
8 to 12   --              the slice registers, at offsets 0 to 4
========  ==============  =====================================================

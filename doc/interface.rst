Dunakeszi-SOE interface
=======================

The block ``soe`` is seen through its ports and through the registers that
it serves on the chip's register ring. The formats and rules behind the
traffic are in the specification (Dunakeszi-SOE specification).

Ports
-----

All ports are single-bit or packed vectors. The edge is the side of the
block's outline on which the pins are placed.

.. list-table:: Clocks, resets and mode
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``pll_hi``
     - in
     - 1
     - south, at the keep-out
     - 
     - PLL output 0, 1.06 GHz, core source in FULL
   * - ``pll_lo``
     - in
     - 1
     - south, at the keep-out
     - 
     - PLL output 1, 800 MHz, core source in REDUCED
   * - ``clk_sel``
     - in
     - 1
     - west, above the keep-out
     - asynchronous
     - 0 selects ``pll_hi``, 1 selects ``pll_lo``
   * - ``clk_core_out``
     - out
     - 1
     - west
     - 
     - ``clk_core`` after its test mux, for the neighbours on ``pi_`` and ``fb_``
   * - ``clk_link``
     - in
     - 1
     - east
     - 
     - link adapter clock
   * - ``clk_ring``
     - in
     - 1
     - north
     - 
     - register ring clock
   * - ``core_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - core domain reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - link domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - ring domain reset, active low

.. list-table:: Probe ingress and force bus (west)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``pi_valid``
     - in
     - 1
     - ``clk_core``
     - probe word offered
   * - ``pi_ready``
     - out
     - 1
     - ``clk_core``
     - probe word accepted at an edge where both are high
   * - ``pi_data``
     - in
     - 256
     - ``clk_core``
     - probe word, stamp in bits 255:224
   * - ``fb_capture``
     - in
     - 1
     - ``clk_core``
     - capture strobe, one force vector per cycle high
   * - ``fb_valid``
     - out
     - 1
     - ``clk_core``
     - force vector valid, one cycle per strobe
   * - ``fb_value``
     - out
     - 64
     - ``clk_core``
     - force values, zero when ``fb_valid`` is low
   * - ``fb_mask``
     - out
     - 64
     - ``clk_core``
     - force masks, zero when ``fb_valid`` is low

.. list-table:: Link adapter (east)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``lk_tx_valid``
     - out
     - 1
     - ``clk_link``
     - egress flit valid
   * - ``lk_tx_last``
     - out
     - 1
     - ``clk_link``
     - last flit of a packet
   * - ``lk_tx_vc``
     - out
     - 3
     - ``clk_link``
     - VC of the flit
   * - ``lk_tx_data``
     - out
     - 128
     - ``clk_link``
     - flit
   * - ``lk_cr_valid``
     - in
     - 1
     - ``clk_link``
     - one credit returned
   * - ``lk_cr_vc``
     - in
     - 3
     - ``clk_link``
     - VC of the returned credit
   * - ``lk_rx_valid``
     - in
     - 1
     - ``clk_link``
     - host flit offered
   * - ``lk_rx_ready``
     - out
     - 1
     - ``clk_link``
     - host flit accepted at an edge where both are high, formed from three
       ``clk_link`` registers
   * - ``lk_rx_last``
     - in
     - 1
     - ``clk_link``
     - last flit of a host packet
   * - ``lk_rx_data``
     - in
     - 128
     - ``clk_link``
     - host flit

.. list-table:: Register ring, stop handshake and scan (north)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``rg_in_valid``
     - in
     - 1
     - ``clk_ring``
     - ring byte valid
   * - ``rg_in_data``
     - in
     - 8
     - ``clk_ring``
     - ring byte
   * - ``rg_out_valid``
     - out
     - 1
     - ``clk_ring``
     - forwarded ring byte valid
   * - ``rg_out_data``
     - out
     - 8
     - ``clk_ring``
     - forwarded ring byte
   * - ``st_req``
     - out
     - 8
     - ``clk_core``
     - stop request per emulated clock domain
   * - ``st_ack``
     - in
     - 8
     - asynchronous
     - stop acknowledgment per domain
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, SHIFT only
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every root and bypasses reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs, low in the RTL until the chains are stitched

Register ring
-------------

Ring frames
~~~~~~~~~~~

The ring carries one byte per ``clk_ring`` cycle. Every byte received on
``rg_in_valid`` and ``rg_in_data`` is sent on ``rg_out_valid`` and
``rg_out_data`` one ``clk_ring`` cycle later, changed only as the node rules
below say. A frame is six bytes on consecutive cycles. Frames may follow each
other without a gap, and the seventh consecutive valid byte is then byte 0
of the next frame.

.. list-table:: Ring frame
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7:6
     - operation: 0 write, 1 read, 2 write done, 3 read done
   * - 0
     - 5:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 7:0
     - data, least significant byte first (byte 2 holds bits 7:0)

.. list-table:: Node rules
   :header-rows: 1

   * - frame received
     - hop count
     - action
     - frame forwarded
   * - write
     - 0
     - the register is written when byte 5 arrives
     - write done with hop count 0, bytes 1 to 5 unchanged
   * - read
     - 0
     - none
     - read done with hop count 0, bytes 2 to 5 replaced by the register's
       value
   * - write or read
     - 1 to 63
     - none
     - the same operation with the hop count less one
   * - write done or read done
     - any
     - none
     - unchanged

A write to a read-only or unused address is forwarded as write done and has
no effect. A read of an unused address returns zero. A write takes effect on
the ring side when its byte 5 arrives. A read in any later frame returns the
new value.

A read returns the register's value as it was when the address byte
arrived, so a 32-bit value is never torn by a change during the frame.

A cycle with ``rg_in_valid`` low ends a partial frame. Because a byte is
forwarded one cycle after it arrives, byte 0 of a partial frame has already
left with its hop count decremented or its operation changed to done. The
other bytes are changed as in a whole frame. A partial frame is never
executed. While ``ring_rst_n`` holds the ring side in reset, received bytes
are dropped and ``rg_out_valid`` is low.

Registers
~~~~~~~~~

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
     - field
   * - 0x00
     - ``ID``
     - RO
     - 0x50E0_0101 at 1 lane
     - 31:8
     - block identifier, 0x50E001
   * -
     -
     -
     -
     - 7:0
     - ``LANES``
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000_0001
     - 0
     - enable, ingress accepts probe words while set
   * -
     -
     - W
     -
     - 1
     - ``CLEAR_COUNTS``, writing 1 clears ``STAMP_ERRORS`` and
       ``FORCE_DROPS``, reads 0
   * - 0x02
     - ``FRAME``
     - RW
     - 0x0000_0100
     - 8:0
     - ``FRAME_WORDS``, words per frame
   * - 0x03
     - ``STOP_MASK``
     - RW
     - 0x0000_00FF
     - 7:0
     - bit ``i`` enables ``st_req[i]`` and ``st_ack[i]`` at a swap
   * - 0x04
     - ``VC_MASK``
     - RW
     - 0x0000_00FF
     - 7:0
     - bit ``v`` enables VC ``v``
   * - 0x05
     - ``REVISION``
     - RO
     - 0x0000_0001
     - 31:0
     - design revision, 1 from the counter-clear revision on
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - 15:0
     - frame number of the frame that went to readout at the last swap,
       which is ``SWAPS`` − 1 modulo 2^16, and 0 before the first swap
   * -
     -
     -
     -
     - 16
     - shadow force half full
   * -
     -
     -
     -
     - 25:17
     - active force count, 0 to 256
   * - 0x11
     - ``SWAPS``
     - RO
     - 0
     - 31:0
     - swap edges since the core reset, wrapping
   * - 0x12
     - ``STAMP_ERRORS``
     - RO
     - 0
     - 15:0
     - probe words that failed the stamp check, saturating
   * - 0x13
     - ``FORCE_DROPS``
     - RO
     - 0
     - 15:0
     - force packets dropped by the parser, saturating

Bits not listed read as zero and ignore writes. ``FRAME`` reads back the nine
bits as written (0 reads back as 0), and the core takes 0 as 1 and values
above 256 as 256. The RW registers are reset by ``ring_rst_n``. ``STATUS``,
``SWAPS``, ``STAMP_ERRORS`` and ``FORCE_DROPS`` are core state and are
cleared by ``core_rst_n``, and ``STAMP_ERRORS`` and ``FORCE_DROPS`` also by
``CLEAR_COUNTS``. Their ring-side copy is reset by ``ring_rst_n`` and reads
zero until the next copy lands. ``ID`` and ``REVISION`` are constants of the
ring side and read their values also right after a ring reset.

A write to ``CTRL`` writes the enable too, so a clear that must leave ingress
running is written as 0x0000_0003. The layout of release 1.1 has no
``CLEAR_COUNTS`` and no ``REVISION``. There, bit 1 of a ``CTRL`` write is
ignored and address 0x05 reads zero, so a read of ``REVISION`` tells the two
layouts apart (0 in release 1.1, 1 from release 1.2 on). ``ID`` is the same in
both.

``FORCE_DROPS`` counts packets that the parser closes as bad (another type,
a count of 0 or above 256, or too few entries). Tables cut by a core or link
reset are not counted, and neither are the flits discarded after a core
reset.

The RW registers reach the core as one set, which the copy loads at one core
edge. The core acts on the set from the next edge, and every value written
before the set was taken takes effect at that same edge. The edge from which
the core acts on a written value comes at most 4 ring cycles plus 4 core
cycles plus 1 ns after the ``clk_ring`` edge at which the node takes byte 5
of the write frame. An RO value returned by a read is at most 8 ring cycles
old. Both bounds grow by any time in which ``clk_core`` is stopped, which is
at most 10.97 ns for a rate switch (5 cycles of each PLL output).

``CLEAR_COUNTS`` is carried in the set as a one-time request. Both counters
become zero at the edge from which the core acts on the set that holds the
clear, and count again from the next edge. A set with the enable cleared
takes ``pi_ready`` low at that same edge, and a word that fails the stamp
check is counted at the third core edge after the edge that accepts it,
unless ingress holds it in its skid buffer. The copy of the RO values taken
with that set holds the counts from before the clear. A read whose address
byte arrives at least 13 ring cycles after byte 5 of the clear write (plus
any ``clk_core`` stop) returns only the errors counted after the clear edge.
An earlier read returns either that or the count from before the clear, and
once a read has returned the cleared count no later read returns the count
from before the clear.

Collisions
----------

Each case below gives the outcome at the ports where two requests meet on
one address or resource. The outcomes follow from the rules of the
specification.

Writes and reads around the swap edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probe words are written to the active half and read from the standby half.
Every access keeps the half bit with which it was issued, and accesses reach
each macro in the order in which they were issued. The assembler reports a
complete frame only after issuing its last write, and readout starts on the
new standby half at the swap edge, so readout returns every word of the
frame. Readout issues its last read of the drained half before the swap
edge, and the assembler starts writing that half at the swap edge, so the
last read returns the old word.

At the pins, accepted words fill frames in order. A word accepted after the
last word of a frame is held at ingress and becomes word 0 of the next frame.
No probe word is lost, repeated or sent in another frame, whatever the
offset of ``pi_valid`` from the swap edge.

Host writes and force reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Host entries are written to the shadow half, and capture strobes read the
active half. The two halves change role only at the swap edge, and the swap
requests rise only between force packets, so no shadow write is in flight at
the swap edge. A committed table therefore becomes active whole, and a
strobe never reads a partly written table. While the shadow half is full,
the next force packet waits in the host FIFO, and ``lk_rx_ready`` falls when
that FIFO fills. A swap with no new committed table makes an empty table
active, and every strobe then gives ``fb_valid`` high with value and mask
zero.

Capture strobe in the swap cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strobe high at the pin in the cycle that ends at the swap edge is
registered at the swap edge and reads entry 0 of the new active half. A
strobe one cycle earlier is registered one edge before the swap edge and
reads the old active half at its read pointer. Its advance of the pointer is
overridden by the return to entry 0. Every strobe gives exactly one force
vector, and the strobes from the swap edge on read the new table from entry
0 with no entry skipped.

Credit return and credit use on one VC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the link side, a flit sent on ``lk_tx`` and a credit returned on
``lk_cr`` for the same VC at the same ``clk_link`` edge are both counted,
and their order is free. On the core side, a push in the cycle in which a
returned credit arrives through the synchronizer is decided on the count
before that edge, and the returned credit can be used from the next cycle.
No credit is lost or counted twice, and no VC ever has more than 32 flits at
the adapter. The block does not check a return on a VC with no flit
outstanding. Such a return is an adapter error, and it leaves the count of
that VC wrong until the next link reset.

Ring write and the core's use of the register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read on the ring returns a written value at once, while the core uses it
from the edge at which the copy lands. Before that edge the core uses the
whole old set, and from it the whole new set.

.. list-table:: Effect of a new value in the core
   :header-rows: 1

   * - register
     - effect
   * - ``CTRL``
     - ``pi_ready`` falls once a cleared enable reaches the core. Words
       accepted until then are stored.
   * - ``FRAME``
     - Applies to the frame in progress. A value at or below the words
       already written completes the frame at once. A larger value after the
       frame is complete takes effect with the next frame.
   * - ``STOP_MASK``
     - Sampled when the requests rise. A change while requests are up
       applies to the next swap.
   * - ``VC_MASK``
     - Applies at the next packet header. A packet in progress keeps its VC
       to the trailer, also if that VC's bit is cleared. Every header that
       the adapter takes on ``lk_tx`` more than 12 link cycles after the
       edge from which the core acts on the set uses the new mask (13 with
       a late synchronizer sample).

``clk_sel`` during a switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the branch that holds the turn reads ``clk_sel``. A change during a
switch is acted on after the turn has arrived. The two gates are never open
together, ``clk_core`` stays low while the turn is between the branches, and
every phase is a whole PLL phase of at least 470 ps. After the last change,
``clk_core`` runs from the branch that ``clk_sel`` names within 5 cycles of
the old source plus 5 cycles of the new one. The neighbours on ``pi_`` and
``fb_`` use ``clk_core_out``, so both ends of those ports see the same edges
through a switch and no word is lost or duplicated. While ``core_rst_n`` is
low the mux runs from ``pll_hi`` and ignores ``clk_sel``, and after release
it switches to ``pll_lo`` if ``clk_sel`` is high.

Counter clear
~~~~~~~~~~~~~

A ``CLEAR_COUNTS`` write clears both counters once, at the edge from which
the core acts on the set that holds it (the clear edge). The outcomes where
a clear meets another event are given below. ``ring_rst_n`` is held low for
at least 30 ns, as the specification requires.

.. list-table:: Counter clear outcomes
   :header-rows: 1

   * - case
     - outcome
   * - error and clear at the same core edge
     - The clear wins. The counter reads zero after that edge, and the
       error at that edge is not counted. A saturated counter is cleared
       the same way. Errors at later edges are counted from zero.
   * - word held in the ingress skid buffer at the clear edge
     - Ingress holds a word only while the active frame is complete, and
       at most one, the word accepted at the edge at which the frame
       completed. That word becomes word 0 of the next frame, which the
       stamp check skips. It is therefore counted neither before nor after
       the clear, whatever its stamp. Word 1 of that frame is checked
       against the held word, and a failure there is counted after the
       clear.
   * - two clear writes before the first reaches the core
     - Writes taken into one set give one clear. A write that comes after
       the set with an earlier clear was taken goes with the next set and
       clears the counters again at that set's clear edge, which also clears
       the errors counted between the two edges. No clear is lost, and none
       is repeated by later copies. Ring frames are 6 ring cycles apart, so
       two writes share a set only while ``clk_core`` is stopped.
   * - clear and other RW fields in one set
     - Each ring frame writes one register, so the enable written in bit 0
       of the same ``CTRL`` frame, and every RW value written before the
       set was taken, take effect at the clear edge.
   * - clear in the first ring cycle after a ring reset
     - The write is executed as any other write, and the clear goes with
       the first set taken after it.
   * - clear edge in the first core cycle after a core reset
     - The copy keeps running through a core reset. A set with a clear that
       the core loads during the reset has no effect beyond the reset. A
       clear edge in the first cycle after release clears counters that are
       still zero.
   * - ring reset with a clear in flight
     - A clear whose set the core loaded at or before the first core edge
       after ``ring_rst_n`` falls (the second with a late first
       synchronizer sample) keeps its effect, once. A clear not yet loaded
       then is dropped, and the sets copied after the reset hold no clear.
   * - core reset with a clear in flight
     - The clear edge comes as without the reset. If it falls after
       release, the errors counted between release and the clear edge are
       cleared.
   * - rate switch with a clear in flight
     - The clear takes effect once, at its clear edge, which the stop of
       ``clk_core`` can delay by at most 10.97 ns.
   * - RO copy after a clear
     - The copy taken with the set that holds the clear carries the counts
       from before the clear. Reads follow the rule under Registers.

Core reset and a ring write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write is executed and forwarded as write done, because the ring side is
not in reset. The copy to the core keeps running through the core reset, and
the core uses the new value from its first cycle after release, or from the
landing of the copy if that is later. RO fields read during the core reset
return their reset values once the copy has landed.

``lk_tx`` and ``lk_cr`` during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset edges are defined in the specification (Dunakeszi-SOE
specification, Resets). In a core reset the link side of the joint reset
has its reset edge at the second ``clk_link`` edge after ``core_rst_n``
falls, or the third with a late first synchronizer sample. Up to the edge
before it, ``lk_tx`` keeps sending flits from the egress FIFO, and the
adapter takes them as usual. The link side then sends one abort flit on
every VC with a cut packet, each as soon as it has a credit. Returns are
counted by link-side counters that only ``link_rst_n`` clears, so a return
during a core reset is kept. At release the core reloads its count of
pushed flits from the link side's count of sent flits, which includes every
flit sent after the pin fell and every abort flit. Each VC then has 32
credits less the flits still at the adapter.

In a link reset the block resets its link side at the second ``clk_link``
edge after ``link_rst_n`` falls, or the third with a late first synchronizer
sample, and every VC has 32 credits after release. The adapter is reset
with the link. At the ``clk_link`` edges from the fall of the pin up to and
including the block's reset edge, ``lk_tx`` can still carry a flit, which
the block no longer counts as sent, and a returned credit is lost with the
counts. The adapter must therefore take no flit and return no credit at
those edges, also after a pulse shorter than a link cycle that has ended
before the first of them.

``lk_rx`` during a reset
~~~~~~~~~~~~~~~~~~~~~~~~

In a core reset ``lk_rx_ready`` falls at the first ``clk_link`` edge after
``core_rst_n`` falls (the second with a late first synchronizer sample),
one edge before the link side's joint reset edge, and stays low until both
sides of the host receive joint reset are released. A flit offered at the
edge at which it falls is taken by the block and lost with the host FIFO
and the parser, and its packet is lost with it. The link side's open-packet
flag survives a core reset, and it is set when that flit is not a last
flit. If a host packet is open on ``lk_rx`` at the joint reset edge, its
remaining flits are accepted after release and discarded through the next
``lk_rx_last``, and the packet after it is parsed as a new packet. The
table of the cut packet is dropped and is not counted in ``FORCE_DROPS``.

In a link reset ``lk_rx_ready`` also falls at the first ``clk_link`` edge
after the pin falls (the second with a late first synchronizer sample), and
a flit taken at that edge is lost. No packet is open after a link reset
alone, because the adapter is reset with the link.

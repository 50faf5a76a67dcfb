Dunakeszi-SOE specification
===========================

Dunakeszi-SOE is the probe scan-out and force engine of an emulator debug
interface chip. It takes 256-bit stamped probe words from the emulator
array's receive block, stores one frame while the previous frame is read out,
compresses each word against its predecessor and sends the result to the link
adapter as 128-bit flits on eight credited virtual channels (VCs). In the
other direction it stores force values and masks sent by the host and drives
them onto the force bus on each capture strobe. A swap controller stops up to
eight emulated clock domains and exchanges the probe and force banks on one
core clock edge. Configuration and status use the chip's daisy-chained
register ring. The chip contains four engines.

The block is one flat level, ``soe``, implemented in ASAP7 with eight SRAM
macros. The plan estimated about 46,000 standard-cell instances. At one lane
the routed block has 43,166 standard cells, 4,428 tap cells and the eight
macros (route-l1f), from 35,396 cells after synthesis. Ports and registers are
listed in the interface description (Dunakeszi-SOE interface,
all sections), which is the reference for verification.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - FULL
     - REDUCED
     - SHIFT
   * - ``pll_hi``
     - input, PLL output 0
     - 943.4 ps (1.06 GHz)
     - 943.4 ps
     - runs, unused
   * - ``pll_lo``
     - input, PLL output 1
     - 1250 ps (800 MHz)
     - 1250 ps
     - runs, unused
   * - ``clk_core``
     - glitch-free mux output
     - from ``pll_hi``
     - from ``pll_lo``
     - ``scan_clk``
   * - ``clk_link``
     - input from the link adapter
     - 1000 ps
     - 2000 ps
     - ``scan_clk``
   * - ``clk_ring``
     - input from the register ring
     - 10 ns
     - 10 ns
     - ``scan_clk``
   * - ``scan_clk``
     - input
     - not used
     - not used
     - 10 ns

All clocks are asynchronous to each other. ``clk_sel`` low selects
``pll_hi`` (FULL) and ``clk_sel`` high selects ``pll_lo`` (REDUCED).
``clk_sel`` is asynchronous and can change at any time, also during a
switch. The link adapter changes ``clk_link`` between 1.0 GHz and 500 MHz on
its own; the block makes no assumption about the ratio of ``clk_link`` to
``clk_core``.

Glitch-free clock mux
~~~~~~~~~~~~~~~~~~~~~

The mux has one branch per PLL output. Each branch has an ICG cell, and the
two gated clocks are combined by an inverter on each branch and a NAND2, all
SLVT. A turn passes between the branches, and exactly one branch holds it.
Only the holder reads ``clk_sel`` (through a two-flop synchronizer in its
own domain). When the synchronized select no longer names the holder, the
holder drops its gate enable on its own falling edge, so the gate closes
before the next rising edge, and then passes the turn. The turn reaches the
other branch through a two-stage synchronizer clocked on that branch's
falling edge. A branch opens its gate only after it has received the turn,
and hands the turn straight back without opening if ``clk_sel`` has already
returned to the other branch. The two gates are therefore never open at the
same time, whatever ``clk_sel`` does.

While the turn is between the branches, both gates are closed and
``clk_core`` stays low. Once ``clk_sel`` has stopped changing, ``clk_core``
runs from the branch it names within 5 cycles of the old source plus 5
cycles of the new source. Every ``clk_core`` high and low phase is a whole
phase of one PLL output, so no phase is shorter than 470 ps (see Clocking
and timing budgets).

The mux has its own reset synchronizers on ``pll_hi`` and ``pll_lo``, driven
from ``core_rst_n``. Unlike the domain synchronizers (see Resets), the pin
clears both of their stages, so their outputs fall with the pin. Each branch
samples its synchronized reset once more on its falling edge, so that every
register of the branch sees the assertion at the same edge. A core reset
asks for ``pll_hi`` through the turn handshake in the same way as a select
change. In reset the ``pll_hi`` branch reads the
select as low. The ``pll_lo`` branch closes its gate and copies the turn
toggle of ``pll_hi``, so it hands back a turn that it holds and never takes
one. The ``pll_lo`` gate is therefore closed before the ``pll_hi`` gate
opens, whatever ``clk_sel`` and ``core_rst_n`` do, and every ``clk_core``
phase stays a whole phase of one PLL output through a reset in both modes.
``clk_core`` runs from ``pll_hi`` while the core domain is held in reset,
because the receive block and the force consumer are not in this reset and
keep using ``clk_core_out``.

The turn toggles have no reset of their own. To start from an unknown state,
the ``pll_lo`` branch parks once it is in reset. It raises a park request,
which reaches ``pll_hi`` through a two-stage synchronizer on the ``pll_hi``
falling edge. While ``pll_hi`` sees the request, it keeps its gate open,
clears its toggle and returns an acknowledge through a two-stage synchronizer
on the ``pll_lo`` falling edge. The acknowledge is held low while ``pll_hi``
is in reset. ``pll_lo`` ends the park when its reset has been released, the
acknowledge has arrived and both toggles read zero, so that ``pll_hi`` holds
the turn on both sides when it stops forcing its gate. ``pll_lo`` parks again
only after the acknowledge of its last park has fallen, which keeps an old
acknowledge from ending a new park. Both PLL outputs must run during a core
reset.

.. list-table:: ``clk_core`` around a core reset
   :header-rows: 1
   :widths: 25 75

   * - event
     - ``clk_core``
   * - assertion
     - Runs from ``pll_hi`` no later than 5 cycles of each source (10.97 ns)
       after the assertion, the time allowed for a switch.
   * - assertion in FULL
     - Keeps running from ``pll_hi`` without a break.
   * - assertion in REDUCED
     - The last ``pll_lo`` high phase ends at the second ``pll_lo`` falling
       edge after the assertion. ``clk_core`` stays low while the turn
       returns, and runs from ``pll_hi`` about 3.5 ``pll_hi`` cycles later,
       or 5.8 ns after the assertion. A switch to ``pll_lo`` that is under
       way first completes, which takes longer.
   * - release
     - Stays on ``pll_hi`` until the park has ended, at most 9 ``pll_hi``
       cycles plus 4 ``pll_lo`` cycles (13.5 ns) after the release of a
       reset of at least 10 ns. A switch that ``clk_sel`` asks for then
       takes the time given above.

A plain test mux on each of the three roots (``clk_core``, ``clk_link``,
``clk_ring``) selects ``scan_clk`` when ``scan_mode`` is high. The
``clk_core`` root after its test mux is also driven out on ``clk_core_out``,
so that the receive block and the force consumer clock their ports from the
same clock as the engine.

Resets
~~~~~~

Each domain has an active-low reset input (``core_rst_n``, ``link_rst_n``,
``ring_rst_n``), which may fall and rise at any time. The pin enters a
two-stage reset synchronizer in its domain. The pin clears the first stage,
and the second stage samples the first on the domain's clock, so the
synchronized reset falls and rises just after a clock edge. ``scan_mode``
bypasses the synchronizers and passes the pin. Datapath registers have no
reset. Control registers are reset synchronously from the synchronized
reset, because no ASAP7 scan flip-flop has an asynchronous clear.

A domain therefore enters reset at one edge of its clock, its reset edge.
With the pin falling between edges 0 and 1 of the domain's clock, the
synchronized reset falls just after edge 1, and the reset edge is edge 2 in
zero delay. When the first stage falls inside the sampling window of edge
1, the second stage can take the fall one edge late, and the reset edge is
edge 3. Every control register takes its reset value at the reset edge,
and every logic term that uses the synchronized reset is in reset in the
cycle that ends at that edge. Up to the edge before it the domain works as
without the reset. A registered port output therefore falls at the reset
edge and is still high at it, so a transfer can complete there, while an
output that the synchronized reset drives through logic falls at the edge
before. The release passes both stages as well. With the pin rising
between edges 0 and 1, the synchronized reset rises just after edge 2, and
the domain leaves reset at edge 3 (edge 4 with a late first sample).

``core_rst_n`` and ``link_rst_n`` must stay low for at least 10 ns, and
``ring_rst_n`` for at least 30 ns (three ``clk_ring`` cycles) with
``clk_ring`` and ``clk_core`` running. A shorter ring reset can release the
core side of the register copy before the ring side has cleared its
request, which repeats the last copy. The synchronizers that carry counts
and handshakes have no reset and are flushed only by the clocks running
during the pulse, so the pulse must cover a few periods of the slowest clock
involved. A shorter ``link_rst_n`` pulse inside a core reset is tolerated.
A pulse shorter than a clock period is still taken, because the pin clears
the first stage. Only a glitch that falls inside the sampling window of an
edge and rises again before that edge, a few tens of picoseconds long, can
be missed.

The egress FIFO, the host FIFO, the force parser and the core side of the
credit logic are in a joint reset. The AND of ``core_rst_n`` and
``link_rst_n`` enters a reset synchronizer on each side, so each side has a
joint reset edge of its own, in ``clk_core`` and in ``clk_link``. This
avoids one side of a Gray-pointer FIFO keeping its pointer while the other
returns to zero. The egress part of the joint reset on the core side
(``egress_rst_n``) also holds readout, the lanes and the packetizer, and it
is released only when the link side reports that no abort flit is pending
(see Credits across a reset below).

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1

   * - traffic
     - ``core_rst_n`` alone
     - ``link_rst_n`` alone
     - ``ring_rst_n`` alone
   * - probe ingress
     - ``pi_ready`` falls at the core reset edge and stays low in reset, and
       both frame halves are emptied. A word taken at the reset edge is
       lost.
     - unaffected
     - unaffected
   * - readout and egress
     - Readout, lanes, packetizer and both FIFO sides are cleared. The link
       side sends flits from the egress FIFO up to the edge before its
       joint reset edge and then closes every cut packet with an abort
       flit. Readout stays cleared until the last abort flit has been sent.
     - The frame being read out is abandoned (readout reports drained).
       Lanes, packetizer and both FIFO sides are cleared. ``lk_tx_valid``
       falls at the link reset edge. The adapter is reset with the link, so
       no packet is open.
     - unaffected
   * - credits
     - The per-VC sent and returned counts in ``clk_link`` are kept. The
       core reloads its pushed counts from the sent counts.
     - All counts return to zero at the link reset edge, together with the
       adapter's buffers.
     - unaffected
   * - host receive
     - Both FIFO sides and the force parser are cleared. ``lk_rx_ready``
       falls at the ``clk_link`` edge before the link side's joint reset
       edge and stays low until both joint-reset sides are released. A
       flit taken at that edge is lost with its packet. The rest of a
       packet that was open on ``lk_rx`` is discarded through
       ``lk_rx_last``.
     - Both FIFO sides and the force parser are cleared, and a partly
       received table is dropped. ``lk_rx_ready`` falls at the ``clk_link``
       edge before the link reset edge, and a flit taken at that edge is
       lost.
     - unaffected
   * - force store and force bus
     - Both tables are emptied (counts zero). ``fb_valid``, ``fb_value``
       and ``fb_mask`` fall to zero at the core reset edge. Strobes
       registered at the reset edge or later in reset are ignored, and a
       strobe registered at one of the four edges before it gives no
       vector.
     - The shadow table being written is dropped. The active table, a
       committed shadow table and the force bus are unaffected.
     - unaffected
   * - swap handshake
     - ``st_req`` falls at the core reset edge and a swap in progress is
       abandoned. After release the requests rise again only once every
       acknowledgment enabled in ``STOP_MASK`` has fallen.
     - unaffected
     - unaffected
   * - register ring
     - The core's copy of the configuration is kept current through the
       reset, so the core uses the ring-side values from the first cycle
       after release.
     - unaffected
     - Registers return to their reset values. The core's copy of the
       configuration takes the same values at its own reset edge in
       ``clk_core``. Ring frames in flight are lost.

The bounds below hold from the rise of the reset pin. The testbench checks
every one but that of the capture strobe. A strobe is registered at the core
edge that ends the cycle in which ``fb_capture`` is high.

.. list-table:: First access after a reset
   :header-rows: 1

   * - reset
     - first access
     - bound
   * - ``core_rst_n``
     - ``pi_ready`` high
     - within 5 core edges
   * - ``core_rst_n``
     - capture strobe honoured
     - every strobe registered from the third core edge after the rise
       (the fourth with a late first synchronizer sample)
   * - ``core_rst_n`` or ``link_rst_n``
     - host flit accepted on ``lk_rx``
     - within 40 link edges of the later of the two pins
   * - ``ring_rst_n``
     - first ring frame sent
     - 3 ring edges (two-stage synchronizer)

.. list-table:: Probe words that a reset may lose
   :header-rows: 1

   * - reset
     - words that may be lost
   * - ``core_rst_n``
     - Any word not yet delivered in a complete packet. No word from before
       the reset arrives after release.
   * - ``link_rst_n``
     - The words of frames not fully delivered when the reset is asserted,
       and every frame whose swap edge comes before readout leaves its
       reset, at most 3 link cycles plus 4 core cycles after the release
       (4 link cycles plus 5 core cycles plus 0.94 ns with the crossing
       delay and late synchronizer samples).
   * - ``ring_rst_n``
     - none

A frame that completes while readout is held for a pending abort flit after
a core reset is dropped whole, and the hold ends at most 4 core cycles after
the ``clk_link`` edge at which the adapter takes the last abort flit (5 core
cycles plus 0.94 ns with the crossing delay and a late synchronizer sample).

Credits across a reset. The link side counts, for each VC, the flits sent
on ``lk_tx`` and the credits returned on ``lk_cr`` in free-running 6-bit
counters that only ``link_rst_n`` clears, because only a link reset also
clears the adapter's buffers. The core side counts the flits it pushes into
the egress FIFO. While the core side is held in reset, its pushed count is
loaded from the synchronized sent count, because the FIFO is empty then. A
VC has a credit while pushed minus returned, modulo 64, is below 32. Credits
returned during a core reset are therefore kept, and flits dropped from the
egress FIFO never held a credit at the adapter.

The core side is released only after a link-clear flag has reached it. The
flag is high while the link domain is out of reset and no abort flit is
pending. It passes a two-flop synchronizer and then two more flops in
``soe_credit_sync``, two stages more than the count synchronizers, because
the flag and a sent count that change on one link edge can resolve one core
edge apart. The pushed counts loaded at release therefore include every
abort flit, and both counts are from after any link reset.

Cut packets. The link side keeps an open-packet flag for each VC, cleared
only by ``link_rst_n``. When a joint reset clears the egress FIFO, the link
side sends one abort flit on every VC whose flag is set, lowest VC first,
each as soon as it has a credit for that VC. An abort flit has
``lk_tx_last`` high and all data bits one. A valid trailer flit has data
bits 127 to 32 zero, so the adapter recognises the packet as bad. Abort
flits take a credit like any other flit. The link side also keeps an
open-packet flag for ``lk_rx``, cleared only by ``link_rst_n``. After a core
reset it accepts and discards flits through the next ``lk_rx_last``.

No port accepts a transfer while the logic behind it is in reset, that is
after the reset edge of that logic and until it leaves reset. ``pi_ready``
falls at the core reset edge, so a word can still be taken at that edge,
and it is lost. ``lk_rx_ready`` falls one ``clk_link`` edge before the link
side's joint reset edge. Capture strobes are ignored from the core reset
edge on. ``lk_cr`` returns are counted by link-side logic that is in reset
only from the link reset edge until its release, and a return taken at the
edge before the link reset edge is lost with the counts. Ring bytes pass
only while the ring side is out of reset.

Probe path
----------

Probe words
~~~~~~~~~~~

A probe word has 256 bits. Bits 255 to 224 are the stamp, the emulator cycle
in which the word was captured. Bits 223 to 0 are probe data. Byte ``i`` of a
word is bits ``8i+7`` to ``8i``.

Ingress and frames
~~~~~~~~~~~~~~~~~~

A word is transferred at a ``clk_core`` edge at which ``pi_valid`` and
``pi_ready`` are both high at the pins. ``pi_ready`` is a register output.
Ingress holds a two-entry skid buffer, so it takes one word in every core
cycle while the active half has room. The assembler writes word ``n`` of the
frame to address ``n`` of the active half. A frame is complete when its word
count reaches ``FRAME_WORDS`` (1 to 256, register ``FRAME``); the count is
compared with greater-or-equal, so lowering ``FRAME_WORDS`` during a frame
ends that frame. A complete frame stays complete until the swap edge, also
when ``FRAME_WORDS`` is raised again, and ``pi_ready`` stays low until then.
No word is written in the cycle that ends at the swap edge, and the first
word of the next frame is written in the cycle after it. ``CTRL.enable`` low
also holds ``pi_ready`` low. The assembler reports ``frame_done`` only after
it has issued the last write of the frame.

Stamp check. Within a frame, each word's stamp minus the previous word's
stamp, modulo 2^32, must lie between 1 and 2^31-1. A word that fails is
still stored, and the saturating 16-bit count ``STAMP_ERRORS`` is
incremented. The first word of each frame is not checked.

Readout and compaction
~~~~~~~~~~~~~~~~~~~~~~

Readout reads the standby half from address 0 to its word count minus one,
one word per core cycle at most. Word 0 is XORed with zero and every later
word with the word before it. The byte map has bit ``i`` set when byte ``i``
of the XOR result is nonzero. Word ``n`` goes to lane ``n mod LANES``, and
readout issues the reads in word order. Each lane has an input queue of 6
words at 1 lane, 3 words at 2 lanes and 2 words at 3 or 4 lanes, and readout
holds one credit per queue entry. When the lane due to take the next word
has a full queue, readout waits, and the other lanes get no new words
either. A lane emits a record for each word: the 4-byte map (byte 0 holds
map bits 7 to 0) followed by the nonzero bytes in ascending byte order. A
record is 4 to 36 bytes, so an incompressible word costs 36 bytes (2.25
flits).

Packets
~~~~~~~

A lane groups its words into packets of up to ``WORDS_PER_PACKET`` = 8 of its
own words; the last packet of a frame may be shorter, and a lane with no
words in a frame sends nothing. Lane ``l`` sends word indices ``f``,
``f+LANES``, ``f+2 LANES`` and so on. A packet is a header flit, the payload
flits and a trailer flit, all on one VC. The records of the packet are
packed back to back into payload flits, stream byte ``k`` at flit ``k/16``
bits ``8(k mod 16)+7`` to ``8(k mod 16)``; the last payload flit is padded
with zero bytes.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - type, 0x50
   * - 15:8
     - lane
   * - 31:16
     - frame number
   * - 39:32
     - first word index
   * - 47:40
     - word count, 1 to 8
   * - 55:48
     - ``LANES``
   * - 127:56
     - zero

The trailer flit carries the CRC-32 in bits 31 to 0 and zero in bits 127 to
32. It is the only flit with ``lk_tx_last`` high. The CRC is the IEEE 802.3
CRC-32 (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final
inversion) over the bytes of the header and payload flits in order, byte 0 of
a flit first, the same value that zlib's ``crc32`` gives.

The frame number counts swaps since the core reset: the first frame read out
after reset is frame 0.

Virtual channels and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``l`` uses the VCs whose number ``v`` satisfies ``v mod LANES = l`` and
whose ``VC_MASK`` bit is set. A lane picks the VC of a packet when it starts
the header, in round-robin order among its enabled VCs that have a credit,
and keeps it for the whole packet. A lane whose VC has run out of credit
therefore moves to another of its enabled VCs at its next packet. Every flit
needs one credit on its VC when it is pushed into the egress FIFO. Each VC
has 32 credits after a link reset, so the adapter holds 32 flits per VC. The adapter returns one credit per
``lk_cr_valid`` cycle on VC ``lk_cr_vc``. A lane none of whose VCs is
enabled stalls.

Packets of different VCs interleave flit by flit in the egress FIFO and on
``lk_tx``, so flits already made by other lanes never wait behind a VC
without credit, and there is no head-of-line blocking at the link. Readout
is not protected in the same way. A lane whose VC has no credit stops
taking words, its input queue fills, and readout then stops for every lane
because the words are read in order. A VC starved for longer than it takes
to fill that queue stalls readout as a whole until its credits return.

Egress sends one flit in every link cycle while the egress FIFO holds flits.
``lk_tx`` has no ready, and the credits guarantee room at the adapter. The
packetizer pushes at most one flit per core cycle. While a frame drains,
egress can therefore fill every link cycle in FULL with ``clk_link`` at 1 or
2 ns and in REDUCED with ``clk_link`` at 2 ns. In REDUCED with ``clk_link``
at 1 ns it sends at most one flit per core cycle, 0.8 flits per link cycle.

Because a packet stays on one VC, a lane has at most 32 flits in flight.
The credit round trip, from the push of a flit to the core's use of its
returned credit, is about 17 to 20 core cycles when the adapter returns the
credit within 8 link cycles of the flit leaving on ``lk_tx``: the push, the
egress FIFO crossing, the ``lk_tx`` register, the adapter, the Gray count
crossing back and the ``credit_ok`` register. With 32 credits a single lane
can therefore keep egress at that rate on its own, with about 40% to spare.
The adapter must return each credit at most 8 link cycles after its flit
leaves on ``lk_tx``. The workload run returns credits 6 to 8 link cycles
after the flit, one credit per link cycle, and measures the egress rate
under that delay.

Swap
----

The swap controller moves through the steps below, each at a core edge.

.. list-table:: Swap sequence
   :header-rows: 1

   * - step
     - condition in the cycle before the edge
     - action at the edge
   * - hold
     - The active frame is complete, readout has issued its last read of
       the standby half, and every acknowledgment enabled in ``STOP_MASK``
       or in the previous request is low.
     - ``force_hold`` rises. From the next cycle no force packet starts, and
       the flits of a new packet wait in the host FIFO.
   * - request
     - ``force_hold`` is high, the force receiver is idle (``force_idle``)
       and the acknowledgments are still low.
     - ``st_req[i]`` rises for every domain ``i`` enabled in ``STOP_MASK``,
       and ``STOP_MASK`` is sampled.
   * - swap
     - Every requested acknowledgment is high after its synchronizer.
     - The bank-select replicas toggle. This is the swap edge.
   * - closing
     - The swap edge has passed.
     - ``st_req`` and ``force_hold`` fall.

The force receiver is idle only in a cycle in which it holds no open table
and takes no header. ``force_hold`` rises one edge before ``force_idle`` is
used because a header taken in the same cycle as the requests rise would
otherwise start a table that spans the swap. Acknowledgments of domains
outside the sampled mask are ignored. The ``st_ack`` inputs are
synchronized by two-flop synchronizers next to their pins. With
``STOP_MASK`` zero no request rises, and the swap edge is the edge after
the request step, two edges after ``force_hold`` rises.

At the swap edge the written half becomes standby with its word count, the
assembler's pointer returns to address 0 of the drained half, readout starts
on the new standby half, the force halves exchange and the force read pointer
returns to entry 0. The return to entry 0 takes precedence over an advance
by a strobe at the same edge. ``SWAPS`` is incremented at the swap edge. The
requests fall at the next edge, so the swap edge can be seen at the pins. A
new swap waits until every enabled acknowledgment has fallen. This also
holds after a core reset that abandoned a swap, for every domain enabled in
``STOP_MASK``. The swap latency and its counting rule are given in Clocking
and timing budgets.

Every frame-store and force-store access carries the half bit that its
issuing unit's replica held when the access was issued. Macro enables are
decoded from that bit, and read multiplexers use the half bit of the access
that produced the data, delayed by the read latency. Accesses in flight at
the swap edge therefore complete on the half they were issued to.

Force path
----------

Force packets
~~~~~~~~~~~~~

The host sends a force table as one packet on ``lk_rx``: a header flit and
then one flit per entry, the last with ``lk_rx_last`` high.

.. list-table:: Force packet
   :header-rows: 1

   * - flit
     - bits
     - field
   * - header
     - 7:0
     - type, 0xF0
   * - header
     - 16:8
     - entry count ``N``, 1 to 256
   * - header
     - 127:17
     - ignored
   * - entry ``e``
     - 63:0
     - force value of entry ``e``
   * - entry ``e``
     - 127:64
     - force mask of entry ``e``

Entries are written to the shadow half of the force store in order. The
table is committed, with its count ``N``, when ``lk_rx_last`` arrives after
at least ``N`` entries. A packet with another type, a count of 0 or above
256, or fewer than ``N`` entries is dropped whole, leaving the shadow count
unchanged, and ``FORCE_DROPS`` is incremented. Entries after the ``N``-th are
ignored.

Each force half has a count and a full flag. A committed table sets the
shadow half full, and no further packet starts while it is full. When a half
becomes shadow at a swap, its count is cleared. A swap with no new table
therefore activates an empty table.

Force bus
~~~~~~~~~

Each cycle with ``fb_capture`` high at the pin reads the entry at the read
pointer of the active half and then advances the pointer. Entries at or past
the active count read as value 0 and mask 0, and the pointer saturates at
256.
``fb_valid`` is high for one cycle per strobe with ``fb_value`` and
``fb_mask``. The port registers of value and mask load their data ANDed
with the valid, so value and mask are zero whenever ``fb_valid`` is low.

The port register of ``fb_capture`` loads the strobe, and the registered
strobe is the chip enable of the active half's macros, with the address
held in the read pointer. A strobe registered before the swap edge reads the
old active half, and a strobe registered at the swap edge or later reads the
new one from entry 0. The force latency and its counting rule are given in
Clocking and timing budgets.

Register ring
-------------

The block is one node of the chip's register ring. The ring frame, the node
rules and the registers are given in the interface description
(Dunakeszi-SOE interface, Register ring).

The RW registers are kept in ``clk_ring``. They are copied to the core as
one set by a request and acknowledge handshake that repeats continuously,
and the RO values are copied from the core to the ring side by the same
handshake. Only ``ring_rst_n`` resets the handshake, on both sides, through
a reset synchronizer in each domain. The copy therefore keeps running while
the core is in reset, and the core has the current configuration in its
first cycle after release. A ring reset returns the RW registers to their
reset values. It also resets the core side of the copy, whose registers
(the configuration that the core uses and ``clear_counts``) take their
reset values at the reset edge of the core-side synchronizer. The core uses
those reset values until the first copy after the release lands.

``CTRL.CLEAR_COUNTS`` rides in the same set as a one-time request. A write
of it sets ``ring_clear`` on the ring side, the next round takes it into
``config_hold`` and drops it, and the core registers it in ``clear_counts``
at the edge that loads the set. ``STAMP_ERRORS`` and ``FORCE_DROPS`` are
cleared at the next edge, the one from which the core acts on the set, and
a clear wins over an error counted at that edge. The register belongs to
the counter-clear revision of the block (``REVISION`` reads 1). Its
outcomes at the ports are given in the interface description
(Dunakeszi-SOE interface, Counter clear).

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organisation
   * - frame store
     - 4 x ``fakeram_256x128``
     - half A is A0 (bits 127:0) and A1 (bits 255:128), half B is B0 and B1
   * - force store
     - 4 x ``fakeram_256x64``
     - half A is VA (values) and MA (masks), half B is VB and MB

Each macro has one port and is clocked by ``clk_core``. The frame store is
written in its active half and read in its standby half, and the force store
is written in its shadow half and read in its active half. Writes and reads
of one store pass the same number of registers from the point where their
half bit is taken to the macro. Accesses therefore reach every macro in the
order in which they were issued, also across the swap edge, and the two
accesses issued in one cycle name different halves and never meet in one
macro. Every read is registered next to the macro before any logic. The
macros are wrapped in ``soe_sram_256x128`` and ``soe_sram_256x64``.

Unit boundaries
---------------

The RTL has one module per file under ``rtl/``. ``LANES`` is a parameter of
``soe`` (1 to 4, default 1). The core units exchange the following signals; every
reset named here is active low and synchronous.

Frame store (``soe_frame_store``). Write port ``wr_en``, ``wr_half``,
``wr_addr[7:0]``, ``wr_data[255:0]``. Read port ``rd_en``, ``rd_half``,
``rd_addr[7:0]``; ``rd_valid`` and ``rd_data[255:0]`` follow ``rd_en`` by
``FRAME_READ_LATENCY`` = 3 cycles (channel register, macro, read register).
The read port never stalls, so an issuing unit must have room for what it
reads.

Swap (``soe_swap_ctrl``). ``swap_fire`` is high in the cycle that ends at the
swap edge, and every replica does ``half <= half ^ swap_fire``. The assembler
gives ``frame_done`` and ``frame_words[8:0]`` (the words in the active half),
readout gives ``read_drained``, and the force receiver gives ``force_idle``
and takes ``force_hold``.

Readout to packetizer and egress (``soe_readout``, ``soe_lane``,
``soe_packetizer``, ``soe_crc32``). Readout takes ``swap_fire`` with the
frame's word count, and ``egress_rst_n``, at which it abandons its frame.
``egress_rst_n`` is made in ``soe_credit_sync`` from the core side of the
joint reset and the synchronized link-clear flag, and it also resets the
lanes, the packetizer and the write side of the egress FIFO. The packetizer
pushes
``push_valid``, ``push_flit[127:0]``, ``push_last``, ``push_vc[2:0]`` into
the egress FIFO when ``push_full`` is low and ``credit_ok[push_vc]`` is high;
``credit_ok[7:0]`` comes from ``soe_credit_sync``, and ``credit_take[7:0]``
marks the VC of each pushed flit.

Clocking and timing budgets
---------------------------

Every budget below is taken at the SS corner with the 5% derate and the
uncertainties of the specification's limits. Flip-flop figures are those of
the scan flip-flop (``SDFHx1``) at SS and a moderate load: about 110 ps
clock-to-output and about 40 ps setup. FULL sets every core-domain budget,
because REDUCED has a longer period and proportionally larger port budgets.

Pipeline stage
~~~~~~~~~~~~~~

.. list-table:: Core stage budget in FULL
   :header-rows: 1

   * - item
     - ps
   * - core period
     - 943.4
   * - setup uncertainty
     - −28.0
   * - capture setup
     - −40.0
   * - derate of the clock below the trunk taps (about 250 ps, 5% on launch
       and 5% on capture)
     - −25.0
   * - launch clock-to-output, 110 ps with 5% derate
     - −115.5
   * - left for logic and wire, before the 5% derate
     - 734.9
   * - left for logic and wire at SS (734.9 / 1.05)
     - 699.9

Every core register-to-register path is therefore cut to about 700 ps of
logic and wire. At 20 to 35 ps per SS gate with its wire, this is 15 to 20
gate levels. The skew between the launch and capture registers of a path is
not in the budget, because sign-off takes it from the propagated tree. The
link domain (1000 ps, 30 ps uncertainty) leaves about 750 ps by the same
count.

SRAM paths
~~~~~~~~~~

The macros have a typical view only, with a fixed 218 ps clock-to-output and
50 ps setup and hold. They are timed with a 10% derate, which gives 240 ps
and 55 ps. The macro clock pins are tapped from the register tree about 50 ps
ahead of the registers around them.

.. list-table:: SRAM path budgets in FULL
   :header-rows: 1

   * - path
     - derivation
     - result
   * - macro to read register (setup)
     - 943.4 + 50 − 28 − 40 − 25 − 240
     - 660 ps of wire
   * - channel register to macro (setup)
     - 943.4 − 50 − 28 − 55 − 25 − 115.5
     - 670 ps of wire and buffers
   * - channel register to macro (hold, FF)
     - data must hold 55 + 8 ps after the macro edge and changes 50 + 33 ps
       after it
     - 20 ps margin without buffers

The read register is placed beside the macro with nothing but wire before
it, which keeps the macros' estimated timing out of every logic path. Without the early macro clock the hold check would be about 30 ps short
at every one of the 848 macro inputs (4 x 138 on ``fakeram_256x128`` and
4 x 74 on ``fakeram_256x64``), which takes up to five hold buffers per input.

Port budgets
~~~~~~~~~~~~

External delays are fractions of the port's own clock period, counted from
the mean clock arrival at the block's registers, so the clock insertion is
not part of them. What is left inside is (period − external − uncertainty −
setup) / 1.05 for an input, and (period − external − uncertainty) / 1.05 −
110 ps for an output.

.. list-table:: Port budgets in FULL
   :header-rows: 1

   * - ports
     - direction
     - external
     - left inside
   * - ``pi_valid``, ``pi_data``, ``fb_capture``
     - in
     - 50% of 943.4 ps, 471.7 ps
     - 384 ps
   * - ``pi_ready``
     - out
     - 50%, 471.7 ps
     - 313 ps
   * - ``fb_valid``, ``fb_value``, ``fb_mask``
     - out
     - 45%, 424.5 ps
     - 357 ps
   * - ``lk_`` inputs
     - in
     - 40% of 1000 ps, 400 ps
     - 505 ps
   * - ``lk_`` outputs
     - out
     - 40%, 400 ps
     - 433 ps
   * - ``rg_`` inputs
     - in
     - 4 ns of 10 ns
     - 5.39 ns
   * - ``rg_`` outputs
     - out
     - 4 ns
     - 5.32 ns
   * - ``scan_in``, ``scan_en``, ``scan_out`` (SHIFT)
     - in and out
     - 4 ns of 10 ns
     - as ``rg_``

The port registers of ``pi_``, ``fb_``, ``lk_tx`` and ``lk_cr`` are placed at
their pins, because these budgets leave room for little more than the wire.
``lk_rx`` has no port register. Its inputs go straight to the host FIFO
write, which takes the whole input budget. ``lk_rx_ready`` is formed from
three ``clk_link`` registers: the second stage of the link-side joint reset
synchronizer, the last stage of the synchronizer that brings the core side
of the joint reset to ``clk_link``, and the write side's full flag. It is
high while the first two are high and the third is low, so it changes only
just after a ``clk_link`` edge. In REDUCED the same fractions of 1250 ps and
2000 ps leave more, for example 521 ps for ``pi_data`` and 509 ps for
``fb_value``.

Crossings
~~~~~~~~~

Every path between asynchronous clocks and every path from an asynchronous
input (``clk_sel``, ``st_ack``, the resets) has a maximum delay of 0.94 ns
with clock latency ignored, and no hold check. The bound is one FULL core
period, shorter than every receiving period, so the bits of a Gray pointer
or of a handshake word never arrive more than one receiving edge apart. The
``st_ack`` inputs have a tighter bound of 0.30 ns from the pin to the first
synchronizer stage, because the swap latency depends on it.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` insertion limit is 350 ps from the PLL pins at SS, and the
skew limit is 80 ps, in FULL and in REDUCED.

.. list-table:: ``clk_core`` insertion budget at SS
   :header-rows: 1

   * - segment
     - ps
   * - PLL pins through the glitch-free mux and the test mux to the root
       buffer
     - 80
   * - root buffer to the register clock pins (trunk, tree and leaf clock
       gates)
     - 260
   * - spare
     - 10
   * - limit
     - 350

The root is placed at the northeast corner of the PLL keep-out, about 30 um
from the PLL pins, so the first segment is almost all cell delay. The second
segment must reach the east region, about 175 um away. It does so with a
hand-placed trunk on M6 and M7, SLVT clock cells throughout, and the clock
gates as the leaf drivers in place of a buffer level. Core-domain registers
are kept within about 250 um of the root along the trunk. The trial clock
tree on the first placement must come to 330 ps or less, because the
detailed route adds wire delay to the tree. If it does not, the floorplan is
changed. The skew limit applies to the register clock pins. The macro clock
pins are 50 ps early on purpose and are left out of the skew figure.

Clock mux duty
~~~~~~~~~~~~~~

The PLL outputs are taken as 50% duty at the pins. ``pll_hi`` then has
phases of 471.7 ps and ``pll_lo`` of 625 ps. Every ``clk_core`` phase must be at
least 470 ps, which sign-off checks as a minimum pulse width of 0.470 ns on
the mux output in FULL and REDUCED. The mux may change the duty by at most
1.5 ps from the PLL pins to its output at every corner. This leaves
471.7 − 1.5 = 470.2 ps, or 0.2 ps to spare, and 153.5 ps on ``pll_lo``. An
ICG followed by an OR2 delays the falling edge by 4 to 10 ps more than the
rising edge, which would give a 462 to 468 ps low phase. The gated clocks are
combined by matched SLVT inverters and a NAND2 to avoid that.

The sizes of the branch gate, the inverter and the NAND2 decide the duty
error. Timed without derate on the parasitics of a routed layout (route-l1d),
with the ports' driving cell, the NAND2x2 of the RTL gave high phases of
468.75, 469.44 and 469.33 ps at SS, TT and FF, under the bound, since its
falling output edge is faster than its rising one by more than the
inverter returns. Of 45 sizings of gate, inverter and NAND2 timed there,
the smallest NAND2 (NAND2xp5) with the RTL's ICGx1 and INVx2 came nearest
471.7 ps at every corner (471.41, 471.62 and 471.28 ps, output slew 16.6 ps
at SS), so the placement stage swaps the NAND2 to that size.

Swap latency
~~~~~~~~~~~~

Swap latency is the time from the rise of the last enabled ``st_ack`` at its
pin to the swap edge, in core cycles. At the pins the swap edge is the core
edge one cycle before the edge at which ``st_req`` falls. The limit is 5
cycles in both rate modes.

The acknowledgment reaches the first synchronizer stage at most 0.30 ns
after the pin, and 0.02 ns is added for that stage's setup window at SS. The
first stage samples it cleanly at the first core edge after that point
(less than one cycle later), or one edge later after a metastable sample.
The second stage follows one edge later, and the replicas load at the next
edge. The swap edge is therefore less than 4 cycles plus 0.32 ns after the
pin.

.. list-table:: Swap latency bound
   :header-rows: 1

   * - mode
     - 4 cycles + 0.32 ns
     - limit, 5 cycles
     - margin
   * - FULL
     - 4093.6 ps
     - 4717.0 ps
     - 623.4 ps
   * - REDUCED
     - 5320.0 ps
     - 6250.0 ps
     - 930.0 ps

A zero-delay simulation has neither the pin delay nor a metastable sample,
so there the swap edge is the third core edge after the pin rise, less than
3 cycles after it.

Force latency
~~~~~~~~~~~~~

Force latency counts core cycles at the pins, from the cycle in which
``fb_capture`` is high to the first cycle in which ``fb_valid`` is high. It
is exactly 5 cycles, one under the limit of 6.

.. list-table:: Force latency
   :header-rows: 1

   * - core edge
     - register loaded
   * - 1
     - port register of ``fb_capture``
   * - 2
     - macro read, with the registered strobe as chip enable and the address
       in the read pointer
   * - 3
     - read register beside the macro
   * - 4
     - transport register
   * - 5
     - port registers of ``fb_valid``, ``fb_value`` and ``fb_mask``

The transport register is needed because the mask channel is about 110 um
from the west pins. There is no separate address register, because it would
make the latency 6 cycles and leave no room for the transport register.

Cell mix and IR drop
~~~~~~~~~~~~~~~~~~~~

SLVT cells are at most 32% of the cells, about 14,700 of 46,000. Every clock
cell and the glitch-free mux are SLVT, and the rest of the allowance is
available to setup repair.

The static IR drop must stay within 3% on each rail at the workload's power,
with 4 mW added for each ``fakeram_256x128`` and 2.5 mW for each
``fakeram_256x64`` (26 mW for the eight macros). Sign-off adds these figures
to each macro's own Liberty power, so the result is conservative by the
Liberty figure.

Instance budget
~~~~~~~~~~~~~~~

The cell counts below are estimates at 2 lanes, to be replaced by the first
synthesis.

.. list-table:: Cells by unit at 2 lanes
   :header-rows: 1

   * - unit
     - modules
     - domain
     - cells
   * - probe ingress
     - ``soe_ingress``
     - core
     - 1,500
   * - assembler
     - ``soe_assembler``
     - core
     - 1,000
   * - frame store
     - ``soe_frame_store``
     - core
     - 2,000
   * - readout
     - ``soe_readout``
     - core
     - 2,500
   * - compaction lanes
     - ``soe_lane``, 11,000 each
     - core
     - 22,000
   * - packetizer
     - ``soe_packetizer``, ``soe_crc32``
     - core
     - 5,000
   * - egress FIFO
     - ``soe_async_fifo``
     - core to link
     - 2,500
   * - credit return
     - ``soe_credit_sync``
     - link to core
     - 400
   * - host receive
     - ``soe_async_fifo``, ``soe_force_rx``
     - link to core
     - 2,500
   * - force store
     - ``soe_force_store``
     - core
     - 800
   * - force bus
     - ``soe_force_bus``
     - core
     - 700
   * - swap controller
     - ``soe_swap_ctrl``
     - core
     - 500
   * - register ring
     - ``soe_ring_node``, ``soe_regs``
     - ring to core
     - 1,500
   * - clocks and resets
     - ``soe_clk_mux``, ``soe_rst_sync``
     - all
     - 100
   * - total
     -
     -
     - 43,000

.. list-table:: Placed instances at 2 lanes
   :header-rows: 1

   * - item
     - instances
   * - synthesized cells
     - 43,000
   * - hold buffers at the 848 macro inputs, up to five each
     - up to 4,200
   * - hold repair on scan paths
     - 1,600
   * - clock trees
     - 450
   * - total with the macro clocks on time
     - about 49,000

The early macro clocks remove most of the macro hold buffers, which brings
2 lanes to about 45,000 to 46,000 placed instances. One lane more or less
moves the count by about 11,000. ``LANES`` is set from the first synthesis
and a trial placement with a trial clock tree and hold repair, to the value
whose placed instance count comes nearest 46,000. The count must in any case
stay under the ceiling of 92,000 cells in the specification's limits.

The trial placement sets ``LANES`` to 1, the default of ``soe``. A lane
synthesizes to about 13,900 cells, not the 11,000 estimated, and the trial
counted 55,068 instances at one lane and 68,996 at two after its tree and
hold repair, taps and macros left out. The routed block at one lane has
43,166 standard cells (route-l1f), the nearest lane count to the estimate of
46,000. The run records give the figures and their runs.

Floorplan
---------

Die size
~~~~~~~~

The die is sized for 54% utilization of the core less the PLL keep-out, with
an estimated 6,200 um2 of standard cells.

.. list-table:: Die size
   :header-rows: 1

   * - item
     - derivation
     - um2
   * - frame store macros
     - 4 x 16.72 x 84
     - 5,617.9
   * - force store macros
     - 4 x 16.72 x 42
     - 2,809.0
   * - standard cells
     - estimate
     - 6,200
   * - placed area
     -
     - 14,627
   * - core less keep-out at 54%
     - 14,627 / 0.54
     - 27,087
   * - PLL keep-out
     - 30 x 30
     - 900
   * - core
     -
     - 27,987
   * - outline at 3:2
     - height sqrt(27,987 / 1.5) = 136.6 um, width 204.9 um
     - 205 x 137 um

The core is the die outline snapped to whole rows (0.27 um) and sites
(0.054 um). The estimate above was made at two lanes. With one lane the
synthesized cells and macros take 14,220 um2, and the outline was fixed at
RTL freeze at 200.232 x 138.240 um (27,680 um2, core 199.152 x 137.160 um
inside a margin of two rows), which gives 53.8% of the core less the
keep-out. Later netlists keep that outline.

Macros and regions
~~~~~~~~~~~~~~~~~~

The macros have their pins on M4 along one vertical edge (the west edge in
R0). They are placed in R0 or MY only. Each store is one row of four
macros with two pin channels about 20 um wide. In each channel the macro on
the west is mirrored (MY), so that the channel sees the pins of both halves
of one slice. The channels of the force row line up with those of the frame
row across the middle band.

.. list-table:: Macro placement
   :header-rows: 1

   * - object
     - x (um)
     - y (um)
     - orientation
   * - A0
     - 32.0 to 48.7
     - 53 to 137
     - MY
   * - low channel (bits 127:0)
     - 48.7 to 68.7
     - 53 to 137
     -
   * - B0
     - 68.7 to 85.4
     - 53 to 137
     - R0
   * - B1
     - 85.4 to 102.2
     - 53 to 137
     - MY
   * - high channel (bits 255:128)
     - 102.2 to 122.2
     - 53 to 137
     -
   * - A1
     - 122.2 to 138.9
     - 53 to 137
     - R0
   * - VA
     - 32.0 to 48.7
     - 0 to 42
     - MY
   * - value channel
     - 48.7 to 68.7
     - 0 to 42
     -
   * - VB
     - 68.7 to 85.4
     - 0 to 42
     - R0
   * - MB
     - 85.4 to 102.2
     - 0 to 42
     - MY
   * - mask channel
     - 102.2 to 122.2
     - 0 to 42
     -
   * - MA
     - 122.2 to 138.9
     - 0 to 42
     - R0

.. list-table:: Regions
   :header-rows: 1

   * - region
     - place
     - contents
   * - PLL keep-out
     - x 0 to 30, y 0 to 30
     - no cells (placement blockage) and no routing on M1 to M6
   * - clock root
     - northeast corner of the keep-out
     - glitch-free mux, ``clk_core`` test mux and root buffer
   * - west strip
     - x 0 to 32, above the keep-out
     - ingress registers, assembler, force bus port and transport
       registers, next to their pins
   * - channels
     - between the macros of each row
     - channel registers, read registers and a bank-select replica for the
       two macros of the channel
   * - middle band
     - x 32 to 139, y 42 to 53
     - swap controller and the bank-select spine
   * - east region
     - x 137 to 200
     - readout, lanes, packetizer, CRC, both asynchronous FIFOs, the link
       port registers at the east edge and the ring node near the north edge

The channel mouths get soft placement blockages, so that the channel
registers keep the room next to the macro pins. At 2 lanes the east region
(about 66 x 137 um) holds about 36,000 of the 43,000 synthesized cells,
roughly 5,000 um2, so it runs near 55%, close to the block average. The logic
at the east edge is mostly ``clk_link`` logic, which keeps the core registers
within reach of the trunk.

Pins
~~~~

Pins are placed on M4 on the west and east edges and on M5 on the north and
south edges (0.048 um track pitch on both).

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span
   * - west
     - ``pi_``, ``fb_``, ``clk_sel``, ``clk_core_out``
     - 390
     - y 30 to 137, 2,229 tracks. ``clk_sel`` and ``clk_core_out`` at the
       bottom next to the clock root, ``fb_`` above them near the force row
       and ``pi_`` at the top near the frame row
   * - east
     - ``lk_``, ``clk_link``
     - 269
     - the whole edge, 2,854 tracks
   * - north, west part
     - ``core_rst_n``, ``st_``, ``scan_``
     - 36
     - M5, x 1.4 to 28.6, above the west strip
   * - north, east part
     - ``link_rst_n``, ``ring_rst_n``, ``clk_ring``, ``rg_``
     - 21
     - M5, x 140.3 to 197.8, above the east region
   * - south
     - ``pll_hi``, ``pll_lo``
     - 2
     - M7, x 26.8 and 28.2, within the keep-out's width, which no cell and
       no wire below M7 enters

The ``st_ack`` synchronizers are placed beside their north pins to meet the
0.30 ns bound.

Clock trunk
~~~~~~~~~~~

The ``clk_core`` tree is built by hand over the register mass. Every
register hangs on a leaf driver (a copy of its clock gate, or a leaf buffer
for registers without a gate) with at most 16 registers within 50 um. At
most 12 leaf drivers within 30 um hang on a tap, at most six taps within
90 um on a hub, and the hubs of each region (the west strip, each channel
with its share of the band, the east region) on one region buffer. The
root buffer beside the test mux drives the four region buffers, so every
register is six cells below the test mux. The root, region and hub nets are
routed on M6 and M7, the root and region nets 0.16 um wide (the next width
that the layers' width table allows). The tree is balanced by sizing on
global-route parasitics. ``clk_link`` and ``clk_ring`` enter at the east and
north edges and have their own trees from the tree builder.

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

The grid has rails on M1 and M2 along the rows, straps on M5 and M6 at a
5.4 um pitch, M7 straps at 5.4 um, M8 pairs at 12.5 um and M9 straps at
21.6 um, with the block's supply pins on the M9 straps. The chip's grid
must contact every M9 strap of both rails at y = 19.12, 69.12 and
119.12 um, the same rows for VDD and VSS. The M8 pairs lie under those
rows, so a contact's current crosses at most 1.3 um of M9. Only M7 and
above cross the keep-out. Every row is filled and the tap cells are kept.
Signals are routed on M1 to M7, and M8 and M9 carry power only.

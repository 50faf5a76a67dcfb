Dunakeszi-SOE design review
===========================

The plan of the block was checked for faults in normal operation, at its
limits, on errors and at mode changes, and its budgets were recomputed.
Every finding was shown with a concrete failing case. Findings R1 to R9
come from that check, C1 to C4 from a later reading of the plan, C5 from
the ``credit_starve`` bench run, and R10 from the short clock phase that
the ``rate_switch`` run excused in core resets. Each fix is part of the
specification. The status column gives what has run so far. A bench run
named there passes on the RTL. The routed figures come from the layout of
record, route-l1h, where sign-off's ``gatesim`` check ran every bench run on
the final netlist.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 6 30 30 22 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - The replicas loaded from a swap-strobe register behind the AND of
       the synchronized acknowledgments, the ``st_ack`` inputs had 0.94 ns
       from their pins, and the swap waited for the readout drain after
       the acknowledgments. An incompressible frame (576 flits) behind a
       full active half put the swap about 355 core cycles after the last
       acknowledgment in FULL. With no drain left, a metastable first
       sample still gave 6 edges.
     - The requests rise only after readout has issued its last standby
       read and while the force receiver is between packets. The replicas
       load straight from the AND, and the synchronizers sit beside the
       north pins with a 0.30 ns bound. The swap edge is the replica load,
       less than 4 cycles plus 0.32 ns after the pin.
     - ``swap_latency``, with the last acknowledgment swept across a core
       period in FULL and REDUCED and one case with readout still
       draining, on RTL and on the routed netlist. Sign-off timing,
       max-delay item for ``st_ack``.
     - ``swap_latency`` passes on the RTL in FULL and REDUCED, where the
       swap edge is the third core edge after the pin, under 3 cycles in
       zero delay (2829 ps in FULL with the acknowledgment 1 ps after a
       core edge), and on the final netlist (sign-off ``gatesim``). With
       the pin delay and a late synchronizer sample the bound is under 4
       cycles plus 0.32 ns, against the limit of 5. The ``st_ack``
       max-delay items pass in sign-off timing.
   * - R2
     - high
     - A 256-entry force packet takes 514 ns in REDUCED, while a
       compressible frame swaps every 320 ns. A swap after entry 99 made a
       table live with new entries 0 to 99 and old entries 100 to 255, and
       the rest of the packet then overwrote the live table.
     - The requests rise only between force packets, and no force packet
       starts while a request is up.
     - ``force_tables``, back-to-back full tables at the fastest swap rate
       in FULL and REDUCED, with each frame's force output checked as one
       whole table.
     - ``force_tables`` passes on the RTL.
   * - R3
     - high
     - With ``pi_valid`` held high through a swap, the assembler's write
       register loaded word 200 at the replica edge with the old pointer
       and wrote it into the new half. One word was lost and a stale word
       was sent later. The read muxes switched with the macros, so reads
       and strobes in flight returned data of the other half.
     - Every access carries the half bit taken at issue, and each read mux
       uses the delayed half bit of its access. Pointer reset, word-count
       capture and readout start happen on the swap edge. Writes and reads
       of one store pass the same number of registers to the macro.
     - ``swap_offsets``, with writes, reads and strobes at every offset
       from 6 cycles before to 2 cycles after the swap edge, each word and
       vector checked against the model.
     - ``swap_offsets`` passes on the RTL.
   * - R4
     - high
     - With 13 flits written to and 8 read from the 8-entry egress FIFO, a
       ``link_rst_n`` pulse reset only the read side. The link side then
       saw 13 flits and sent stale and repeated ones, the core side read a
       two-bit Gray jump and overran, and a credit counter showed 3 extra
       credits. A core reset alone left ``lk_rx_ready`` high while the
       force parser was in reset.
     - Both sides of both FIFOs and the core side of the credit logic are
       in a joint reset of the core and link domains. ``lk_rx_ready`` stays
       low until both sides are released. Credits stay consistent with the
       adapter, and the packet in progress is dropped.
     - ``reset_core``, ``reset_link`` and ``reset_ring``, each reset alone
       with 5 flits queued, a host packet half received and credits in use,
       and a transfer in the first cycle after release.
     - ``reset_core``, ``reset_link`` and ``reset_ring`` pass on the RTL.
   * - R5
     - high
     - Each branch enabled on its own select and the inverse of the other
       branch's synchronized enable. ``clk_sel`` rising at 5.000 ns and
       falling at 7.500 ns opened both gates and gave a 59 ps low phase on
       ``clk_core``, and down to 3.4 ps at other phase offsets.
     - A turn passes between the branches. Only the holder reads the
       select, it closes its gate before passing the turn, and a branch
       opens only after receiving it.
     - ``rate_switch`` with the phase monitor, the ``clk_sel`` return swept
       in 10 ps steps over 4 ns at several PLL phase offsets, on RTL and on
       the routed netlist. Every phase must be at least 470 ps and the two
       enables never high together.
     - ``rate_switch`` passes on the RTL with the select return swept in
       10 ps steps over 4 ns at four PLL phase offsets (3,208 returns), and
       on the routed netlist (``make sim-rate-switch``, zero delay,
       shortest ``clk_core_out`` phase 472.0 ps).
   * - R6
     - medium
     - An ICG followed by an OR2 delays the falling edge by 4 to 10 ps more
       than the rising edge at SS and TT. The ``clk_core`` low phase in
       steady FULL was 462 to 468 ps, which no zero-delay run can show.
     - The gated clocks are combined by matched SLVT inverters and a NAND2,
       with at most 1.5 ps of duty error from the PLL pins to the mux
       output. Every functional mode sets a 0.470 ns minimum pulse width
       on the mux output.
     - Sign-off timing, pulse-width item at the mux output at SS, TT and FF
       in FULL and REDUCED.
     - Sign-off's pulse-width items report register clock pins only, so
       the bound at the mux output has a ``tool:`` row in the pending list.
       With the NAND2 at its smallest size (since route-l1e), static timing
       without derate (``make check-mux-phase`` on route-l1f) gives 470.95
       to 472.45 ps for both phases at SS, TT and FF, and the timed
       rate-switch run 471.04 ps at the least. Closed by the stand-ins.
   * - R7
     - high
     - From a root at the southwest corner, the port driver, the mux chain
       and a test mux took about 115 ps. A tree built from a sink centroid
       in the east needed about 340 um of wire to the far sinks with a
       gated level on top. The insertion came to 420 to 460 ps against
       350 ps, and the gated branches were the ones estimated at 84 ps of
       skew.
     - 80 ps through the mux and 260 ps below the root, SLVT clock cells,
       a hand-placed M6 and M7 trunk with double width and spacing along
       the middle band, clock gates as leaf drivers with every gated net
       given as a clock net, core registers within about 250 um of the
       root, and the macro clocks 50 ps early on the register tree.
     - Trial placement with the trial clock tree (runs/), insertion and
       skew of ``clk_core`` at SS and FF in FULL and REDUCED measured by
       the project's clock insertion script, and again on the routed
       database.
     - Insertion and skew met on route-l1f. The middle-band trunk
       of route-l1c gave 393 ps and 102 ps (71.8 ps with common-path
       credit) at SS. The tree was rebuilt over the register mass: root,
       one buffer per region, hubs, taps and the clock-gate copies as leaf
       drivers, the trunk nets on M6 and M7, balanced on global routes
       (run record "Region tree for clk_core"). On route-l1d with
       sign-off's parasitics the skew with common-path credit was 81.4 ps
       at SS. route-l1e added pad buffers to the leaf drivers left early;
       its skew was 83.8 ps at SS, since routing added 26 ps to the
       57.7 ps balanced on global routes. route-l1f adds a skew step to
       the routed ECO, which gave the early west region's buffer and its
       three hubs the LVT flavour (run record "Sixth routed layout"): on
       sign-off's parasitics the insertion is 337.1 ps at SS in FULL
       (335.9 ps in REDUCED), 267.6 ps at TT and 231.5 ps at FF, and the
       skew 72.0 ps at SS, 67.2 ps at TT and 67.3 ps at FF. The frame
       store SRAM clocks are not 50 ps early (see the README's open
       items).
   * - R8
     - medium
     - A separate address register made the force latency 6 cycles at the
       pins and 7 in the emulator's registers. It left no room for a
       transport register on the 110 um route from the mask channel.
     - The registered strobe is the macro chip enable, with the address
       held in the read pointer, which gives exactly 5 cycles at the pins.
     - ``force_latency``, counted at the pins on RTL and on the routed
       netlist.
     - ``force_latency`` passes on the RTL, 5 cycles, and on the final
       netlist (sign-off ``gatesim``).
   * - R9
     - medium
     - The unit table adds to 43,000 cells. Five hold buffers at each of
       the 848 macro inputs, about 1,600 scan hold buffers and a 450-cell
       clock tree bring 2 lanes to about 49,000 placed instances.
     - The estimate counts them. The macro clocks run early to remove most
       macro hold buffers, and the lane count and die are set from a trial
       placement with a trial clock tree and hold repair.
     - Trial placement (runs/), instance count and utilization against
       46,000 and 54%.
     - The trial at one lane: 46,320 instances after the tree and hold
       repair (7,137 hold buffers), 53.8% at floorplan and 58.5% placed.
       Two lanes counted 68,996 with the first trial tree, so ``LANES``
       is 1. Routed (route-l1f): 43,166 standard cells and 4,428
       taps, 60.5% of the core less the keep-out.
   * - R10
     - high
     - Each branch of the clock mux took its reset state on its own falling
       edge. In REDUCED, a ``core_rst_n`` assertion that reached the
       ``pll_hi`` branch on a ``pll_hi`` falling edge while the ``pll_lo``
       gate was still open opened both gates until the next ``pll_lo``
       falling edge. ``clk_core_out`` gave low phases down to 13 ps and high
       phases made of both PLL outputs. The receive block and the force
       consumer, which this reset does not reach, are clocked from that pin.
       The ``rate_switch`` run excused one short phase per core reset and
       saw 13 in 32 resets.
     - A core reset asks for ``pll_hi`` through the turn handshake. In reset
       the ``pll_hi`` branch reads the select as low, and the ``pll_lo``
       branch closes its gate and copies the ``pll_hi`` toggle, so it hands
       back the turn and never takes it. The direct reset of the toggles is
       replaced by a park request and acknowledge between the branches, so
       that ``pll_hi`` takes the turn from a known value only while
       ``pll_lo`` is parked. Each branch retimes its synchronized reset on
       its falling edge.
     - ``rate_switch`` with the phase monitor through every core reset, and
       no short phase excused. It makes 15 resets just before a ``pll_hi``
       falling edge inside a ``pll_lo`` high phase, 32 in REDUCED at eight
       points of the ``pll_lo`` period and 16 during a switch. Every high
       phase must be one whole PLL high phase, and ``clk_core_out`` must
       run from ``pll_hi`` within the time of a switch. Four-state reset on
       the RTL.
     - ``rate_switch`` passes on the RTL with no clock error in the 63
       resets, against 38 errors before the fix (15, 20 and 3), and the
       shortest phase stays 0.472 ns. The four-state reset run passes on
       the RTL. Both runs also pass on a netlist synthesized from the fixed
       RTL by the project's synthesis script (``make sim-rate-switch``,
       zero delay). The layout of record predates the fix, and the sign-off
       crossing list does not name the park synchronizers yet.
   * - C1
     - high
     - ``clk_core`` is made inside the block, and no port gave it to the
       neighbours on ``pi_`` and ``fb_``. Two independent muxes fed by the
       same PLL outputs and ``clk_sel`` can finish a switch one edge apart,
       so a probe word or a force vector is lost or taken twice.
     - ``clk_core`` after its test mux is driven out on ``clk_core_out``,
       and the neighbours clock their ports from it.
     - ``rate_switch``, which checks the phases of ``clk_core_out`` with
       no lost or duplicated word allowed. Every bench run clocks the
       neighbours from ``clk_core_out``.
     - ``rate_switch`` passes on the RTL and on the routed netlist. The
       port is driven from a tree buffer near the west edge, chosen to
       match the mean arrival at the ``pi_`` and ``fb_`` port registers,
       and sign-off's port-register items of the ``clocks`` check pass on
       route-l1c.
   * - C2
     - high
     - Resetting the core's credit counters on a core reset gives the core
       its full credits per VC while the adapter still holds flits, so the
       adapter's buffers overflow. Keeping them while the egress FIFO is
       flushed loses the credits of the dropped flits, so the VC starves.
     - The link side keeps per-VC counts of sent flits and returned
       credits that only ``link_rst_n`` clears. The core reloads its count
       of pushed flits from the sent count while its side is in reset.
     - ``reset_core`` and ``reset_link``, each followed by a check that
       every VC has exactly its 32 credits, and ``credit_starve``.
     - ``reset_core``, ``reset_link`` and ``credit_starve`` pass on the
       RTL.
   * - C3
     - high
     - A second force table could overwrite a committed shadow table before
       it was used. A swap without a new table made an old or never-written
       table active again.
     - Each force half has a count and a full flag. A committed table sets
       the shadow half full and no further packet starts. A half's count is
       cleared when it becomes shadow, so a swap without a new table
       activates an empty table.
     - ``force_tables``, with tables arriving both faster and slower than
       the swaps, and ``force_edges`` (pointer saturation).
     - ``force_tables`` and ``force_edges`` pass on the RTL.
   * - C4
     - high
     - After a core reset the rest of a host packet was parsed as a new
       packet. After a link reset alone the parser stayed inside a packet.
       A packet cut in egress by a reset left the adapter without a
       trailer.
     - The link side keeps an open-packet flag for ``lk_rx`` and discards
       flits through the next ``lk_rx_last``. The parser is in the joint
       reset. A cut egress packet is closed by an abort flit on ``lk_tx``.
     - ``reset_core`` and ``reset_link``, each with a host packet half
       received and an egress packet half sent, and ``force_edges`` with a
       core reset inside a host packet whose remaining entries look like
       headers.
     - ``reset_core``, ``reset_link`` and ``force_edges`` pass on the RTL.
   * - C5
     - medium
     - Readout feeds the lanes in word order, because every word is XORed
       with its predecessor. With ``VC_MASK`` giving each lane one VC and
       no credit returned on one of them, the starved lane stops after its
       first packet, its input queue fills, and readout stops for every
       lane. A VC without credit does not stall only the lane that uses it.
     - The guarantee is narrowed. Packets of different VCs interleave flit
       by flit in the egress FIFO and on ``lk_tx``, so flits already made
       by other lanes never wait behind a VC without credit, and a lane
       whose VC has no credit moves to another of its enabled VCs at its
       next packet. A VC starved for longer than it takes to fill the
       stalled lane's input queue stalls readout as a whole until its
       credits return. This is accepted.
     - ``credit_starve``, each VC starved in turn with one VC per lane. The
       other lanes must deliver their first packet and the starved VC must
       use exactly its 32 credits.
     - ``credit_starve`` passes on the RTL. The move to another VC is not
       checked on its own.

Counter-clear revision
----------------------

The change that lets the host clear ``STAMP_ERRORS`` and ``FORCE_DROPS``
(``CTRL.CLEAR_COUNTS``, with ``REVISION`` at 0x05) was reviewed against the
requirements and the specification before it was written, by the same rule
as the plan: concrete failing cases only. The reviewed proposal carried the
clear in the RW set, cleared the counters through logic at the copy edge,
and marked the revision in ``ID``. Findings E1 to E6 come from that review,
worked edge by edge and in a zero-delay model of the register copy. The
fixes are in the specification and in the RTL.

.. list-table:: Findings on the counter-clear revision
   :header-rows: 1
   :widths: 4 6 30 30 22 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - E1
     - high
     - A ``ring_rst_n`` pulse of 1 ns, which the specification did not
       forbid, released the core side of the copy about two core edges
       after the pin rose, before the ring side had reset its request at a
       ring edge. The core copied the old set again, with its clear, and
       once more when the request then fell: one clear write cleared the
       counters three times, and a clear not yet copied was applied twice.
       Pulses of 5 and 8 ns did the same at some offsets. At a few offsets
       ``config_hold`` changed 316 ps before the copy edge that loaded it.
     - ``ring_rst_n`` must stay low for at least 30 ns (three ``clk_ring``
       cycles) with both clocks running, which covers a first ring edge
       that misses the assertion, the request synchronizer and a
       ``clk_core`` stop in a rate switch. No pulse of 10 ns or more showed
       the fault.
     - ``ring_clear`` run, a 30 ns ring reset with a clear in flight.
     - ``ring_clear`` passes on the RTL: twelve ring resets of at least
       30 ns placed 2 to 47 ns after byte 5 kept the clear 8 times and
       dropped it 4 times, never twice; 16 of 17 mutants of the clear
       caught (``make eco-mutants``). The survivor, ``ring_clear`` without
       its ring reset, is proved equal to the patched logic at every output
       of the register ring's logic under ring resets of three ``clk_ring``
       edges (30 ns) or more (``make eco-formal``, SymbiYosys with ABC's
       PDR, both clocks free); with later pulses of any length allowed the
       same proof fails on ``clear_counts`` (``make
       check-eco-formal-faults``), which is this finding's case. Pulses
       under 30 ns are outside the specification and not run in the bench.
   * - E2
     - high
     - A revision field in ``ID`` bits 15:8 changes the block identifier
       that release 1.1 documents in bits 31:8. The bench's bring-up check
       of ``ID`` failed, and so would any host driver that identifies the
       block by ``ID``.
     - ``ID`` is unchanged. ``REVISION`` is a new RO register at the unused
       address 0x05, which reads 1 in this revision and 0 in release 1.1.
     - ``ring_clear`` run (``ID`` and ``REVISION`` reads).
     - ``ring_clear`` passes on the RTL and on the ECO's netlist (sign-off
       ``gatesim`` on eco-clear): ``ID`` unchanged, ``REVISION`` reads 1;
       a mutant with another ``REVISION`` value is caught.
   * - E3
     - medium
     - The clear was the AND of the copy strobe, ``config_hold[26]`` and the
       core side's ring reset, wired into the counters. That reset is
       asserted asynchronously. Falling 50 ps before the copy edge, it left
       some counter bits cleared and others not (0x0103 became 0x0003), or
       metastable, and nothing reloads the counters afterwards.
     - The clear is registered in ``clear_counts`` at the copy edge, with a
       synchronous reset, and clears the counters at the next edge, which
       is the edge from which the core acts on the set. The crossing entry
       names ``config_hold[26]`` and ``clear_counts``.
     - Sign-off ``crossings`` on the revision's layout; ``ring_clear`` run,
       clear edge checked against ``pi_ready``.
     - Sign-off ``crossings`` passes on eco-clear (18 of 18). ``ring_clear``
       passes; mutants with the clear unregistered or registered twice are
       caught.
   * - E4
     - medium
     - The interface description gave an RO value as at most 4 ring plus 4
       core cycles old (43.8 ns in FULL). A status copy taken at one core
       edge is held on the ring side for a whole round after it lands, and
       a read 57.2 ns after the copy edge returned it; with one metastable
       sample per round the age reaches about 78 ns. The bench had only
       read after 20 ring cycles.
     - The bound is 8 ring cycles, plus any ``clk_core`` stop. A read of a
       cleared counter shows the clear from 13 ring cycles after byte 5 of
       the clear write.
     - ``ring_clear`` run, the age of an RO value and the first cleared read.
     - ``ring_clear`` passes on the RTL: every read matches the modelled
       count at some moment in the 8 ring cycles before its address byte,
       and the first cleared read came 8 to 9 ring cycles after the clear
       edge.
   * - E5
     - medium
     - ``CLEAR_COUNTS`` shares ``CTRL`` with the enable. A write of
       0x0000_0002 clears the counters and also clears the enable, so
       ``pi_ready`` falls and ingress stops.
     - The interface description says so, and that a clear that must leave
       ingress running is written as 0x0000_0003.
     - ``ring_clear`` run, both write values.
     - ``ring_clear`` passes on the RTL: a write of 2 clears the enable,
       a write of 3 keeps it, and ``CTRL`` reads back 0 and 1.
   * - E6
     - low
     - The written-value bound left out the crossing delay of up to 0.94 ns
       and a ``clk_core`` stop. A metastable acknowledge sample and a
       switch to REDUCED at the round edge put the copy at about 47.6 ns
       against the 45 ns stated. The rate switch had no outcome for a
       clear in flight.
     - The bound is 4 ring plus 4 core cycles plus 1 ns, plus any
       ``clk_core`` stop (at most 10.97 ns for a switch). A clear in flight
       across a switch takes effect once, at its clear edge.
     - ``ring_clear`` run, a ``clk_sel`` switch with a clear in flight.
     - ``ring_clear`` passes on the RTL with six ``clk_sel`` switches 0 to
       30 ns after byte 5, each clear taking effect once, within the bound
       plus 10.97 ns.

Reset assertion
---------------

A later reading of the RTL against the specification's resets, each
asserted at any point of any clock's cycle, found one fault with four
failing cases. Its fix is in the specification (Resets) and the RTL.

.. list-table:: Findings on the reset assertion
   :header-rows: 1
   :widths: 4 6 30 30 22 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - high
     - Each domain's reset synchronizer cleared both stages from the pin,
       and its output was a logic term of registers outside that reset.
       With ``core_rst_n`` falling alone just before a ``clk_link`` edge,
       a flit could leave on ``lk_tx`` uncounted (the VC then stalled for
       good), the adapter and the block could disagree on the last flit of
       a host packet (the next table lost, or a drop counted), and the
       force bus could show a torn vector. A ``ring_rst_n`` falling just
       before a core edge could tear the core's ``FRAME_WORDS``,
       ``STOP_MASK`` or ``VC_MASK`` for one edge.
     - The pin clears only the first stage, and the second stage samples
       it, so every register, logic term and port of a domain enters reset
       at one clock edge. The clock mux keeps its own synchronizers and
       retimes them on its falling edges.
     - ``make sim-reset-sweep-timed``, a timed simulation of the netlist
       with the fall of each reset swept across a ``clk_link`` and a
       ``clk_core`` cycle under traffic. The bench's reset runs.
     - The sweep fails on the netlist before the repair, after its clock
       tree, in every run (torn force vectors, a lost host table, a stray
       drop, a stalled VC and a torn ``FRAME_WORDS``) and passes 400 falls
       on route-l1h. Torn ``STOP_MASK`` and ``VC_MASK`` values are argued
       from the RTL only.

Bench results
-------------

The figures of the bench runs are kept with the runs that made them, in the
run record "Bench results".

Model checking
--------------

Three Murphi models check the protocols at reduced sizes. ``make model``
runs all three in about two minutes.

.. list-table:: Models
   :header-rows: 1
   :widths: 10 34 28 28

   * - model
     - checks
     - sizes
     - left out
   * - ``credit``
     - Pushed and sent counts agree with the flits in the FIFO and at the
       adapter, the adapter never holds more than its credits, no flit is
       lost, repeated or reordered, an abort flit is sent only inside a
       packet and ahead of any new flit on its VC, and every lane keeps
       finishing packets after the resets.
     - 2 lanes with one VC each, 2 credits per VC on 2-bit counts, an
       egress FIFO of 2 flits, packets of 3 flits, at most 2 reset
       assertions
     - VC choice within a lane, the host receive direction, and a Gray
       count sampled in the middle of its jump to zero at a link reset
   * - ``swap``
     - Every half has one owner, the active and shadow tables are whole,
       no swap comes before the frame is complete or readout has drained
       or while a stopped domain runs, no word or force vector comes from
       another frame or table, and no acknowledgment falls during a
       request.
     - 2 stop domains, frames of 2 words, force tables of 2 entries, a
       host FIFO of 2 flits, tags modulo 3, at most 2 resets, each reset
       one atomic step
     - a stale acknowledgment pulse still inside the synchronizer flops,
       egress and credits, ``CTRL.enable``, and ``FRAME_WORDS`` changing
       during a frame
   * - ``pipeline``
     - One rule per ``clk_core`` edge. Read multiplexers select a macro that
       read, a write and a read never meet in one macro, nothing is read
       before it is written, every force vector comes from the right entry
       and table, and the swap edge is within the synchronizer bound.
     - one stop domain, frames of 1 or 2 words (``FRAME_WORDS`` taken at
       each swap), force tables of 2 entries, tags modulo 2
     - resets, the ingress skid buffer, readout stalls for lane room, the
       force bus transport and port registers, and host flits waiting in
       the host FIFO

.. list-table:: Model runs on the current models
   :header-rows: 1

   * - model
     - result
     - states
   * - ``credit``
     - no error found
     - 836,160
   * - ``swap``
     - no error found
     - 5,316,519
   * - ``pipeline``
     - no error found
     - 140,084

The credit model releases the core side of the joint reset in one atomic
step, once the link side is clear and the core holds the current sent
counts. The timing argument behind that step, a link-clear flag that
passes two stages more than the count synchronizers, is not proved by the
model.

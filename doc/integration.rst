Dunakeszi-SOE integration
=========================

Dunakeszi-SOE (``soe``) is placed in the chip as one flat hard block of
200.232 by 138.240 um in ASAP7, with its eight SRAM macros inside. It takes
two PLL outputs, makes its core clock in its own glitch-free mux and drives
that clock out again on ``clk_core_out`` for its two neighbours on the west
edge. Signal pins are on M4 on the west and east edges, on M5 on the north
edge and on M7 for the two PLL inputs. The supply pins are the M9 straps of
the block's grid, and signals inside the block use M1 to M7 only. Ports,
registers and the rules behind them are given in the interface description
(Dunakeszi-SOE interface) and the specification (Dunakeszi-SOE
specification).

Every layout figure in this manual comes from route-l1h (run record "Slew
repair on the routed database (route-l1h)"), the layout of the current
sources, built from synthesis with a buffer added on the routed database
to the enable net of the clock-gate copies. Figures described as measured
were printed by the project's port-latency script on that run's routed
database and SPEF, as given in Refreshing the figures. The timing, clock,
IR drop and scan figures come from the sign-off run of route-l1h and the
project's own checks on it. The reset behaviour described here is that of
the current sources. The items that sign-off does not judge are listed in
Known limits.

Pins
----

Every pin is drawn on the die boundary at its layer's minimum width
(0.024 um on M4 and M5, 0.032 um on M7) and 0.096 um long, centred on a
routing track. The span below runs from the centre of the first pin of a
group to the centre of its last, measured along the edge from the
southwest corner of the die.

.. list-table:: Pins by edge, measured on route-l1h
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pins
     - span (um)
   * - ``pll_hi``, ``pll_lo``
     - south
     - M7
     - 2
     - x 26.768 to 28.240
   * - ``clk_sel``, ``clk_core_out``
     - west
     - M4
     - 2
     - y 31.500 to 32.508
   * - ``fb_capture``, ``fb_valid``, ``fb_value``, ``fb_mask``
     - west
     - M4
     - 130
     - y 33.084 to 55.932
   * - ``pi_valid``, ``pi_ready``, ``pi_data``
     - west
     - M4
     - 258
     - y 56.172 to 137.100
   * - ``lk_rx_valid``, ``lk_rx_ready``, ``lk_rx_last``, ``lk_rx_data``
     - east
     - M4
     - 131
     - y 1.260 to 67.884
   * - ``clk_link``
     - east
     - M4
     - 1
     - y 69.132
   * - ``lk_tx_valid``, ``lk_tx_last``, ``lk_tx_vc``, ``lk_tx_data``,
       ``lk_cr_valid``, ``lk_cr_vc``
     - east
     - M4
     - 137
     - y 70.380 to 137.004
   * - ``core_rst_n``, ``st_req``, ``st_ack``, ``scan_clk``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - north
     - M5
     - 36
     - x 1.404 to 28.620
   * - ``link_rst_n``, ``ring_rst_n``, ``clk_ring``, ``rg_in_valid``,
       ``rg_in_data``, ``rg_out_valid``, ``rg_out_data``
     - north
     - M5
     - 21
     - x 140.316 to 197.772

Within a group the pins are evenly spaced, and every bus has bit 0 at the
start of the span (the south end of a vertical edge, the west end of the
north edge). The clock, reset and test pins are placed as follows.

.. list-table:: Clock, reset and test pins, measured on route-l1h
   :header-rows: 1

   * - pin
     - edge
     - layer
     - x (um)
     - y (um)
   * - ``pll_hi``
     - south
     - M7
     - 26.768
     - 0.048
   * - ``pll_lo``
     - south
     - M7
     - 28.240
     - 0.048
   * - ``clk_sel``
     - west
     - M4
     - 0.048
     - 31.500
   * - ``clk_core_out``
     - west
     - M4
     - 0.048
     - 32.508
   * - ``clk_link``
     - east
     - M4
     - 200.184
     - 69.132
   * - ``clk_ring``
     - north
     - M5
     - 146.076
     - 138.192
   * - ``scan_clk``
     - north
     - M5
     - 14.604
     - 138.192
   * - ``scan_en``
     - north
     - M5
     - 15.372
     - 138.192
   * - ``scan_mode``
     - north
     - M5
     - 22.380
     - 138.192
   * - ``core_rst_n``
     - north
     - M5
     - 1.404
     - 138.192
   * - ``link_rst_n``
     - north
     - M5
     - 140.316
     - 138.192
   * - ``ring_rst_n``
     - north
     - M5
     - 143.196
     - 138.192

PLL inputs and the keep-out
---------------------------

The PLL keep-out is the square from x 0 to 30 um and y 0 to 30 um at the
southwest corner of the die. It has no rows, and a hard placement blockage
and routing obstructions on M1 to M6 cover it. On route-l1h the project's
floorplan check finds no instance inside, and no supply or signal shape
below M7 lies in it. Above M6 it is crossed by the M7, M8 and M9 straps of
the supply grid with their vias and by the two PLL wires on M7, which are
the only signal nets over the keep-out.

``pll_hi`` and ``pll_lo`` are M7 pins on the south edge, within the
keep-out's width. The chip brings both PLL outputs to them on M7. Inside
the block each wire runs north on M7 over the whole keep-out (29.952 um of
M7 inside it on route-l1h) to its input buffer just north of the
keep-out, beside the glitch-free mux, the ``clk_core`` test mux and the
root buffer. ``clk_sel`` and ``clk_core_out`` are the lowest pins of the
west edge, just above the keep-out and next to that root.

Clocks
------

.. list-table:: Clocks that the chip supplies
   :header-rows: 1

   * - pin
     - source
     - FULL
     - REDUCED
     - SHIFT
   * - ``pll_hi``
     - PLL output 0
     - 943.4 ps
     - 943.4 ps
     - 943.4 ps
   * - ``pll_lo``
     - PLL output 1
     - 1250 ps
     - 1250 ps
     - 1250 ps
   * - ``clk_link``
     - link adapter
     - 1000 ps
     - 2000 ps
     - not used
   * - ``clk_ring``
     - register ring
     - 10 ns
     - 10 ns
     - not used
   * - ``scan_clk``
     - tester
     - not used
     - not used
     - 10 ns

``clk_core`` runs from ``pll_hi`` in FULL and from ``pll_lo`` in REDUCED,
and in SHIFT the PLL outputs clock only the mux. Both PLL outputs run in
every mode and must run during a core reset. They are taken as 50% duty at
the pins. All clocks are asynchronous to each
other. ``clk_sel`` is asynchronous and selects ``pll_hi`` when low and
``pll_lo`` when high. It may change at any time. The mux runs ``clk_core``
from the new source within 5 cycles of the old source plus 5 cycles of
the new one after the last change.

The core clock for the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core_out`` is ``clk_core`` after its test mux, driven out from a
buffer near the west edge on a branch of the core tree. The receive block
on ``pi_`` and the force consumer on ``fb_`` must clock their ports from
it, so that both ends of those ports see the same edges through a rate
switch and a reset. A second mux in the chip fed from the same PLL outputs
and ``clk_sel`` can finish a switch one edge apart from this one and lose
or repeat a word. In SHIFT the pin carries ``scan_clk``.

The latency below is measured from the edge at the PLL pin (``scan_clk``
in SHIFT) to the ``clk_core_out`` pin with the SPEF of route-l1h and
5 fF on the pin, as the block's SDC sets. A larger load in the chip makes
it longer. The nominal edges are timed without derate, and the early and
late figures carry the block's 5% derate as sign-off applies it. The SDC
also puts a ``BUFx4_ASAP7_75t_R`` driver on every input, which is included
here. Without it both edges reach the pin about 15 ps earlier at SS in
FULL (243.96 ps rising, 262.51 ps falling), which is what the Liberty views
give, because they are written without port drivers.

.. list-table:: ``clk_core_out`` latency from the PLL pin, measured on route-l1h (ps)
   :header-rows: 1

   * - mode
     - corner
     - rising edge
     - falling edge
     - rising, early to late
     - falling, early to late
   * - FULL
     - SS
     - 259.2
     - 277.3
     - 234.2 to 272.2
     - 247.4 to 291.1
   * - FULL
     - TT
     - 198.2
     - 208.6
     - 179.7 to 208.1
     - 186.4 to 219.0
   * - FULL
     - FF
     - 164.9
     - 171.2
     - 149.9 to 173.1
     - 153.1 to 179.8
   * - REDUCED
     - SS
     - 263.7
     - 282.6
     - 238.0 to 276.9
     - 252.0 to 296.8
   * - REDUCED
     - TT
     - 201.3
     - 212.5
     - 182.3 to 211.4
     - 189.6 to 223.1
   * - REDUCED
     - FF
     - 167.3
     - 174.3
     - 151.7 to 175.6
     - 155.6 to 183.0
   * - SHIFT
     - SS
     - 413.1
     - 438.5
     - 377.9 to 433.8
     - 396.6 to 460.5
   * - SHIFT
     - TT
     - 314.2
     - 335.3
     - 288.0 to 329.9
     - 303.1 to 352.1
   * - SHIFT
     - FF
     - 257.2
     - 275.4
     - 236.4 to 270.0
     - 248.9 to 289.2

The falling edge reaches the pin later than the rising edge. The
difference builds up along the buffers of the tree, each of which passes a
fall a little slower than a rise. The duty cycle at ``clk_core_out`` is
therefore not that of the mux output, whose phases the specification holds
to at least 470 ps (Dunakeszi-SOE specification, Clock mux duty). The high
phase at the pin is half the period plus the difference of the two nominal
edges, and the low phase is half the period less it.

.. list-table:: ``clk_core_out`` phases at the pin, nominal, measured on route-l1h (ps)
   :header-rows: 1

   * - mode
     - SS high / low
     - TT high / low
     - FF high / low
   * - FULL
     - 489.8 / 453.6
     - 482.1 / 461.3
     - 478.0 / 465.4
   * - REDUCED
     - 643.9 / 606.1
     - 636.2 / 613.8
     - 632.0 / 618.0

A neighbour that uses only the rising edge of ``clk_core_out`` is not
affected. A neighbour that also uses the falling edge must allow for a low
phase of 453.6 ps at SS in FULL.

Port budgets
------------

The port delays of the block's SDC are fractions of the port's own clock
period, or a fixed 4 ns on the ring ports and in SHIFT. They are counted
from the mean arrival of that clock at the block's registers, not from the
clock pin, so the block's clock insertion is not part of them. Each SDC
takes the register nearest the mean at every corner as the reference pin of
its input and output delays. Every minimum delay is zero. The chip's share
of each path is the external delay below.

.. list-table:: External delays, the chip's share
   :header-rows: 1

   * - ports
     - clock
     - FULL
     - REDUCED
     - SHIFT
   * - ``pi_valid``, ``pi_data``, ``fb_capture`` (in)
     - ``clk_core``
     - 50%, 471.7 ps
     - 50%, 625 ps
     - 4 ns
   * - ``pi_ready`` (out)
     - ``clk_core``
     - 50%, 471.7 ps
     - 50%, 625 ps
     - 4 ns
   * - ``fb_valid``, ``fb_value``, ``fb_mask`` (out)
     - ``clk_core``
     - 45%, 424.5 ps
     - 45%, 562.5 ps
     - 4 ns
   * - ``lk_`` inputs
     - ``clk_link``
     - 40%, 400 ps
     - 40%, 800 ps
     - 4 ns
   * - ``lk_`` outputs
     - ``clk_link``
     - 40%, 400 ps
     - 40%, 800 ps
     - 4 ns
   * - ``rg_`` inputs and outputs
     - ``clk_ring``
     - 4 ns
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - the chain's root
     - static
     - static
     - 4 ns

The asynchronous inputs (``clk_sel``, ``st_ack`` and the three resets)
and the ``st_req`` outputs have no external delay. The block bounds its
own part of them (0.94 ns, and 0.30 ns from ``st_ack`` to its first
synchronizer stage), and so it does for the chain ports in FULL and
REDUCED.

.. list-table:: Mean register arrival from the clock pin, measured on route-l1h (ps)
   :header-rows: 1

   * - mode
     - corner
     - ``clk_core``
     - ``clk_link``
     - ``clk_ring``
   * - FULL
     - SS
     - 271.1
     - 166.7
     - 113.2
   * - FULL
     - TT
     - 211.7
     - 126.9
     - 85.2
   * - FULL
     - FF
     - 180.2
     - 105.5
     - 71.0
   * - REDUCED
     - SS
     - 275.4
     - 166.7
     - 113.2
   * - REDUCED
     - TT
     - 214.6
     - 126.9
     - 85.2
   * - REDUCED
     - FF
     - 182.4
     - 105.5
     - 71.0
   * - SHIFT
     - SS
     - 423.7
     - 310.7
     - 213.2
   * - SHIFT
     - TT
     - 326.8
     - 231.7
     - 159.2
   * - SHIFT
     - FF
     - 271.9
     - 186.7
     - 129.2

The mean is taken as sign-off takes it, midway between the early and the
late arrival at each register, with the 5% derate and the SDC's input
driver. In SHIFT every root is fed from ``scan_clk``, and the figures are
from the ``scan_clk`` pin.

What the chip must meet
~~~~~~~~~~~~~~~~~~~~~~~

Let ``m`` be the block's mean register arrival of a port's clock and
``t`` the arrival of the same edge at the clock pins of the neighbour's
port registers, both from the same clock edge. The skew ``s = t − m``
enters every budget of the port. With ``D`` the external delay of the
table above, the chip must meet the conditions below on each path.

.. list-table:: Conditions on the chip's side of a port
   :header-rows: 1

   * - direction
     - setup
     - hold
   * - into the block
     - neighbour clock-to-output + wire ≤ ``D − s``
     - neighbour clock-to-output + wire ≥ ``−s``
   * - out of the block
     - wire + neighbour setup ≤ ``D + s``
     - wire ≥ ``s`` + neighbour hold

For the neighbours on ``pi_`` and ``fb_``, ``s`` is the offset of
``clk_core_out`` from the mean plus the chip's clock delay from the
``clk_core_out`` pin to the neighbour's port registers. The offset, taken
in the same way as the mean (midway between early and late), is given
below. A late neighbour clock takes from the input budget and from the
hold margin of the outputs, because the block's outputs are only held
until the mean arrival. On route-l1h the pin leads the mean, so ``s`` is
negative until the chip's clock delay to the neighbour exceeds that lead.

.. list-table:: ``clk_core_out`` offset from the mean ``clk_core`` arrival, measured on route-l1h (ps)
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - FULL
     - −17.9
     - −17.8
     - −18.7
   * - REDUCED
     - −17.9
     - −17.7
     - −18.8
   * - SHIFT
     - −17.8
     - −17.9
     - −18.7

For the link adapter and the register ring, which supply ``clk_link`` and
``clk_ring`` themselves, ``s`` is the arrival at their own port registers
less the block's mean arrival in the table above, both from the clock's
edge at the block's pin.

Resets
------

Each domain has an active-low reset pin, which may fall and rise at any
time. The pin clears the first stage of a two-stage reset synchronizer in
its domain, and the second stage samples the first on the domain's clock.
The domain therefore enters reset at the second edge of its clock after the
pin falls (its reset edge) and leaves reset at the third edge after the pin
rises, each one edge later with a late first sample, as the specification
gives in detail (Dunakeszi-SOE specification, Resets). ``scan_mode`` high
bypasses the synchronizers and passes the pin straight through.

.. list-table:: Reset pins
   :header-rows: 1

   * - pin
     - domain
     - minimum low time
     - clocks needed
   * - ``core_rst_n``
     - ``clk_core``, the clock mux, the core side of the joint reset
     - 10 ns
     - ``pll_hi``, ``pll_lo`` and ``clk_link``
   * - ``link_rst_n``
     - ``clk_link``, the link side of the joint reset
     - 10 ns
     - ``clk_link`` and the ``clk_core`` source
   * - ``ring_rst_n``
     - ``clk_ring``, the configuration copy on both sides
     - 30 ns
     - ``clk_ring`` and the ``clk_core`` source

The synchronizers that carry counts and handshakes between the domains
have no reset. They are flushed only by the clocks that run during the
pulse, which is why the pulse must last a few periods of the slowest clock
involved. Both PLL outputs must run during a core reset. A ``link_rst_n``
pulse shorter than 10 ns is allowed inside a core reset. A ``ring_rst_n``
pulse shorter than 30 ns can release the core side of the configuration
copy before the ring side has dropped its request, which repeats the last
copy and, with it, a counter clear that it holds.

The specification requires no order between the three pins. The parts
that two domains share order their own release. The egress and host FIFOs,
the force parser and the core side of the credit logic are in a joint
reset, which follows the AND of ``core_rst_n`` and ``link_rst_n`` through
a synchronizer on each side. The core side of the egress path leaves reset
only once the link side is out of reset and has no abort flit pending, so
``clk_link`` must run for the core to finish a reset.

The turn logic of the clock mux has no reset of its own and starts from an
unknown state, which a core reset resolves. The chip must therefore assert
``core_rst_n`` for at least 10 ns at power-up, with both PLL outputs
running, before the neighbours rely on ``clk_core_out``.

During a core reset
~~~~~~~~~~~~~~~~~~~

The receive block and the force consumer are not in the block's core
reset and keep running on ``clk_core_out``, so the mux keeps ``clk_core``
running from ``pll_hi`` through the reset. A core reset asks for
``pll_hi`` through the same turn handshake as a select change, and every
``clk_core`` phase stays a whole phase of one PLL output.

.. list-table:: ``clk_core`` and ``clk_core_out`` around a core reset
   :header-rows: 1

   * - event
     - behaviour
   * - any assertion
     - Runs from ``pll_hi`` no later than 10.97 ns after the assertion
       (5 cycles of each source).
   * - assertion in FULL
     - Keeps running from ``pll_hi`` without a break.
   * - assertion in REDUCED
     - The last ``pll_lo`` high phase ends at the second ``pll_lo``
       falling edge after the assertion. The clock then stays low while
       the turn returns and runs from ``pll_hi`` about 5.8 ns after the
       assertion. A switch to ``pll_lo`` already under way completes
       first, which takes longer.
   * - held in reset
     - Runs from ``pll_hi`` and ignores ``clk_sel``.
   * - release
     - Stays on ``pll_hi`` for at most 13.5 ns (9 ``pll_hi`` plus 4
       ``pll_lo`` cycles) after the release of a reset of at least 10 ns,
       then moves to ``pll_lo`` if ``clk_sel`` is high, in the time of a
       switch.

.. list-table:: Ports during a core reset
   :header-rows: 1

   * - ports
     - state
   * - ``clk_core_out``
     - running, as above
   * - ``pi_ready``
     - falls at the core reset edge, and both frame halves are emptied
   * - ``fb_valid``, ``fb_value``, ``fb_mask``
     - zero from the core reset edge, and capture strobes are ignored
   * - ``st_req``
     - falls at the core reset edge, and a swap in progress is abandoned
   * - ``lk_tx``
     - flits from the egress FIFO up to the edge before the link side's
       joint reset edge, then one abort flit on every VC with a cut
       packet, each as soon as it has a credit
   * - ``lk_cr``
     - returns counted by the link side, which keeps its counts
   * - ``lk_rx_ready``
     - falls at the first ``clk_link`` edge after the pin falls (the
       second with a late first sample) and stays low until both sides of
       the joint reset are released, after which the rest of a cut host
       packet is discarded through ``lk_rx_last``
   * - ``rg_``
     - running, and the configuration copy to the core continues

.. list-table:: First access after a reset, from the rise of the pin
   :header-rows: 1

   * - reset
     - first access
     - bound
   * - ``core_rst_n``
     - ``pi_ready`` high
     - within 5 core edges
   * - ``core_rst_n``
     - capture strobe honoured
     - every strobe registered from the third core edge (the fourth with
       a late first synchronizer sample)
   * - ``core_rst_n`` or ``link_rst_n``
     - host flit accepted on ``lk_rx``
     - within 40 link edges of the later of the two pins
   * - ``ring_rst_n``
     - first ring frame sent
     - 3 ring edges

The effect of each reset alone on every kind of traffic, and the probe
words that a reset may lose, are given in the specification
(Dunakeszi-SOE specification, Resets). What the link adapter must do around
a link reset is given in the interface description (Dunakeszi-SOE
interface, ``lk_tx`` and ``lk_cr`` during a reset).

Supply
------

The block's supply pins are its M9 straps, 1.6 um wide and running the
full height of the core, 9 for VDD and 10 for VSS. Each rail has a strap
every 21.6 um, and the two rails alternate.

The IR drop figure of the block assumes the following feed, which is a
requirement on the chip. The chip's grid must contact every M9 strap of
both rails at y = 19.12, 69.12 and 119.12 um, 50 um apart along the
strap, the same rows for VDD and VSS. This makes 27 contacts on VDD and 30
on VSS. Under every contact row the grid places a pair of M8 straps at
the minimum spacing, VSS 1.3 um below the row and VDD 1.3 um above it, so
the current of a contact crosses at most 1.3 um of M9 to reach M8 of its
own rail.

.. list-table:: M9 straps, measured on route-l1h
   :header-rows: 1

   * - rail
     - straps
     - strap centres, x (um)
     - contact rows on every strap
   * - VDD
     - 9
     - 7.74, 29.34, 50.94, 72.54, 94.14, 115.74, 137.34, 158.94, 180.54
     - yes
   * - VSS
     - 10
     - 4.54, 26.14, 47.74, 69.34, 90.94, 112.54, 134.14, 155.74, 177.34,
       198.94
     - yes

The block's share of the static IR drop is at most 3% on each rail, at the
power of the workload run with the SRAM allowances of the specification
(Dunakeszi-SOE specification, Cell mix and IR drop). The sign-off run of
route-l1h took the drop under the feed above, with ideal supplies at the
27 VDD and 30 VSS contacts, at 70.75 mW at TT.

.. list-table:: Static IR drop under the feed above, sign-off of route-l1h
   :header-rows: 1

   * - rail
     - limit
     - drop
     - worst point, x and y (um)
   * - VDD
     - 3%
     - 0.96% (6.75 mV)
     - 199.395, 85.59 (the output buffer of ``lk_tx_data[31]``)
   * - VSS
     - 3%
     - 0.89% (6.2 mV)
     - 65.475, 121.5 (a hold buffer)

Scan and test modes
-------------------

The block has eight scan chains, shifted from ``scan_clk`` in SHIFT. The
two test-mode pins are set as follows.

.. list-table:: Test-mode settings
   :header-rows: 1

   * - operation
     - ``scan_mode``
     - ``scan_en``
   * - functional (FULL, REDUCED)
     - 0
     - 0
   * - shift (SHIFT)
     - 1
     - 1
   * - capture
     - 1
     - 0

``scan_mode`` is static. It selects ``scan_clk`` on the three clock roots
(``clk_core``, ``clk_link``, ``clk_ring``) and bypasses the reset
synchronizers, which is why the tester must hold the resets high while it
shifts. ``scan_en`` selects the scan input of every scan flip-flop and is
also the test enable of every clock gate. With ``scan_en`` low every scan
flip-flop takes its D input and every clock gate follows its enable. No
mode of the SDC times capture.

.. list-table:: Scan chains on route-l1h
   :header-rows: 1

   * - chain
     - ports
     - root
     - flip-flops
   * - 0 to 5
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk_core``
     - 1,687, 1,687, 1,688, 1,687, 1,687, 1,688
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_link``
     - 1,418
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ring``
     - 203

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and every flip-flop
of a chain is clocked from the chain's root. In SHIFT each root gets a
clock of its own generated from ``scan_clk``, and the chain's ports are
timed against it with 4 ns of external delay each way (10 ns period,
300 ps setup and 8 ps hold uncertainty). ``pll_hi`` and ``pll_lo`` keep running
and clock only the mux. The chain lengths come from the scan-shift
simulation of route-l1h, which shifted four patterns through every chain.

Hand-off views
--------------

The block is handed over as an abstract (LEF), Liberty timing models for
FULL, REDUCED and SHIFT at SS, TT and FF, the gate-level netlist, the
SPEF, the SDC of each mode and the GDS. The list of views and the command
that writes them are given in the project overview (Dunakeszi-SOE, Use).

The LEF obstructs M1 to M8 over the whole die and leaves M9 open, where the
VDD and VSS pins are the straps given under Supply. One SPEF serves SS, TT
and FF, because the platform's extraction rules hold one process corner.

Each Liberty view holds one mode at one corner. Its setup and hold arcs
carry the block's 5% derate, so the chip must not derate them again. Its
delay arcs carry none. These are the clock-to-output arcs of the outputs,
the clock tree arcs of the clock inputs and ``clk_core_out``, and the
integrator derates them on the ``soe`` instance with the block's early
0.95 and late 1.05. ``clk_core_out`` is one positive-unate combinational
arc from the clock pin of the mode (``pll_hi`` in FULL, ``pll_lo`` in
REDUCED, ``scan_clk`` in SHIFT), whose rise and fall tables give the two
edges of that clock. ``make views`` times every port arc of every view
against flat timing of the block at its corner and fails if one differs
by more than 3 ps. On route-l1h the 402 arcs of the nine views are within
1.86 ps, the largest difference being the rising ``clk_core_out`` arc at
SS in each mode.

When the block is timed flat from its netlist and SPEF, the SDC of each
mode carries the derates, 0.95 early and 1.05 late on cell and net delays
and 0.90 and 1.10 on the SRAM macros, which have a typical view only.

Known limits
------------

The sign-off verdict and the project's own checks of the layout handed
over are given in the project overview (Dunakeszi-SOE, Status), which also
keeps the complete list of open items, with each one and its cause in the
sign-off's pending list. The items that matter for integration are these.

- The ``clk_core`` skew over the registers with common-path credit is
  71.1 ps at SS in FULL and REDUCED on sign-off's parasitics of route-l1h
  (60.6 ps at TT, 58.0 ps at FF), within the project's 80 ps, and the
  insertion is 319.4 ps at SS in REDUCED (314.7 ps in FULL) against
  350 ps. The skew margin is thin. The routed ECO's skew step swapped no
  clock buffer on route-l1h.
- Setup inside the block keeps +37.8 ps at SS in FULL (+250.2 ps in
  REDUCED and SHIFT), and hold +4.3 ps at FF (+6.9 ps in SHIFT), as the
  sign-off run of route-l1h reads them. Flat timing at the chip may read
  hold a few picoseconds worse than the block alone, so the chip should
  time the block flat with its SPEF before tape-out.
- The 470 ps bound at the mux output is not judged by the sign-off
  command, which reports register clock pins only. Static timing without
  derate (``make check-mux-phase``) on route-l1h gives 470.80 to
  472.60 ps for both phases at SS, TT and FF in FULL, and 623.23 ps or
  more in REDUCED. The timed rate-switch run saw 470.90 ps at the least
  over its 18 runs at SS and FF.
- At FF the frame store SRAM clocks reach their pins between 13.3 ps ahead
  of and 3.4 ps after the registers' mean, and the force store SRAM clocks
  13.6 to 20.2 ps ahead, where the specification asks for 50 ps. Hold
  repair covers their pins, and sign-off passes them.
- The low phase of ``clk_core_out`` at the pin is shorter than that of the
  mux output by the tree's duty distortion, down to 453.6 ps at SS in FULL
  (see The core clock for the neighbours).

Refreshing the figures
----------------------

Every figure marked as measured is printed by ``scripts/port_latency.tcl``
from a routed database and its SPEF, from the repository root::

    ODB=build/soe/6_final.odb SPEF=build/soe/views/soe.spef RUN=route-l1h \
      openroad -no_splash -no_init -threads 2 -exit scripts/port_latency.tcl

``RUN`` names the run in the output. ``MODES`` (FULL, REDUCED and SHIFT by
default), ``CORNERS`` (SS, TT and FF) and ``SDC_DIR`` (the constraints
folder) narrow or redirect the timing part. The script prints the pins by
group and one by one, the signal wires and supply shapes over the
keep-out, the M9 straps of each rail with the contact rows they cover,
and for each mode and corner the ``clk_core_out`` edges and the mean
register arrival of every clock. Each mode and corner is timed in a
session of its own. For route-l1h the script took 5.8 minutes in all on
two threads. The script exits non-zero and names the missing figure when
an input cannot be read or a figure cannot be measured.

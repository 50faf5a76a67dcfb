Retimed reset assertion and the seventh routed layout (route-l1g)
=================================================================

route-l1g is the first layout built from synthesis with the counter-clear
revision in the RTL and with the retimed reset assertion. Its flow is
route-l1f's with one more electrical repair at the global-route stage. The
layout handed over before it, eco-clear, is described in the run record
"Counter-clear ECO (eco-clear)".

Cause
-----

Each domain's reset synchronizer cleared both of its stages from the pin,
so its output fell with the pin at any point of the cycle. The output was
used as a logic term of registers that it does not reset, or reset
registers synchronously whose first torn edge was read outside that reset:

- ``soe_credit_sync``: ``fifo_send`` took ``link_joint_rst_n`` into
  ``lk_tx_valid``, ``lk_tx_data``, the per-VC ``sent`` counts and the
  ``open`` flags, which only ``link_rst_n`` resets. With ``core_rst_n``
  falling alone just before a ``clk_link`` edge, the short and the long
  paths could take different values at that edge.
- ``soe_force_rx``: ``lk_rx_ready`` was combinational from the same reset,
  so the adapter and the block could disagree on the last flit of a host
  packet.
- ``soe_force_bus``: ``port_load`` took the core reset into the 129 port
  flops, which have no reset.
- ``soe_regs``: the core's RW registers took their reset values from the
  asynchronously cleared ``core_ring_rst_n``, so a ring reset could tear
  ``FRAME_WORDS``, ``STOP_MASK`` or ``VC_MASK`` for one edge.

The reset pins have a 0.94 ns maximum delay with hold cut, so nothing
related the fall to a clock edge, and zero-delay simulation never showed
the tearing.

Change
------

The pin now clears only the first stage of ``soe_rst_sync``, and the second
stage samples it on the clock. A domain enters reset at the second edge
after the fall (the third with a late first sample), and every register,
logic term and port of the domain sees it at that edge. The release is
unchanged. The clock mux keeps both stages cleared in
``soe_rst_sync_async`` and retimes them on each branch's falling edge, as
before. The documents give the reset edge and the port behaviour around it
(Dunakeszi-SOE specification, Resets; Dunakeszi-SOE interface, ``lk_tx`` and
``lk_cr`` during a reset, ``lk_rx`` during a reset).

The bench checks the ports idle from the third edge with the pin low,
counts a host flit wherever valid and ready meet, and treats a packet with
a flit taken after the core reset pin falls as lost. The proof of the
counter clear asks its environment for two ``clk_core`` rises inside two
``clk_ring`` periods of a ring reset, because the core side now needs two
edges to take the reset. It passes again (2 min 16 s), and its fault with
short ring resets still fails at step 27.

Reset sweep
-----------

``make sim-reset-sweep-timed`` simulates the netlist with SDF at SS (slowest
delays) and FF (fastest) under traffic. Each run sweeps the fall of one
reset pin in 10 ps steps across a ``clk_link`` cycle and, scaled, across a
``pll_hi`` cycle, 50 events a run and two interleaved runs a corner. After
each event the bench checks the adapter's credits against the flits it
took, ``lk_tx`` framing, that the host packet after the reset reaches the
force bus, every force vector (whole or zero), and the frame lengths.

On the netlist before the repair (commit ``a3360c2``, placed, with
parasitics estimated from the placement) the core sweeps failed in both
corners. Two of the four core runs stopped at the 1,500 s limit after a
stalled VC:

::

    FAIL event 0 (core_rst_n at clk_link 0 ps, clk_core 0.0 ps), force bus: fb_valid high with 12002e024f0ec4a5/4f1295fa3cbcdf84, neither zero nor a whole table entry
    FAIL event 38 (core_rst_n at clk_link 760 ps, clk_core 717.0 ps), host receive: table 122, first flit taken 4.240 ns after the release, never reached the force bus
    FAIL event 39 (core_rst_n at clk_link 780 ps, clk_core 735.9 ps), host receive: FORCE_DROPS reads 1, a host packet was parsed from a flit the adapter did not send as its first
    FAIL event 40 (core_rst_n at clk_link 800 ps, clk_core 754.7 ps), egress credits: VCs stalled with 28 of 32 credits at the adapter, no flit for 200 link edges

The ring sweeps passed there too, so no run shows a torn configuration
after a ring reset. On route-l1g every run passed, 400 events in all. Each
run's log ends in its verdict (``RESET SWEEP PASS: 50 events``), but the
target's summary step did not run in that session, because the make that
ran the eight simulations was stopped after they had ended.

.. list-table:: Reset sweep, runs failed of runs made
   :header-rows: 1

   * - netlist
     - core, SS
     - core, FF
     - ring, SS
     - ring, FF
   * - before the repair (placed, ``a3360c2``)
     - 2 of 2 (both timed out)
     - 2 of 2 (one timed out)
     - 0 of 2
     - 0 of 2
   * - route-l1g, sign-off parasitics
     - 0 of 2
     - 0 of 2
     - 0 of 2
     - 0 of 2


Layout
------

Build 1 ran ``make -j3 final views report`` from an empty build folder on
commit ``1c0243e`` (15:51 to 18:07, eight threads for each flow stage) and
then ``make -j3 signoff SIGNOFF_ARGS=--record``. Global routing had no
overflow and +11.1 ps of setup at SS, detailed routing ended with 0
violations, and the routed ECO kept +37.9 ps of setup at SS and +4.3 ps of
hold at FF. The sign-off run failed one check:

::

    FAIL  electrical   10 of 19 items passed, 618 s
        fail slew/FULL/SS: 16 pins over; worst _54068__copy4/ENA 0.383 ns (at most 0.32), ...

The 16 pins are the enable pins of one clock gate's copies, which the tree
stage spreads over 45 um of the west side, all driven by one OA21x2. The
global-route estimate of that net read 241 ps after the electrical repair
and 472 ps on the stage's final routes, because each later repair session
routes the design anew and the net took a longer route. Every own check
passed on build 1 (11 passed, 1 failed, the sign-off run).

The global-route stage now repairs slew and capacitance once more on its
final routes, after hold repair. Build 2 ran the flow again from the
global-route stage on the same tree-stage database, in a build folder of
its own with the inputs of commit ``60013aa``.

Build 2 had no overflow and 0 violations after detailed routing, the enable
net met its limit, and the routed ECO kept +34.5 ps of setup and +2.0 ps
of hold. Its sign-off run failed two checks. The second repair session
routes the design anew, and the clock tree came out slower and with more
slew:

::

    FAIL  clocks       30 of 33 items passed, 2009 s
        fail slew/FULL/TT: 95.305 ps (at most 60), u_frame_store.wdata_lo[82]_reg/CLK; 4 of 11775 pins over
    FAIL  electrical   16 of 19 items passed, 352 s
        fail slew/FULL/FF: 26 pins over; worst _48290_/A2 0.3243 ns (at most 0.32), ...

.. list-table:: Build 1 and build 2 in sign-off
   :header-rows: 1

   * - figure
     - build 1 (kept)
     - build 2
   * - setup at SS, FULL
     - +37.9 ps
     - +34.5 ps
   * - hold at FF
     - +4.3 ps
     - +2.0 ps
   * - ``clk_core`` insertion at SS, REDUCED
     - 319.4 ps
     - 347.8 ps
   * - ``clk_core`` skew at SS
     - 71.1 ps
     - 78.6 ps
   * - clock-pin slew
     - pass
     - 95.3 ps at TT on 4 pins (limit 60)
   * - pins over the slew limit
     - 16 at SS, up to 383 ps
     - 26 at FF, up to 324 ps
   * - power at TT
     - 70.75 mW
     - 70.73 mW

Build 2 was not kept, and the stage was restored to build 1's. Build 1 is
route-l1g. Its ``electrical`` item stays in ``signoff/pending`` until a
layout run with the net repaired, for example with a slew margin at the
stage's first repair, so the sign-off verdict of route-l1g is SIGNOFF FAIL
on that check alone. Build 2's own checks were stopped when the build was
dropped.

Own checks on build 1 (``make signoff``, 11 passed, 1 failed, the failure
being the sign-off run): floorplan, utilization (53.7%), SLVT share
(2.55%), ``clk_core`` insertion 319.4 ps and skew 71.1 ps at SS, mux phases
470.80 ps at the least, scan shift through 8 chains, four-state reset, the
rate switch in zero delay and timed (18 runs, 470.90 ps at the least at
the mux output), ``FORCE_DROPS`` saturation at 65,535 and the counter-clear
proof.


Slew repair on the routed database (route-l1h)
==============================================

route-l1h is route-l1g's flow built again from an empty build folder, with
one stage added after detailed routing that buffers a signal net still over
the slew limit. It is the layout of release 1.3. The retimed reset and the
first build of its layout are described in the run record "Retimed reset
assertion and the seventh routed layout (route-l1g)".

Cause
-----

Sign-off failed route-l1g on one item. The enable net of one clock gate's
16 copies on the west side (net ``_13847_``, driven by the OA21x2
``_50075_``) read up to 383 ps of slew at SS against 320 ps. The
global-route stage repairs slew on its first routes, where the net read
241 ps. Each later repair session of that stage routes the design anew, and
on the final routes the net took a longer path, 472 ps in the flow's
estimate. The routed ECO only swaps flavours, so the most it could do was
to step ``_50075_`` to SLVT, which left the 383 ps seen in sign-off. A
second slew repair on the stage's final routes was tried in route-l1g's
build 2 and rerouted the clock tree out of its limits.

Change
------

``make route-slew`` (``flow/eco_slew.tcl``) runs between detailed routing
and the flavour-swap ECO, on the routed database:

1. A session extracts the routed database at SS, reads the FULL
   constraints, and lists every signal net whose load pins read over
   300 ps with the driver stepped to its fastest flavour.
2. A session that never extracts gives each listed net one BUFx6f at the
   centre of its load pins, legalizes it with every other cell fixed,
   removes the wires of the two nets and routes them incrementally with
   the routed design's guides.
3. A session extracts the result and fails if a repaired net is still over
   300 ps.

The limit of 300 ps leaves 20 ps to sign-off's 320 ps, as the flavour-swap
ECO already does for its slew drivers. Step 3 was seen to fail on two bad
inputs (``make check-route-slew-faults``): the database before the repair,
and the repaired database against a 50 ps limit.

Build
-----

``make route`` ran from an empty build folder on commit ``a56a844``, whose
stage inputs equal those of route-l1g's build 1 (commit ``1c0243e``) apart
from a comment in ``rtl/soe_regs.v`` that gives the same netlist. It took
59 minutes on eight threads, synthesis to detailed routing (01:44 to
02:43). Global routing had no overflow and +11.1 ps of setup at SS, and
detailed routing ended with 0 violations, as in build 1. The databases of
build 1 were not kept, so the two builds were compared by their figures
only.

``make route-slew`` took 17 minutes:

::

    buffers added 1
      _13847__slew_buffer                      BUFx6f_ASAP7_75t_L       19.386  103.950
      _13847_: 407.8 ps at SS before, 383.0 ps with _50075_ at its fastest flavor
    router markers 0
    _13847_                                    78.7 ps at SS after the repair
    _13847__slew                               85.8 ps at SS after the repair
    worst signal pin slew 338.2 ps at SS (output4010/A), before the flavor swaps
    FULL setup worst slack 37.8 ps at SS

The legalizer moved the buffer by 0.3 um. The 338.2 ps pin is one whose
driver the flavour-swap ECO steps to SLVT, and sign-off passes it. How many
untouched nets the detailed router rewrote around the buffer was not
counted, because ``soe`` freezes nothing, and sign-off's routing, DRC and
LVS checks judge the whole die.

``make -j3 signoff SIGNOFF_ARGS=--record`` then ran the ECO, fill, GDS,
views, the timing report, the sign-off command and the own checks. Its
first start stopped at the timing report, whose rename line the stage's
commit had broken (fixed in ``4df3e17``). In the second, ``electrical``
passed every item but its pending row, under which nothing failed, so that
run was stopped and the row removed (``c78df9f``). The third gave:

::

    PASS  electrical   19 of 19 items passed, 123 s
    PASS  clocks       33 of 33 items passed, 770 s
    SIGNOFF PASS soe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: route-l1g and route-l1h in sign-off
   :header-rows: 1

   * - figure
     - route-l1g (build 1)
     - route-l1h
   * - verdict
     - SIGNOFF FAIL on ``electrical``
     - SIGNOFF PASS, 28 checks
   * - worst slew at a signal pin (limit 320 ps)
     - 383 ps at SS on 16 enable pins
     - 299.5 ps at SS (``output4010/A``), 304.7 ps at FF (``_45186_/A1``)
   * - setup at SS, FULL
     - +37.9 ps
     - +37.8 ps
   * - hold at FF
     - +4.3 ps
     - +4.3 ps
   * - ``clk_core`` insertion at SS, REDUCED
     - 319.4 ps
     - 319.4 ps
   * - ``clk_core`` skew at SS
     - 71.1 ps
     - 71.1 ps
   * - clock-pin slew at TT
     - pass
     - 46.8 ps (limit 60)
   * - power at TT
     - 70.75 mW
     - 70.75 mW
   * - standard cells
     - 43,549
     - 43,550
   * - cell area
     - 7,474.6 um2
     - 7,474.8 um2
   * - wire length
     - 320,828 um
     - 320,826 um

The slew stage's check was changed after this run (commit ``773a966``,
the message names the missing net itself and the limit can be set). The
stage run again with it in a scratch folder gave the same database,
sha256 ``0a431ce6...``, which the flavour-swap ECO's digest records, so no
later stage was built again. ``signoff run signoff/soe.toml --release`` on
the same build folder at commit ``3a199e2`` gave SIGNOFF PASS with 29
checks, its record equal to ``runs/signoff.csv``.

Own checks
----------

``make signoff`` ended with 13 passed and 0 failed, the sign-off run and
the twelve own checks: floorplan and scan structure, utilization (53.7%,
60.6% routed), SLVT share (2.54%), ``clk_core`` insertion (319.4 ps at SS
in REDUCED) and skew (71.1, 60.6 and 58.0 ps at SS, TT and FF), mux phases
(470.80 ps in FULL and 623.23 ps in REDUCED at the least), scan shift
through the 8 chains, four-state reset, the rate switch in zero delay and
timed (18 of 18 runs, 470.90 ps at the least at the mux output), the reset
sweep (400 events, 1,615 s on four threads), ``FORCE_DROPS`` held at
65,535 after 65,600 drops on the RTL and the netlist, and the counter-clear
proof. ``make check-route-slew-faults`` caught both of its bad inputs.
``scripts/port_latency.tcl`` on route-l1h took 5.8 minutes on two threads
and gave the integration notes' figures.

Reset sweep
-----------

The reset sweep of ``make signoff`` passed all 400 events on route-l1h,
with the runs of the core sweep taking 880 to 911 s and those of the ring
sweep 615 to 631 s.

The runs before the repair recorded with route-l1g used the netlist of
``a3360c2`` written from its placed database. A later attempt to repeat
them did not get past bring-up there: before the clock tree one AO22
drives all 2,257 ``clk_core`` sinks, at 0.62 to 2.5 ns in the SDF, longer
than the 0.47 ns high phase of ``pll_hi``, and the simulated clock stopped
after one or two edges. The sweep before the repair is now run on the
netlist of ``a3360c2`` after its clock tree (its own flow to ``4_cts`` on
four threads, with parasitics estimated from the placement). There the
unchanged bench fails every ring run on the torn ``FRAME_WORDS`` (a frame
ends one word short at ``clk_core`` offsets of 170 to 200 ps), so the ring
case is shown too.

The bench then changed in three ways. A ring event keeps ``pll_hi`` free
of stretched cycles for 30 periods before the fall, because the edge that
meets the fall at the registers comes from a ``pll_hi`` rise one insertion
delay earlier, and the label of an event is then the phase at the
registers. A frame that closes exactly at the words held through a ring
reset is reported as a torn configuration, and the summary fails a ring
run in which an event did not hold a frame one word short of
``FRAME_WORDS`` at the fall. ``RESET_SWEEP_FIRST_PS`` and
``RESET_SWEEP_LAST_PS`` narrow a sweep to part of the cycle for finer
steps.

.. list-table:: Reset sweep, runs failed of runs made
   :header-rows: 1

   * - netlist and bench
     - core, SS
     - core, FF
     - ring, SS
     - ring, FF
   * - ``a3360c2`` after its clock tree, bench before the change
     - not run
     - not run
     - 2 of 2 (frame length)
     - 2 of 2 (frame length)
   * - ``a3360c2`` after its clock tree, bench after the change
     - 2 of 2
     - 2 of 2
     - 2 of 2 (torn configuration)
     - 2 of 2 (torn configuration)
   * - ``a56a844`` after its clock tree, bench after the change
     - not run
     - not run
     - 0 of 2
     - 0 of 2
   * - route-l1h, sign-off parasitics, bench before the change (``make signoff``)
     - 0 of 2
     - 0 of 2
     - 0 of 2
     - 0 of 2
   * - route-l1h, sign-off parasitics, bench after the change
     - 0 of 2
     - 0 of 2
     - 0 of 2
     - 0 of 2

On ``a3360c2`` the core runs failed on every case of the fault:

::

    FAIL event 0 (core_rst_n at clk_link 10 ps, clk_core 9.4 ps), force bus: fb_valid high with 7c4021a0470031e8/d8512d0460000a64, neither zero nor a whole table entry
    FAIL event 37 (core_rst_n at clk_link 750 ps, clk_core 707.6 ps), host receive: FORCE_DROPS reads 1, a host packet was parsed from a flit the adapter did not send as its first
    FAIL event 38 (core_rst_n at clk_link 770 ps, clk_core 726.4 ps), host receive: table 122, first flit taken 4.230 ns after the release, never reached the force bus
    FAIL event 40 (core_rst_n at clk_link 810 ps, clk_core 764.2 ps), egress credits: VCs stalled with 30 of 32 credits at the adapter, no flit for 150 link edges
    FAIL event 10 (ring_rst_n at clk_link 200 ps, clk_core 188.7 ps), torn configuration: frame 13 closed at the 30 words held through the ring reset, so the core read FRAME_WORDS as neither 31 nor 256

Static timing of the placed ``a3360c2`` at SS brings the ring reset to the
``frame_words`` registers in about 220 ps for bits 2, 3 and 7, 280 ps for
bit 8 and 310 ps for the others, so a fall whose reset reaches some bits
before a ``clk_core`` edge and the rest after it tears the value. On
``a56a844`` no timing path leads from ``ring_rst_n`` to any RW register. Runs in 2 ps steps from 180 to 300 ps
failed 18 and 9 events at SS and FF on ``a3360c2`` and none on
``a56a844``.

After a failed ring event the bench resets the block and the adapter to
recover, and that discards the frame of the next event, so inside a
failing window only every other event is judged. The torn ``STOP_MASK``
and ``VC_MASK`` cases are not shown at the ports.
The sweep keeps ``VC_MASK`` at 0xFF, and a torn ``STOP_MASK`` would show
only with a swap starting in the cycle of the tear. ``link_rst_n`` is not
swept.

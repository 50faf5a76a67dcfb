Dunakeszi-SOE release notes
===========================

Dunakeszi-SOE (``soe``) is the probe scan-out and force engine of an
emulator debug interface chip, built as one flat block in ASAP7. A release
is a tagged commit whose layout ``make signoff`` builds and the sign-off
command judges, and only a ``SIGNOFF PASS`` counts as signed off. The run
records in ``runs/`` hold the detail of every build named here.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - layout
     - sign-off verdict
   * - 1.3
     - tag ``v1.3``
     - route-l1h, built from synthesis
     - SIGNOFF PASS
   * - 1.2.1
     - tag ``v1.2.1`` (``d80725d``)
     - eco-clear, handed over
     - SIGNOFF PASS on eco-clear and on route-l1f
   * - 1.2
     - tag ``v1.2``
     - eco-clear
     - SIGNOFF OPEN on eco-clear (rerouted nets), SIGNOFF PASS on route-l1f
   * - 1.1
     - tag ``v1.1`` (``ee93ba5``)
     - route-l1f
     - SIGNOFF PASS
   * - 1.0
     - tag ``v1.0``
     - route-l1e
     - SIGNOFF PASS, with the ``clk_core`` skew over its limit in the own
       checks

Release 1.3
-----------

Release 1.3 repairs the reset assertion. Each domain's reset synchronizer
used to clear both of its stages from the pin, so its output fell at any
point of the cycle. That output was used as a logic term of registers that
it does not reset: the egress send and the per-VC sent counts, the host
receive ready, the force bus load and the core's copy of the configuration.
A core or ring reset alone could then lose a link credit for good, drop the
host table after a cut packet, tear a force vector or cut a frame short.
The pin now clears only the first stage, and the second stage samples it,
so every register and logic term of a domain enters reset at one clock
edge (Dunakeszi-SOE specification, Resets). The clock mux keeps its own
synchronizers, which it retimes on each branch's falling edge. A timed
simulation of the netlist sweeps the fall of ``core_rst_n`` and
``ring_rst_n`` across a ``clk_link`` and a ``clk_core`` cycle under
traffic (``make sim-reset-sweep-timed``), and it fails on the netlist
before the repair.

The counter-clear revision of release 1.2 is now part of ``rtl/`` and
``tb/``, so the layout is built from synthesis with no ECO of the RTL. The
ECO scripts in ``eco/`` and ``signoff/soe-eco.toml`` build eco-clear only
from a checkout of ``v1.2.1``.

The first layout of these sources, route-l1g, failed sign-off on the slew
of one clock-gate enable net (383 ps against 320 ps at SS), which the
global-route stage had repaired on its first routes and its later sessions
routed longer (run record "Retimed reset assertion and the seventh routed
layout (route-l1g)"). A new stage after detailed routing buffers each
signal net that a flavour swap cannot bring under 300 ps at SS and routes
it incrementally on the routed database. It gave route-l1h one BUFx6f on
that net, and sign-off passes route-l1h (run record "Slew repair on the
routed database (route-l1h)").

The power and area re-spin comes after this release. Its unfinished work
is kept as a patch under ``respin/`` and is not built.

Release 1.2.1
-------------

Release 1.2.1 brings eco-clear to the planned 121 rerouted nets with a
clean layout and signs it off. ``rtl/``, ``tb/`` and route-l1f's flow are
those of release 1.2. The ECO route became attempt 3, in which a new cell
that meets held metal is moved to the nearest clear site
(``u_regs.clear_counts_reg`` moved by −1.134 um and +1.080 um), the 121
touched nets are routed alone with every other net held, and the route
runs in rounds whose checker markers around the touched nets become
keep-outs of the next round. The cause of release 1.2's 25 extra nets was
the detailed router's repair of 22 markers of its own on the unchanged
start, and attempt 2 (held route without the moves) left 2 shorts and 14
corner-spacing errors against held metal (run record "Counter-clear ECO
(eco-clear)", Routing). The release also adds the own check
``sim-force-drops`` (``FORCE_DROPS`` driven past saturation by 65,600
dropped packets and cleared), a ``ring_clear`` step with a word held in the
ingress skid buffer at the clear edge, and the proof that the surviving
mutant ``ring_clear_no_reset`` differs at no output under ring resets of at
least 30 ns (design review, E1).

The figures come from a rebuild of both layouts. ``make -j3 signoff
SIGNOFF_ARGS=--record`` ran on a clean checkout of ``5cf5db6`` into an
empty build folder (run record "Counter-clear ECO (eco-clear)", Rebuild of
release 1.2.1). route-l1f came out byte for byte equal to an earlier
empty-folder build of ``f3be038``, apart from the dated GDS headers.
eco-clear took four checker rounds (8, 4, 2 and 0 markers) and rerouted
the 121 touched nets and no other. In that make run ``soe`` failed its ``rtl``
check because the kernel killed it for memory while a second sign-off run
was started beside it, and ``soe-eco`` failed on the stale pending row of
release 1.2 alone, whose goal was met. Both were signed off again one at a
time on the same build folder from a checkout of ``b461024``, which drops
that row and changes no build input.

.. list-table:: Release 1.2.1 results
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/soe-eco.toml --record``
     - SIGNOFF PASS soe-eco, 29 passed (121 nets rerouted, 54 cells added,
       none moved, setup +1.972 ps at SS, hold +4.18 ps at FF)
   * - ``signoff run signoff/soe.toml --record``
     - SIGNOFF PASS soe, 28 passed, record unchanged
   * - ``signoff run signoff/soe-eco.toml --release``
     - SIGNOFF PASS soe-eco, 30 passed
   * - own checks of the make run, on both layouts
     - every one passed (``20 passed, 2 failed``, the two being the
       sign-off runs above)
   * - CI rehearsal on a clean clone of ``1a2cff1``
     - ``5 passed, 0 failed`` in 509 s

Nothing of the release plan stayed open. The 470 ps bound at the mux
output is not judged by the sign-off command and keeps its ``tool:`` row in
``signoff/pending``, with the mux phase check and the timed rate switch
passing in its place. The weaknesses of release 1.1 stayed, apart from its
bench's stale acknowledgment, which the revision's bench clears. The ECO
route's checker rounds judged only the area of the touched nets with 3 um
around them, and took a marker that did not return in a second look as a
tile-edge marker (26 a round), so the whole die rests on sign-off's
``routing`` check. ``FORCE_DROPS`` is saturated by an own check from one
random start and not in sign-off's gate-level simulation, whose twelve runs
are all taken. The bench cannot tell at the ports a clear edge in the first
core cycle after a core reset from one inside the reset. Ring resets under
30 ns are outside the specification and were not run.

Release 1.2
-----------

Release 1.2 lets the host clear ``STAMP_ERRORS`` and ``FORCE_DROPS``
without a core reset. A write of 1 to ``CTRL`` bit 1 (``CLEAR_COUNTS``)
clears both once, at the edge from which the core acts on the RW set that
carries it, and the bit reads back 0. ``REVISION`` at address 0x05 reads 1
(0 in release 1.1), ``ID`` is unchanged, and ``ring_rst_n`` must stay low
for at least 30 ns. The change was reviewed before it was written (design
review, findings E1 to E6). Its outcomes are given in the interface
description (Dunakeszi-SOE interface, Counter clear).

Because the RTL was frozen, the revision was kept as RTL and bench patches
and made as an ECO on route-l1f's routed database before fill. The ECO
added 54 cells with every start cell fixed, among them three scan
flip-flops each stitched beside a register of its own clock net, and
rerouted the touched nets incrementally. Its own sign-off configuration
held the locked limits, a frozen table from route-l1f and the goals of 54
cells added, none moved and 121 nets rerouted (run record "Counter-clear
ECO (eco-clear)", Plan).

``make -j3 signoff SIGNOFF_ARGS=--record`` on ``eceaddb`` gave SIGNOFF PASS
soe (28 passed) and SIGNOFF OPEN soe-eco (28 passed, open goals, 145 nets
rerouted against at most 121). The own checks ended ``19 passed, 1
failed``. The zero-delay rate switch failed on eco-clear at its first swap,
because the revision's bench took an acknowledgment from the random
register state before reset. The bench clears that flag when it arms from
``6ae2cba``, after which soe-eco again ended SIGNOFF OPEN on the goal alone
(``gatesim`` 24 of 24) and the rate switch passed. The ECO's timing before
fill kept setup at +1.97 ps at SS and took hold from +4.16 to +4.18 ps at
FF. ``make eco-mutants`` caught 16 of the 17 mutants of the new logic, and
the survivor ``ring_clear_no_reset`` was listed with its reason. The CI
rehearsal on a clean clone of ``e407090`` gave ``5 passed, 0 failed`` in
17.8 minutes.

The goal of 121 rerouted nets stayed open. The detailed router rewrote
25 nets that the change does not touch (clock trunk and double-width tree
nets and twelve signal nets), and DRC, LVS, routing and timing passed on
them. The ``tool:`` row of the mux output and the weaknesses of release 1.1
also stayed open.

Release 1.1
-----------

Release 1.1 is route-l1f, which is route-l1e with a ``clk_core`` skew step
added to the flow's routed ECO (run record "Sixth routed layout
(route-l1f)"). The step gives four early-side SLVT buffers of the tree
their LVT flavour of the same size, which keeps every wire and took the
skew at SS from 83.8 to 72.0 ps. The flow's hold step also reads
register-to-register paths after the launching register's clock pin. The
release commit adds the mux output phase check (``make check-mux-phase``)
as a tenth step of ``make signoff``, which reads the layout and changes no
stage. The RTL was frozen at ``e1483d8`` and changed once, at ``593c125``,
for review finding R10.

``make -j3 signoff SIGNOFF_ARGS=--record`` from a clean checkout of
``fa67dfc`` reran the ECO and every later stage over route-l1e's release
build folder.

.. list-table:: Release 1.1 results
   :header-rows: 1

   * - run
     - result
   * - ``make signoff`` at ``fa67dfc``
     - SIGNOFF PASS soe, 28 passed, then ``9 passed, 0 failed``
   * - ``make check-mux-phase`` on the same build
     - every phase at the mux output at least 470.95 ps
   * - ``signoff run signoff/soe.toml --release``
     - SIGNOFF PASS soe, 29 passed
   * - own fault targets
     - ``check-faults`` 8 of 8, ``check-sim-faults`` 6 of 6,
       ``check-timed-faults`` 3 of 3 caught
   * - ``make signoff`` from a clean checkout of ``fa67dfc`` into an empty
       build folder
     - the same layout and figures, SIGNOFF PASS soe (29 passed), ``9
       passed, 0 failed``
   * - CI rehearsal on a clean clone of ``688b6a9``
     - ``4 passed, 0 failed`` in 25 minutes

A ``make signoff`` of the release commit itself, with ten steps, was not
run at release time. The ten steps passed on route-l1f in the ``make
signoff`` of release 1.2.

The items left open were the ``tool:`` row of the mux output, setup of
+1.97 ps at SS and hold of +4.2 ps at FF, a skew that rests on the flavour
swaps, the SRAM clock arrivals against the planned 50 ps, the duty at
``clk_core_out``, a hold step not yet seen to swap on a register path, the
limits of the timed rate-switch run and a lane larger than planned.
Release 1.1's bench can also take an acknowledgment from the random
register state before reset as a swap's and fail its first latency check
from some random starts. It passed on route-l1f, and the revision's bench
clears the flag when it arms.

Release 1.0
-----------

Release 1.0 is route-l1e, built by ``make signoff`` from a clean checkout
of ``13fc560`` into an empty build folder (run record "Fifth routed layout
(route-l1e)", Release build and release run). The sign-off and release
runs gave SIGNOFF PASS with 28 and 29 passed. The own checks ended ``8
passed, 1 failed``, because the ``clk_core`` skew was 83.8 ps at SS against
80 ps. That skew was the item left open, and release 1.1 closed it.

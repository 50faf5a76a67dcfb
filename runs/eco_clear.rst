Counter-clear ECO (eco-clear)
=============================

eco-clear is the layout of release 1.2: route-l1f with a functional ECO that lets the host clear
``STAMP_ERRORS`` and ``FORCE_DROPS`` (``CTRL.CLEAR_COUNTS``) and reads the revision at address
0x05 (``REVISION``). The RTL and bench changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to a copy in ``build/eco/src``; ``rtl/``, ``tb/`` and the flow
scripts are those of route-l1f, so ``make`` still rebuilds route-l1f. The change itself is
``eco/change.tcl``, run on route-l1f's routed and repaired database before fill
(``build/soe/5_2_eco.odb``), and the ECO's folder ``build/eco`` then takes route-l1f's own fill,
GDS, views and final report stages. The change was reviewed before it was written (design review,
findings E1 to E6), which moved the revision mark out of ``ID``, registered the clear on the core
side and added the 30 ns minimum of ``ring_rst_n``.

Plan
----

The logic was written by hand as cells of the kit's LVT flavour, connected by query to the
registers of the ring node, the copy handshake and the two counters. Every register of the
netlist stores its D input and drives QN, so each new gate takes the inverted register outputs
as they are.

=============================  =====  ================================================
part                           cells  function
=============================  =====  ================================================
CTRL write with bit 1          5      wr_en, address 0x01 and data[9] of the ring node
``ring_clear``                 4      set by the write, dropped at ``round_done``, ring reset
``config_hold[26]``            1      on the clock gate of the rest of ``config_hold``
``clear_counts``               3      copy strobe AND ``config_hold[26]`` AND the core-side reset
counter gating                 34     an AND2 on each counter flop's D, two BUFx4 drivers
``REVISION``                   7      a snapshot of address 0x05 loads data[0] high
=============================  =====  ================================================

The three new registers are SDFHx1 scan flops, each stitched into the chain of a register on
the same clock net: ``config_hold[26]`` after ``config_hold[25]`` (the gated ``clk_ring``),
``ring_clear`` after ``request`` (the free ``clk_ring`` leaf) and ``clear_counts`` after
``acknowledge_core`` (a ``clk_core`` leaf). The change connects 121 nets: 54 new ones and 67 of
the start (the counters' old D nets, the register outputs and nets that gain a load, the three
clock nets and the scan-enable net that gain a sink, and the three scan nets that are cut).

From the plan the ECO's goals are 54 cells added, no start cell moved and 121 nets rerouted.

Run
---

``eco/change.tcl`` opens the global router's incremental mode, makes the cells and connections,
places each new cell on the cell that it serves and legalizes the new cells alone with every
start cell fixed (54 cells, largest move 2.4 um; the script fails if a start cell moves), removes
the wires of the 121 nets, closes the incremental global route and runs the detailed router. The
router took 39 minutes on eight threads (0th iteration 17 minutes over the whole die), from 154
markers to 0. ``build/eco/reports/5_2_change.rpt`` lists the cells with their places and the
nets.

The first full run placed ``ring_clear`` in the chain between ``config_hold[25]`` and
``config_hold[12]``. The free ``clk_ring`` leaf reaches ``ring_clear`` 34 ps before the clock
gate's output reaches ``config_hold``, and the shift path from ``ring_clear`` to
``config_hold[12]/SI`` missed hold by 4.87 ps at FF in every mode. ``ring_clear`` now follows
``request`` on its own leaf, and the inverter from ``ring_clear`` to ``config_hold[26]/D`` is the
slowest one (INVxp33), since that path crosses the same skew. A run before that had named each
gate after its output net, which a Verilog netlist cannot hold (Yosys stopped on the sign-off
netlist); gates now end in ``_cell``. Before the second full run, the change up to placement
was checked by sign-off's ``equiv``, ``structure`` and ``crossings`` against the resynthesized
patched RTL: all passed.

Timing
------

The ECO stage times the start and the change in every mode, setup at SS and hold at FF, on one
extraction of each database, as the final report does (``make eco-timing``,
``build/eco/reports/5_2_timing.rpt``). The limiting path is release 1.1's worst setup path, from
``g_lane[0].u_lane.queue_read[0]_reg`` to ``g_lane[0].u_lane.s1_data[252]_reg``.

===========  =====================  =====================  ======================
mode         setup at SS (ps)       hold at FF (ps)        new cells (ps)
             start / change         start / change         setup / hold
===========  =====================  =====================  ======================
FULL         1.97 / 1.97            4.16 / 4.18            264.36 / 15.89
REDUCED      250.63 / 250.63        4.16 / 4.18            561.46 / 15.89
SHIFT        250.63 / 250.63        4.16 / 4.18            783.18 / 17.58
===========  =====================  =====================  ======================

The limiting path keeps 1.97 ps at SS in FULL before and after.

Frozen figures
--------------

Sign-off's ``frozen`` check against ``build/soe/5_2_eco.odb`` (the same in every full sign-off run
of ``soe-eco``, the first from 02:55 to 03:19)::

  PASS  frozen       6 of 6 items passed
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
          pass placement: 0 changes
          pass clock_tree: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: clock_tree: frozen.except allows 3 changes
  figures: cells_added=54 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=145

The fill of the ECO's folder is not counted as added cells. The same run passed every other check
but ``goals``, which failed on ``nets_rerouted: 145 (at most 121)``.

Routing
-------

The detailed router's incremental run did not keep to the 121 nets. Against the start's DEF
(``eco/nets_rerouted.py``), 92 nets of the start have other wires, 25 more than the change
touches, and 54 nets are new. Sign-off's ``frozen`` counts 145 nets rerouted, so the goal of 121
is missed by 24. Of the 25 untouched nets with other wires:

- 6 are ``clk_core`` trunk nets and the ``clk_ring`` root net, with their double-width rule,
  whose segments are the same but lost their taper marks on M1 and M2;
- 7 are nets of the ``clk_link`` and ``clk_ring`` trees with the same rule, which were routed
  again, mostly on the east side far from the change;
- 12 are signal nets, 3 next to the change (``stamp_errors[3]``, ``u_frame_store.u_a0.we``,
  ``_09568_``) and 9 beside the rerouted ``clk_link`` nets.

A run of the router without its pin-access step, which keeps the start's access points, crashed
in guide processing. The nets with a non-default rule are routed again by the router itself; no
command of this OpenROAD version keeps them. The miss stands in ``signoff/pending``.

Bench and mutants
-----------------

The bench change (``eco/tb.patch``) was written from the interface description alone. It adds
the ``ring_clear`` run, which runs the ``ring`` checks and then the counter-clear cases, and it
takes the place of ``ring`` in the ECO's run list (``eco/design.json``), which keeps twelve runs.
The run models ``STAMP_ERRORS`` edge by edge from the words taken at the pins and the clear edge
that ``pi_ready`` marks, and checks every read against the model. On the RTL it takes 3.4 s
(108 us simulated). Bad words at offsets -6 to 0 from the clear edge were counted only at -2 to
0, as the interface description gives. Twelve ring resets with a clear in flight kept it 8 times
and dropped it 4 times, and the clear edge came 12.9 to 34.1 ns after byte 5.

``make eco-mutants`` builds the ``ring_clear`` run on the patched sources with each of 17 mutants
of the new logic (``eco/mutants/``) and on the unmutated sources.

``build/eco/mutants/verdicts.txt`` (03:00 to 03:19, three builds at a time)::

  clean survived
  clear_any_address caught BENCH FAIL: STAMP_ERRORS 0 after writes with bit 1 clear or to other addresses, expected 64
  clear_from_bit0 caught BENCH FAIL: STAMP_ERRORS 0 after writes with bit 1 clear or to other addresses, expected 67
  clear_from_enable_bit caught BENCH FAIL: register 12 (STAMP_ERRORS) reads 00000000, expected 00000003
  clear_kept_at_round_done caught BENCH FAIL: FORCE_DROPS 1 counted again after a clear, expected 2
  clear_not_in_hold caught BENCH FAIL: STAMP_ERRORS 67 13 ring cycles after a clear
  clear_not_registered caught BENCH FAIL: clear of a saturated count: STAMP_ERRORS 4 after the clear, 3 words failed at the clear
  clear_other_address caught BENCH FAIL: STAMP_ERRORS 0 after writes with bit 1 clear or to other addresses, expected 64
  clear_registered_twice caught BENCH FAIL: clear of a saturated count: STAMP_ERRORS 2 after the clear, 3 words failed at the clear
  core_reset_term_dropped caught BENCH FAIL: STAMP_ERRORS 44 after a ring reset 2.0 ns after the clear write, expected 108
  count_beats_clear caught BENCH FAIL: clear trial 1: STAMP_ERRORS 198 after the clear, 0 words failed at the clear edge or the
  ctrl_reads_clear caught BENCH FAIL: CTRL reads 00000002 right after a write of 2
  force_drops_not_cleared caught BENCH FAIL: FORCE_DROPS 7 13 ring cycles after a clear
  revision_wrong caught BENCH FAIL: register 05 (REVISION) reads 00000002, expected 00000001
  ring_clear_no_reset survived
  round_done_beats_write caught BENCH FAIL: clear trial 2: STAMP_ERRORS 69 after the clear, 1 words failed at the clear edge or the
  saturated_not_cleared caught BENCH FAIL: clear of a saturated count: STAMP_ERRORS 65535 after the clear, 3 words failed at the cl
  stamp_errors_not_cleared caught BENCH FAIL: STAMP_ERRORS 67 13 ring cycles after a clear
  mutants of the counter clear: 16 of 17 caught, survivors listed: 1

``saturated_not_cleared`` first survived a ``ring_clear`` run without the saturating step, which
only a separate ``clear_counts`` run had; the step was then added to ``ring_clear`` (3.4 s in
place of 0.85 s). ``ring_clear_no_reset`` stays a listed survivor: every ring reset of at least
30 ns ends with edges at which ``round_done`` is high, which drop ``ring_clear`` and reload
``config_hold`` before the first request after release. That argument comes from reading the
RTL and is not proved. ``make check-eco-faults`` gives the mutant run one mutant that only
changes a comment and no survivor list, and the run fails on it
(``FAIL comment_only survived``).

Sign-off
--------

``make -j3 signoff SIGNOFF_ARGS=--record`` on commit eceaddb over the same build folder found every
stage current and ran both configurations and the own checks on both layouts (03:22 to
05:23)::

  SIGNOFF PASS soe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN soe-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  step sim-rate-switch failed on the ECO layout
  19 passed, 1 failed

The zero-delay rate switch on eco-clear stopped at its first swap::

  BENCH FAIL: swap edge 387 edges (364.744 ns) after the last acknowledgment (test rate_switch, 368.632 ns)

The revision's bench failed the same way on route-l1f's netlist, and release 1.1's bench passed
on eco-clear's netlist, so the fault was in the bench. Its acknowledgment monitor runs from time
0, and with the random register state that the run starts from (``+verilator+rand+reset+2``),
``st_req`` and the modelled acknowledgments matched at 3.9 ns, before reset. The flag stayed set
until the first real swap, whose latency was then taken from 3.9 ns. The revision's bench has
more variables than release 1.1's, which moves the random values, and only its draw hit the
case. The bench now clears the flag when it arms (commit 6ae2cba), and on that commit::

  signoff run signoff/soe-eco.toml --record    (05:25 to 05:46)
  SIGNOFF OPEN soe-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  make sim-rate-switch (eco-clear, the revision's bench)
  15 core resets just before a pll_hi falling edge in a pll_lo high phase, 15 with no switch under way: 0 clock errors
  32 core resets in REDUCED, 32 with no switch under way: 0 clock errors
  16 core resets during a switch: 0 clock errors
  shortest clk_core_out phase 0.4720 ns
  BENCH PASS

Release 1.1's bench keeps the weakness, since ``tb/`` stays as released; it passed on route-l1f.

On eco-clear every sign-off check passed but ``goals`` (``nets_rerouted: 145 (at most 121)``, open
under its pending row): setup +1.972 ps at SS in FULL, hold +4.184 ps at FF, IR drop 1.04% on VDD
and 0.83% on VSS at 70.53 mW, ``equiv`` 11,777 registers against the resynthesized patched RTL,
``rtl`` 11,822 registers against the patched RTL, ``gatesim`` 24 of 24 (the ``ring_clear`` run
took 80 to 103 s a start on the routed netlist and 15 to 16 s on the synthesized one), mutants
30 of 30 and 20 of 20, coverage 99.47% of lines and 98.45% of branches, ``crossings`` 18 of 18
with the clear's entry, ``drc`` and ``lvs`` passed. The own checks gave the same clock
insertion and skew as route-l1f (72.0 ps at SS), the same mux output phases (470.95 ps at the
least), 2.55% SLVT, chains of 1,688 to 202 flip-flops shifted intact (1,944 shift cycles), and
no unknown control output after reset.

Not checked
-----------

- The detailed route rewrote 25 nets beyond the plan (Routing), so the nets-rerouted goal fails
  and ``soe-eco`` ends SIGNOFF OPEN with that row in ``signoff/pending``.
- eco-clear has not been rebuilt from an empty build folder; it was made over the folder in which
  route-l1f was built from an empty one.
- The bench does not saturate ``FORCE_DROPS``, gives no check of a word held in the ingress skid
  buffer at the clear edge, and cannot tell at the ports a clear edge in the first core cycle
  after a core reset from one inside the reset (interface description, Counter clear).
- Ring resets shorter than 30 ns are outside the specification and were not run.

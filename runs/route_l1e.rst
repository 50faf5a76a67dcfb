Fifth routed layout (route-l1e), the layout of record
=====================================================

route-l1e is the first layout built by ``make signoff`` as one target, from a clean checkout
of commit 527c8f2 into an empty build folder (``make -j3 signoff SIGNOFF_ARGS=--record``,
eight threads for each flow stage). It took 2 hours 50 minutes from synthesis to the last own
check. The RTL is that of commit 593c125, as on route-l1d. Three changes to the flow of
route-l1d went into it, each aimed at one miss of route-l1d.

Changes
-------

Duty at the mux output. route-l1d gave a high phase of 468.75 ps at SS (469.33 ps at FF) at
the mux output. The phases were timed without derate on sign-off's parasitics of route-l1d
with the ports' driving cell, stage by stage and for 45 sizings of branch gate, inverter and
NAND2 swapped in place. The PLL input stage stretches the high phase by up to 1.9 ps, and the
NAND2x2 of the RTL took back up to 4.8 ps because its falling output is faster than its rising
one. A NAND2xp5 with the RTL's ICGx1 and INVx2 gave 471.41, 471.62 and 471.28 ps at SS, TT and
FF, so the placement stage swaps the NAND2 to that size.

=================================  ==========  ==========  ==========
high phase at the mux output (ps)  SS          TT          FF
=================================  ==========  ==========  ==========
NAND2x2 (route-l1d)                468.75      469.44      469.33
NAND2x1p5                          469.80      470.28      470.07
NAND2xp5                           471.41      471.62      471.28
=================================  ==========  ==========  ==========

Early leaf drivers. After the balancing passes of route-l1d the leaf drivers spread from
295.9 to 343.8 ps at SS, and the early end were clock gates and leaf buffers already at their
smallest size. The tree stage now gives a leaf driver that is still more than 10 ps early at
its smallest size an SLVT buffer in front of its clock input, then runs three more passes::

  balance pass 6: leaf drivers 284.7 to 332.6 ps, target 311.3 ps, 3 resized
  14 leaf drivers padded
  balance pass 9: leaf drivers 298.1 to 333.8 ps, target 311.3 ps, 3 resized

Hold on clk_core input ports. Input delays count from the register nearest the mean clock
arrival, which the flow's extraction clocked 9 ps later at FF than sign-off's on route-l1d.
The hold sessions of global route now give endpoints of the ports timed against ``clk_core``
25 ps of hold slack at FF instead of 10, with a buffer in front of the pin::

  hold FULL at FF: 285 buffers on input port paths
  hold FULL at FF: worst slack -7.5 ps before repair, 10.0 ps after, 861 cells added
  hold REDUCED at FF: worst slack 2.7 ps before repair, 10.0 ps after, 55 cells added
  hold SHIFT at FF: worst slack 9.0 ps before repair, 10.0 ps after, 20 cells added

Flow
----

At the tree stage, on global routes (``make check-clocks CLOCK_GLOBAL_ROUTE=M6-M7``), the
insertion was 321.1 ps at SS and the skew 57.7 ps (route-l1d 329.4 and 62.9 ps). Global route
left no gcell over capacity. Its judgement read setup at SS in FULL at -3.4 ps on a path from
the lane's queue select (launched at 297.2 ps) to a compaction register clocked at 248.9 ps.
Detailed routing took 35 minutes 44 seconds with a peak of 19.7 GB, and its markers fell from
12,744 to 1,248, 618, 21, 1, 1 and none. The ECO then read::

  FULL hold worst slack 0.3 ps before, 2.9 ps after at FF, 0 endpoints under 2 ps
  FULL setup worst slack 2.0 ps at SS with the swaps, total negative slack 0.0 ps

The routed block has 43,166 standard cells, 4,428 taps and the eight macros; 2.56% of the
cells are SLVT.

Sign-off
--------

The sign-off run inside ``make signoff`` gave SIGNOFF FAIL with 27 checks passed. The one
failed check was slack, and only because the pending row for the SHIFT hold miss of route-l1d
had nothing left under it::

  FAIL  slack        60 of 61 items passed, 202 s
          fail pending/hold/SHIFT/*: nothing fails under the pending row soe:slack:hold/SHIFT/*: remove the row

Setup is +1.98 ps at SS in FULL and +250.6 ps in REDUCED and SHIFT; hold is +2.9 ps at FF in
every mode. Static IR drop is 1.04% on VDD and 0.83% on VSS at 70.5 mW. The row was removed
(commit f9339df, which changes no input of the build), and ``signoff run signoff/soe.toml
--record`` was repeated on the same build folder::

  SIGNOFF PASS soe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the ones in ``runs/signoff.csv``: setup 1.975 ps, hold 2.896 ps, 70.54 mW,
7,453.7 um2 of cells and 318,548 um of wire.

Own checks
----------

``make signoff`` ended with 7 passed and 2 failed: the sign-off run above and
``check-clocks``.

==============================  ===============  ===============
figure                          route-l1d        route-l1e
==============================  ===============  ===============
setup at SS (sign-off)          +11.6 ps         +1.98 ps
hold at FF (sign-off)           -1.9 ps (SHIFT)  +2.9 ps
insertion at SS, FULL           341.0 ps         337.1 ps
skew at SS, with credit         81.4 ps          83.8 ps
skew at TT and FF               71.3, 67.3 ps    74.9, 71.7 ps
mux output high at SS (timed)   468.63 ps        472.35 ps
mux output high at FF (timed)   469.58 ps        471.36 ps
==============================  ===============  ===============

The skew grew in routing by 26 ps over the global-route figure, against 18.5 ps on
route-l1d, so the pads bought nothing after routing. The pair is ``_54101__copy1``, a
clock-gate copy in the east region, and ``clk_core_leaf_8``::

  FAIL  skew_FULL_SS           83.8 ps over the registers, behind _54101__copy1 and clk_core_leaf_8, parted after clk_core_root_buffer (limit 80)
  PASS  insertion_FULL_SS      max 337.1 ps, min 220.9 ps (limit 350)

The timed rate-switch run passed at SS and FF in all 18 runs, with no probe word lost or
duplicated (2,800 and 2,848 words checked)::

  SS mux output shortest high 472.35 ps, low 471.04 ps
  FF mux output shortest high 471.36 ps, low 472.04 ps
  PASS timed rate switch in SS FF

The scan-shift simulation passed on all eight chains, the four-state simulation found no
unknown control output, and the zero-delay rate switch saw no clock error in 63 core resets.
The frame store SRAM clocks still reach their pins within 2.5 ps of the registers' mean at FF
(the force store's 19.5 to 24.5 ps ahead), against the plan's 50 ps; sign-off's hold check
passes at their pins.

Not done
--------

The clock tree was not balanced on routed parasitics, which is what the skew needs next. The
setup margin of 2 ps at SS in FULL is thin, and the global-route judgement read it at -3.4 ps.

The ECO's hold step stops reading a short path at its first clock pin, which on a
register-to-register path is the launching register's clock pin, so only paths from input
ports take hold swaps (the +2.6 ps that the ECO gained in FULL came from them). Skipping the
clock pin instead of stopping is the fix; it changes the layout and was not run.

Release build and release run
-----------------------------

route-l1e was built a second time for release 1.0, on a new machine: ``make -j3 signoff
SIGNOFF_ARGS=--record`` from a clean checkout of commit 13fc560 into an empty build folder,
eight threads for each flow stage, from 12:19 to 16:44 (about four and a half hours, with the
CI rehearsal and the release run beside it for part of the time). Commit 13fc560 changes no
file that the build reads against commit 527c8f2, and the build repeated route-l1e exactly at
every figure that was compared:

- global route: 285 port-hold buffers in FULL, hold in FULL -7.5 to 10.0 ps with 861 cells,
  setup judgement -3.4 ps in FULL at SS;
- ECO: hold in FULL 0.3 to 2.9 ps at FF, REDUCED and SHIFT 2.9 ps;
- 43,166 standard cells, SLVT 2.56%, utilization 53.7% at floorplan;
- the sign-off run inside ``make signoff`` (with ``--record``)::

    SIGNOFF PASS soe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  and ``runs/signoff.csv`` written by it is byte for byte the one committed before;
- the own checks: insertion 337.1 ps at SS in FULL (335.9 in REDUCED), skew 83.8 ps at SS
  (fails, as before), 74.9 at TT and 71.7 at FF; scan shift 8 of 8 chains; four-state reset 0
  failures on the RTL and the routed netlist; zero-delay rate switch 0 clock errors in 63 core
  resets; the timed rate switch 9 of 9 runs at SS and 9 of 9 at FF, mux output shortest high
  472.35 and low 471.04 ps at SS, 471.36 and 472.04 ps at FF, ``clk_core_out`` 488.85 and
  454.55 ps at SS, 477.82 and 465.58 ps at FF, 2,800 and 2,848 words checked.

``make signoff`` ended with ``8 passed, 1 failed``; the failed step is ``check-clocks``
(skew at SS). The mux output's minimum pulse width was looked for again in this sign-off run
(signoff 1.6d): its ``min_pulse_width`` reports are empty at every mode and corner, and its
width items cover register clock pins only, so the ``tool:`` row stays.

Then ``signoff run signoff/soe.toml --release`` on the same build, with its own output folder::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS soe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures (setup 1.975 ps, hold 2.896 ps, 70.537 mW, 7,453.7 um2 of cells,
3.1855e+05 um of wire). The project lists no sign-off ``[[fault]]``, so ``faults`` is not
applicable; the project's own fault targets were run on this build instead (below).

The CI rehearsal, ``HOME`` empty, on a clean clone of commit 13fc560, ran ``.ci/run`` in 14
minutes 55 seconds and ended with ``4 passed, 0 failed``.

The project's fault targets on the release build, each planting a damaged input and expecting
its check or simulation to fail:

- ``make check-faults``: 7 of 7 caught (slvt_heavy by slvt_share, util_overfill by
  utilization, pin_wrong_edge by pin_sides, macro_r180 by macro_orientation, wire_above_m7 by
  route_layers, not_stitched by scan_chains, clock_delay by insertion_FULL_SS);
- ``make check-sim-faults``: 6 of 6 caught (sim_cells_wrong, sim_scan_swap,
  sim_scan_se_tied, sim_xprop_no_reset, sim_xprop_rtl_no_reset, sim_rate_gate_open);
- ``make check-timed-faults`` on sign-off's SPEF of the release build: 3 of 3 caught
  (timed_mux_duty, timed_sram_slow, timed_lo_branch_late).

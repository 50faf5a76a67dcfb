Sixth routed layout (route-l1f), the layout of record
=====================================================

route-l1f is route-l1e with one more step in the routed ECO: the ``clk_core`` skew step. The
RTL is that of commit 593c125 and the flow that of commit fa67dfc. Every stage up to detailed
routing is route-l1e's: ``make -j3 signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit fa67dfc over a copy of the release build folder of route-l1e, and since only the ECO
scripts had changed, the stage digests reran the ECO and everything after it (fill, GDS, views,
the timing reports, the sign-off run and the own checks), from 17:41 to 19:17 (eight threads
for each flow stage).

Cause
-----

On route-l1e, with sign-off's parasitics at SS, the clock check's worst pair was
``_54101__copy1`` (a clock-gate copy under ``clk_core_hub_4`` in the east region, late at
337.1 ps) and ``clk_core_leaf_8`` (a leaf buffer under ``clk_core_region_0``, early at
232.8 ps), parted after the root buffer, whose late-early difference of 20.5 ps is the
common-path credit: 337.1 - 232.8 - 20.5 = 83.8 ps. By region, the earliest arrival under each
region buffer was:

======================  ================  ==============  ===========
region buffer           earliest (early)  latest (late)   leaf drivers
======================  ================  ==============  ===========
``clk_core_region_0``   232.8 ps          294.5 ps        110
``clk_core_region_1``   250.7 ps          315.1 ps        133
``clk_core_region_2``   252.5 ps          322.2 ps        153
``clk_core_region_3``   259.1 ps          337.1 ps        342
======================  ================  ==============  ===========

Region 0 sat 18 ps ahead of the other three, and every clock cell of the tree was already
SLVT, so the late side could not be made faster by flavour; the early side could be made slower
without touching a wire.

Change
------

The ECO's SS session now runs a skew step before the hold step (``flow/eco.tcl``, with the step
in ``flow/eco_skew.tcl``). It measures the skew as the clock check does and, while it is over
72 ps, gives the highest cell below the shared one on the early side that is still an SLVT
buffer the LVT flavour of the same size, which keeps the footprint, the pins and every routed
wire. A swap that lowers the worst setup slack at SS is taken back. The swaps go into the ECO's
list ahead of the setup table and the hold step, so those time them. The hold step also no
longer stops reading a short path at the launching register's clock pin: it drops the clock
path before that pin and reads the data path after it, so register-to-register paths can take
hold swaps too.

Before the flow run, the swaps were tried on route-l1e's routed database with sign-off's
parasitics in the clock check's own session: ``clk_core_region_0`` alone gave 76.5 ps at SS,
and with the three hubs under it 72.0 ps at SS, 67.2 ps at TT and 67.3 ps at FF, setup at SS
unchanged at +1.97 ps and hold at FF from +2.90 to +4.16 ps in FULL.

ECO
---

``build/soe/reports/5_2_eco_FULL_skew.rpt``::

  FULL clk_core skew at SS 83.8 ps before, 72.0 ps after (target 72), 4 buffers to a slower flavor, setup worst slack 1.97 to 1.97 ps
  clk_core_region_0 BUFx12_ASAP7_75t_L
  clk_core_hub_14 BUFx12_ASAP7_75t_L
  clk_core_hub_15 BUFx12_ASAP7_75t_L
  clk_core_hub_16 BUFx8_ASAP7_75t_L

REDUCED and SHIFT read 72.0 ps and swapped nothing. The hold step read::

  FULL hold worst slack 4.2 ps before, 4.2 ps after at FF, 0 endpoints under 2 ps
  REDUCED hold worst slack 4.2 ps before, 4.2 ps after at FF, 0 endpoints under 2 ps
  SHIFT hold worst slack 4.2 ps before, 4.2 ps after at FF, 0 endpoints under 2 ps

so no cell took a slower flavour for hold (route-l1e's ECO had started from 0.3 ps in FULL).
The six slew-driver swaps of route-l1e came out the same. The routed block keeps 43,166
standard cells and 4,428 taps; SLVT falls to 2.55%.

Sign-off
--------

The sign-off run inside ``make signoff``::

  SIGNOFF PASS soe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record in ``runs/signoff.csv`` differs from route-l1e's in three figures: setup 1.972 ps
(1.975), hold 4.156 ps (2.896) and 70.53 mW (70.54). Setup is +1.97 ps at SS in FULL and
+250.6 ps in REDUCED and SHIFT; hold at FF is +4.2 ps in every mode. Static IR drop is 1.04%
on VDD and 0.83% on VSS. Sign-off's own clock skew figure fell from 57.6 to 49.2 ps, and every
port-skew item passes (``clk_core`` 20.0 ps from the mean at SS, limit 47.2 ps).

The pulse-width items were read again (signoff 1.6d): ``min_pulse_width.rpt`` is empty in all
nine mode and corner folders, and the width items are register clock pins, so the mux output's
bound is still not judged and its ``tool:`` row stays.

Own checks
----------

``make signoff`` ended with ``9 passed, 0 failed``.

==============================  ===============  ===============
figure                          route-l1e        route-l1f
==============================  ===============  ===============
setup at SS (sign-off)          +1.98 ps         +1.97 ps
hold at FF (sign-off)           +2.9 ps          +4.2 ps
insertion at SS, FULL           337.1 ps         337.1 ps
skew at SS, with credit         83.8 ps          72.0 ps
skew at TT and FF               74.9, 71.7 ps    67.2, 67.3 ps
mux output high at SS (timed)   472.35 ps        472.35 ps
``clk_core_out`` low at SS      454.55 ps        453.74 ps
==============================  ===============  ===============

::

  PASS  insertion_FULL_SS      max 337.1 ps, min 220.8 ps (limit 350)
  PASS  skew_FULL_SS           72.0 ps over the registers, behind _54101__copy1 and clk_core_leaf_8, parted after clk_core_root_buffer (limit 80)
  PASS  skew_REDUCED_SS        72.0 ps over the registers, behind _54101__copy1 and clk_core_leaf_8, parted after clk_core_root_buffer (limit 80)

Insertion is 337.1, 267.6 and 231.5 ps at SS, TT and FF in FULL (335.9, 266.8 and 230.8 ps in
REDUCED). The frame store SRAM clocks reach their pins between 3.2 ps ahead of and 1.5 ps after
the registers' mean at FF, and the force store's 20.3 to 25.2 ps ahead, against the plan's
50 ps; sign-off's hold check passes at their pins.

Floorplan and scan, utilization (53.7% at floorplan, 60.5% routed with taps, reported) and
SLVT share (2.55%) pass. The scan-shift simulation passed on all eight chains, the four-state
simulation found no unknown control output on the RTL or the routed netlist, and the
zero-delay rate switch saw no clock error in 63 core resets. The timed rate switch passed 9 of
9 runs at SS and 9 of 9 at FF, with no probe word lost or duplicated (2,800 and 2,848 words
checked)::

  SS mux output shortest high 472.35 ps, low 471.04 ps (steady FULL: high 472.35 ps, low 471.04 ps)
  SS clk_core_out shortest high 489.65 ps, low 453.74 ps (steady FULL: high 489.65 ps, low 453.74 ps)
  FF mux output shortest high 471.36 ps, low 472.04 ps (steady FULL: high 471.36 ps, low 472.04 ps)
  FF clk_core_out shortest high 477.85 ps, low 465.54 ps (steady FULL: high 477.85 ps, low 465.54 ps)
  PASS timed rate switch in SS FF

The mux output phases by static timing without derate, ``make check-mux-phase`` on sign-off's
parasitics of route-l1f (commit be2490b, run on the same build after ``make signoff``), pass in
both modes at every corner: 472.45 and 470.95 ps at SS, 472.07 and 471.33 ps at TT, 471.41 and
471.99 ps at FF in FULL, 622.93 ps or more in REDUCED.

``clk_core_out``
----------------

``clk_core_out`` is driven by its port buffer from ``clk_core_tap_78``, under
``clk_core_hub_14`` and ``clk_core_region_0`` on the west side of the tree, so the skew step
moved it with that region: from the ``pll_hi`` pin at
SS in FULL its rising edge comes 287.6 ps later (route-l1e 274.6 ps), 6.6 ps ahead of the mean
``clk_core`` arrival (17.1 ps), and the LVT buffers stretch the falling edge a little more, so
the low phase at the pin is 453.6 ps by static timing (454.4 ps). The integration notes carry
the route-l1f figures.

Not done
--------

Setup keeps only +1.97 ps at SS in FULL. No path of this layout was under the hold step's
2 ps margin, so the hold step's new reading of register-to-register paths swapped no cell here;
it has not yet been seen to swap a cell on a register path of a routed database.

Release run, fault targets and CI
---------------------------------

On the same build, with its own output folder, ``signoff run signoff/soe.toml --release``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS soe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the recorded figures (setup 1.972 ps, hold 4.156 ps, 70.528 mW, 7,453.7 um2 of cells,
3.1855e+05 um of wire). The project lists no sign-off ``[[fault]]``, so ``faults`` is not
applicable; the project's own fault targets ran on this build at commit be2490b:

- ``make check-faults``: 8 of 8 caught, the seven of route-l1e and ``mux_nand_large`` (the mux
  output's NAND2 back at NAND2x2), caught by ``high_FULL_SS`` at 469.99 ps;
- ``make check-sim-faults``: 6 of 6 caught;
- ``make check-timed-faults``: 3 of 3 caught (timed_mux_duty, timed_sram_slow,
  timed_lo_branch_late).

The CI rehearsal, ``HOME`` empty, on a clean clone of commit 688b6a9, ran ``.ci/run`` in 24
minutes 44 seconds beside other runs and ended with ``4 passed, 0 failed``.

Repeat from an empty build folder
---------------------------------

route-l1f was built a second time by ``make -j2 signoff`` from a clean checkout of commit
fa67dfc into an empty build folder, eight threads for each flow stage, from 17:48 to 22:20
beside the other runs. Every stage from synthesis on was rebuilt, and the build repeated
route-l1f:

- synthesis netlist, floorplan, clock tree and global-route reports the same as route-l1e's
  release build (the global-route report differs only in its run time);
- the ECO reports and swap lists, ``6_final.v`` and ``6_final.def`` byte for byte the same as
  the route-l1f build above; the two GDS files differ in 732 bytes, and KLayout's layout
  comparison (``LayoutDiff``) finds the two layouts equal;
- the sign-off run inside ``make signoff`` (without ``--record``)::

    SIGNOFF PASS soe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  with all 139 figures of its report equal to those of the route-l1f build above, except the
  RTL simulation time (3.95 s against 4.01 s);
- the own checks: ``9 passed, 0 failed``, with the same figures (skew 72.0 ps and insertion
  337.1 ps at SS in FULL, timed rate switch 18 of 18, mux output shortest 472.35 and 471.04 ps
  at SS).

Runs
====

Every run below was made on this machine with the project's own flow
(eight threads) or the sign-off command. The trial runs stop at the trial
clock tree. Setup figures are at SS in FULL and hold figures at FF, with
placement-estimated parasitics up to the clock tree and with sign-off's own
extraction for the routed runs, where the worst of the three modes is given. Instance
counts are standard cells without taps, fill and macros; the tap cells are
given separately.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - synth-l2
     - 2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 49,671
     - 16,155 with macros
     - :doc:`trial_lanes`
   * - place-l2
     - 2
     - placement
     - +116.9 (ideal clocks)
     - 0
     - 
     - 
     - 
     - 52,207 + 4,840 taps
     - 17,885 with macros
     - :doc:`trial_lanes`
   * - cts-l2
     - 2
     - trial tree, hold repair
     - +21.9
     - 0
     - -58.2
     - 
     - 
     - 68,996 + 4,840 taps
     - 
     - :doc:`trial_lanes`
   * - synth-l1
     - 1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 35,787
     - 14,048 with macros
     - :doc:`trial_lanes`
   * - place-l1
     - 1
     - placement
     - +107.7 (ideal clocks)
     - 0
     - 
     - 
     - 
     - 37,933 + 4,428 taps
     - 15,467 with macros
     - :doc:`trial_lanes`
   * - cts-l1
     - 1
     - trial tree, hold repair
     - +19.0 in the stage, +5.7 read back
     - 0
     - -18.5 in the stage, -51.9 read back
     - 
     - 
     - 55,068 + 4,428 taps
     - 17,093 with macros
     - :doc:`trial_clock_tree`
   * - cts-l1b
     - 1
     - trial tree, hold repair
     - +66.3
     - 0
     - +9.6
     - 
     - 
     - 46,320 + 4,428 taps
     - 
     - :doc:`trial_clock_tree`
   * - route-l1
     - 1
     - detailed route, iteration 1, stopped
     - 
     - 
     - 
     - 0 after global route
     - 3,581 markers
     - 
     - 
     - :doc:`route_first_pass`
   * - route-l1a
     - 1
     - routed, GDS, whole sign-off run
     - +51.8 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0
     - 0 markers, sign-off drc passed
     - 46,320 + 4,428 taps
     - 
     - :doc:`route_l1a`
   * - route-l1b
     - 1
     - routed, GDS, views, whole sign-off run
     - +29.3 (sign-off)
     - 0
     - -3.6 (sign-off, 9 endpoints)
     - 0
     - 0 markers, sign-off drc passed
     - 43,788 + 4,428 taps
     - 
     - :doc:`route_l1b`
   * - route-l1c
     - 1
     - routed, ECO, GDS, views, whole sign-off run
     - +62.5 (sign-off)
     - 0
     - -0.34 (sign-off, 2 endpoints)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 43,715 + 4,428 taps
     - 7,508 cells (sign-off)
     - :doc:`route_l1c`
   * - tree-t1
     - 1
     - spine tree on route-l1c's placement, global route
     - 
     - 
     - 
     - allowed
     - 
     - 
     - 
     - :doc:`tree_regions`
   * - tree-t2
     - 1
     - region tree on route-l1c's placement, global route
     - 
     - 
     - 
     - allowed
     - 
     - 
     - 
     - :doc:`tree_regions`
   * - tree-t3
     - 1
     - region tree with wide trunk on route-l1c's placement, global route
     - +83.4 (tree stage, placement estimate)
     - 0
     - +6.2 (tree stage)
     - allowed
     - 
     - 43,049 + 4,428 taps
     - 
     - :doc:`tree_regions`
   * - route-l1d
     - 1
     - routed, two ECO passes, GDS, views, whole sign-off run
     - +11.6 (sign-off)
     - 0
     - -1.9 (sign-off, 1 endpoint in SHIFT)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 42,816 + 4,428 taps
     - 7,428 cells (sign-off)
     - :doc:`route_l1d`
   * - route-l1e
     - 1
     - ``make signoff`` from a clean checkout: routed, ECO, GDS, views, whole sign-off run, own checks
     - +1.98 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 43,166 + 4,428 taps
     - 7,454 cells (sign-off)
     - :doc:`route_l1e`
   * - route-l1e, release build
     - 1
     - ``make signoff`` again from a clean checkout of 13fc560 on a new machine, then ``signoff run --release``
     - +1.98 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 43,166 + 4,428 taps
     - 7,454 cells (sign-off)
     - :doc:`route_l1e` (release build)
   * - route-l1f
     - 1
     - ``make signoff`` from a clean checkout of fa67dfc over route-l1e's release build folder: the ECO with the ``clk_core`` skew step and every stage after it, whole sign-off run, own checks
     - +1.97 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 43,166 + 4,428 taps
     - 7,454 cells (sign-off)
     - :doc:`route_l1f`
   * - eco-clear
     - 1
     - the counter-clear ECO on route-l1f's routed database (``make eco-layout``, then fill, GDS and views), whole sign-off run of ``soe-eco``, own checks
     - +1.97 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 43,220 + 4,428 taps
     - 7,459 cells (sign-off)
     - :doc:`eco_clear`
   * - route-l1f
     - 2
     - ``make -j3 signoff SIGNOFF_ARGS=--record`` from a clean checkout of 66ce6fa into an empty build folder: every stage from synthesis, SIGNOFF PASS soe 28, own checks on it passed
     - +1.97 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed; the 16 recorded figures equal to the first build's
     - 43,166 + 4,428 taps
     - 7,454 cells (sign-off)
     - :doc:`route_l1f`
   * - eco-clear, attempt 2
     - 1
     - the same run: the change with every untouched net held (``ECO_ROUTE_MODE=held``), 121 nets rerouted; SIGNOFF FAIL soe-eco (routing, lvs, goals); not handed over
     - +1.97 (sign-off)
     - 0
     - +4.18 (sign-off)
     - 0
     - router 0 markers; sign-off: 2 shorts, 14 corner-spacing errors
     - 43,220 + 4,428 taps
     - 7,459 cells (sign-off)
     - :doc:`eco_clear`
   * - route-l1f
     - 3
     - ``make -j3 signoff SIGNOFF_ARGS=--record`` from a clean checkout of f3be038 into an empty build folder: SIGNOFF PASS soe 28, own checks 22 passed 0 failed on both layouts
     - +1.97 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed; ``runs/signoff.csv`` unchanged by its record
     - 43,166 + 4,428 taps
     - 7,454 cells (sign-off)
     - :doc:`route_l1f`
   * - eco-clear, attempt 1 again
     - 1
     - the same run, release 1.2's incremental route: SIGNOFF OPEN soe-eco (28 passed, ``nets_rerouted`` 145)
     - +1.97 (sign-off)
     - 0
     - +4.18 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 43,220 + 4,428 taps
     - 7,459 cells (sign-off)
     - :doc:`eco_clear`
   * - eco-clear, attempt 3 trial
     - 1
     - ``ECO_ROUTE_MODE=cleared`` on four threads on build 3's start, ``make eco-final``, then sign-off's placement, frozen, lvs, routing and drc (all passed; goals not judged in a partial run)
     - +1.97 (``make eco-timing``)
     - 0
     - +4.18 (``make eco-timing``)
     - 0
     - router 0 markers, checker 0 around the touched nets after four rounds; sign-off routing, drc and lvs passed; ``nets_rerouted`` 121
     - 43,220 + 4,428 taps
     - 
     - :doc:`eco_clear`
   * - route-l1f
     - 4
     - release 1.2.1's rebuild: ``make -j3 signoff SIGNOFF_ARGS=--record`` from a clean checkout of 5cf5db6 into an empty build folder; files equal to build 3's (GDS apart from dates); in the make run sign-off ``rtl`` was killed for memory by a second sign-off run beside it; SIGNOFF PASS soe 28 on a sign-off run of its own on the same build folder
     - +1.97 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 43,166 + 4,428 taps
     - 7,454 cells (sign-off)
     - :doc:`route_l1f`
   * - eco-clear
     - 1
     - the same run, attempt 3 (the default route); SIGNOFF PASS soe-eco 29 on a second sign-off run from commit b461024 (no build input changed) and 30 with ``--release``; own checks on both layouts passed
     - +1.97 (sign-off)
     - 0
     - +4.18 (sign-off)
     - 0
     - 0 markers, sign-off drc, lvs and routing passed; ``nets_rerouted`` 121
     - 43,220 + 4,428 taps
     - 7,459 cells (sign-off)
     - :doc:`eco_clear`
   * - route-l1g
     - 1
     - ``make -j3 final views report`` from an empty build folder on commit 1c0243e (retimed reset, counter clear in the RTL), then ``make -j3 signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL on ``electrical`` alone (16 clock-gate enable pins at up to 383 ps at SS), own checks 11 passed; replaced by route-l1h
     - +37.9 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 43,549 + 4,428 taps
     - 7,475 cells (sign-off)
     - :doc:`route_l1g`
   * - route-l1g, build 2
     - 1
     - build 1 again from the global-route stage with a second slew repair on the final routes (commit 60013aa, since restored): SIGNOFF FAIL on ``clocks`` (clock-pin slew 95 ps at TT) and ``electrical`` (26 pins at up to 324 ps at FF); not kept
     - +34.5 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0
     - 0 markers, sign-off drc and lvs passed
     - 
     - 7,475 cells (sign-off)
     - :doc:`route_l1g`
   * - route-l1h
     - 1
     - route-l1g's flow from an empty build folder (``make route`` on commit a56a844) with the slew repair stage (``make route-slew`` on 3d3a762: one BUFx6f on the clock-gate enable net), then ``make -j3 signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS soe 28, own checks passed; the layout of record
     - +37.8 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0 markers after routing and after the slew stage, sign-off drc, lvs and routing passed
     - 43,550 + 4,428 taps
     - 7,475 cells (sign-off)
     - :doc:`route_l1h`

The bench, mutant and model-checking runs are recorded in
:doc:`bench_bringup`, :doc:`bench_results` and :doc:`protocol_models`.

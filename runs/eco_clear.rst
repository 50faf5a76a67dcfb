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

Release 1.2's ``eco/change.tcl`` opened the global router's incremental mode, made the cells
and connections, placed each new cell on the cell that it serves and legalized the new cells
alone with every start cell fixed (54 cells, largest move 2.4 um; the script fails if a start
cell moves), removed the wires of the 121 nets, closed the incremental global route and ran the
detailed router. That route is attempt 1 under Routing below. Release 1.2.1 keeps the edit and
the placement and routes the 121 nets with every other net held (attempt 2).
``build/eco/reports/5_2_change.rpt`` lists the cells with their places and the nets.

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

The ECO's goal is 121 nets rerouted: the 54 new nets and the 67 nets of the start that the
change connects. Release 1.2's route (attempt 1) rewrote 25 more. This section holds the
diagnosis and the attempts made from it.

Diagnosis
~~~~~~~~~

``make eco-route-check`` (``eco/route_check.tcl``) runs attempt 1's routing steps on the start
database with no edit between them: the same layer settings, ``global_route -start_incremental``
and ``-end_incremental``, and ``detailed_route`` with ``-save_guide_updates``. It writes the DEF
and the route guides before, after the global route and after the detailed route. It was run
once, on four threads, on the start of the build folder in which release 1.2 was made (the
script's content is that of commit ``9d26734``, where it was committed after the run).

- The incremental global route with no edit kept all 342,641 guides and every wire: the DEF
  after it equals the start's. It gives no new guide to an untouched net.
- A ``write_db`` and ``read_db`` of the start kept all 298 taper marks and every guide.
- The detailed router's 0th iteration found 22 markers on the unchanged start, all metal
  spacing (7 on M1, 15 on M2). Iterations 1 and 2 stayed at 22, the guide-based iterations 3
  and 4 came to 1, and the stubborn iteration 5 to 0. Sign-off's ``drc`` passes on the same
  layout, so these are the router's own markers.
- In repairing them the router rewrote 22 nets by itself::

    _00984_ _01004_ _04615_ _15807_ _15810_ _15968_ _24809_
    clk_core_region_0_clock .. clk_core_region_3_clock clk_core_root_buffer_clock
    clk_link_root clk_ring_root clknet_0_clk_link_root clknet_0_clk_ring_root
    clknet_2_0_0_clk_link_root .. clknet_2_3_0_clk_link_root
    host_rd_data[110] u_packetizer.gen_lane[0].trailer[21]

These are exactly 22 of the 25 nets that attempt 1 rewrote beyond the plan, 12 of them nets of
the double-width clock rule. The other three (``stamp_errors[3]``, ``u_frame_store.u_a0.we``,
``_09568_``) lie next to new cells and are caused by the change. So the cause is the detailed
router's search and repair, which takes up every net near a marker it finds anywhere on the
die, not the global route, the pin access of the change or the database's taper marks and
guides. Giving the global route the start's guides would change nothing, since it keeps them
already; marking wires FIXED or ``dont_touch`` does not stop the detailed router. What stops it
is a net that is not its to route.

Attempt 1: incremental route (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Router lines: incremental global route of the 121 nets, then the detailed router over the whole
die on eight threads, 0th iteration 17 minutes, 154 markers (13 of them M6 shorts) to 0 in 39
minutes. Against the start's DEF (``eco/nets_rerouted.py``), 92 nets of the start had other
wires and 54 were new (146); sign-off's ``frozen`` counted ``nets_rerouted=145``, so the goal
was missed by 24. Of the 25 untouched nets with other wires, 6 were ``clk_core`` trunk nets and
the ``clk_ring`` root net, with the same segments but their taper marks on M1 and M2 lost; 7
were ``clk_link`` and ``clk_ring`` tree nets with the double-width rule, routed again mostly on
the east side far from the change; 12 were signal nets, 3 next to the change and 9 beside the
rerouted ``clk_link`` nets. A run without the router's pin-access step, which keeps the start's
access points, crashed in guide processing. Timing (``make eco-timing``): setup at SS 1.97 ps in
FULL and 250.63 ps in REDUCED and SHIFT before and after, hold at FF 4.16 ps before and 4.18 ps
after in every mode. DRC and LVS passed in sign-off.

Attempt 2: every untouched net held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fix, from the diagnosis: the router sees only the 121 touched nets as its own; every other net
is there as fixed metal. ``eco/change.tcl`` makes the edit and the placement as before, removes
the touched nets' wires and writes the placed database and its DEF; it no longer routes.
``eco/route_held.py`` reads the placed DEF in a scratch session and turns each of the 44,241
untouched routed nets into a special net whose special wires are its own shapes (every segment
and via of the wire, at its width, the double-width and tapered parts as they are, and the DEF's
patches), then runs the global and detailed router with attempt 1's settings. The router cannot
rip up a special net, so the untouched nets stay as they are; the clock nets keep their
double-width rule and taper marks because their wiring is never rewritten in the database.
``eco/splice.py`` then opens the placed database, writes the routed wiring of the 121 nets into
it (``eco/def_wires.py`` encodes a DEF net's wiring, taper marks, rule layers and patches
included; on 3,480 nets of the start, every rule and taper net among them, it gave back the same
wiring with no difference), checks every net against its source and writes ``5_2_eco.odb``.

Router lines, from the same start as the diagnosis on four and on eight threads (the two routed
DEFs were the same): held nets 44,241, global route of 121 nets with 0 overflow, detailed route
173 markers, then 37, 18 and 0, in 2 minutes 19 seconds. Against the start's DEF, 67 nets of
the start have other wires and 54 are new: 121 nets, no other net changed, the 54 cells at the
same places as in attempt 1. ``5_2_change.rpt`` ends with ``nets spliced 121, other nets
unchanged 44241`` and the router's markers. Timing on that database (``make eco-timing``): setup
at SS 1.97 ps in FULL before and after, hold at FF 4.16 ps before and 4.18 ps after in every
mode; the new cells' worst setup 264.64 ps (FULL), 561.74 ps (REDUCED) and 778.65 ps (SHIFT) and
worst hold 15.81, 15.81 and 17.36 ps.

The same scripts in ``make -j3 signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
``66ce6fa`` in an empty build folder (14:22 onwards) gave the same change report (``cells added
54``, ``nets rerouted 121``, ``nets spliced 121, other nets unchanged 44241``, ``router markers
0``) and the same ``make eco-timing`` table. Sign-off's run of ``soe-eco`` on that layout::

  FAIL  lvs          6 of 7 items passed
          fail shorts: 2 shorts: net4077 to u_frame_store.u_a0.we, _09568_ to the inside of u_regs.clear_counts_reg
  FAIL  routing      3 of 7 items passed
          fail rules/Corner_Spacing/M2: 6 ...  _09557_ and _09682_ at 113.826 135.981 um ...
          fail rules/Corner_Spacing/M3: 8 ...  _09690_ and _28533_ at 116.271 132.474 um ...
          fail rules/Short/M2: 2 ... _09568_ and inst:u_regs.clear_counts_reg at 109.728 136.539 um,
            net4077 and u_frame_store.u_a0.we at 109.908 136.575 um
  FAIL  goals        7 of 8 items passed
          fail pending/nets_rerouted: nothing fails under the pending row soe-eco:goals:nets_rerouted: remove the row
  SIGNOFF FAIL soe-eco (not signed off): 26 passed; failed: routing, lvs, goals

So the goal of 121 is met, but every one of the 16 errors lies between a touched net and a held
one (``net4077``, ``_09682_``, ``_11671_``, ``net3583``, ``_09690_``, ``_09691_`` and
``_09700_`` are touched; ``u_frame_store.u_a0.we``, ``_09568_``, ``_09557_``, ``_09576_``,
``_14185_``, ``_28533_`` and ``net5252`` are held), or between a held net and a new cell. The
detailed router reported none of them: it does not judge the corner-spacing rule against a
special net's wires, and it does not move a held wire off a new cell. Two of the three nets
that attempt 1 rerouted next to the new cells (``_09568_`` and ``u_frame_store.u_a0.we``) are
the two shorts here, so those nets have to move, and they are not among the plan's 121. The
rest of that run passed (setup +1.972 ps at SS, hold +4.18 ps at FF, 54 cells added and none
moved in ``frozen``, ``drc``, ``gatesim`` 24 of 24, ``bench`` 19 of 19).

Attempt 2 gives a layout with shorts, so it is not handed over (``ECO_ROUTE_MODE=held`` still
gives it).

Attempt 3: new cells clear of held metal, keep-outs from the router's checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause, from attempt 2's sign-off: the router takes held metal as fixed shapes, and it skips
every check between two fixed shapes. A new cell's pins and obstructions are fixed shapes as
well, so a held wire lying on a new cell is never seen: both shorts were of that kind.
``u_regs.clear_counts_reg`` (an ``SDFHx1`` with obstructions on three of its row's M2 tracks) was
placed under held M2 of ``_09568_`` and ``u_frame_store.u_a0.we``. The corner-spacing rule (20 nm
between convex corners on M2 and M3, against the 18 nm spacing) is not judged by the router
between its own wires and held metal either; the checker that sign-off runs, with every net a
regular net, finds those corners.

Fix (``ECO_ROUTE_MODE=cleared``, make's default from commit ``5cf5db6``), with no net freed and
no rule changed:

- ``eco/place_clear.py`` runs after the edit's placement. For each new cell it looks at the held
  shapes on M1, V1 and M2 within the layer's spacing of the cell's pins and obstructions, and at
  whether each signal pin has an M2 track over it where a via's landing keeps spacing to held
  M2. A cell that fails either is moved to the nearest free site, up to 10 rows and 200 sites
  away, where both hold; start cells never move. It adds the moves to ``5_2_change.rpt``.
- The held route of attempt 2 then runs in rounds (at most six). After each round,
  ``eco/touched_drc.py`` opens the spliced database and runs the router's checker
  (``drt::check_drc``) over the touched nets' wiring and the new cells with 3 um around them;
  each marker is looked at again in a box 2 um around it, and one that does not come back is a
  tile-edge marker and is listed as such. Each confirmed marker with a touched net among its
  sources becomes a routing obstruction over its area in the next round's scratch session only
  (``eco/route_held.py``); a confirmed marker with no touched net stops the stage, as does a
  marker left after the last round.

Both steps were seen to act on this change: the placement step moved one cell, and the first
rounds turned confirmed markers into keep-outs; a run with the checker's box given in microns
instead of database units wrote no report and stopped the stage.

Router lines, on the start of the empty-folder build of commit ``f3be038`` (the same route-l1f),
on four threads: the placement step moved ``u_regs.clear_counts_reg`` by -1.134 um and one row
up four times (+1.080 um), off the held M2 of ``_09568_`` and ``u_frame_store.u_a0.we``; no
other cell met held metal. Four rounds of the held route, each with 44,241 held nets, 121
touched nets and 0 overflow, the detailed router going from 168 to 182 markers to 0 in 1 min 14 s
to 1 min 50 s::

  round 1: checker markers 8 around the touched nets (26 tile-edge markers that did not come back), keep-outs added 8
  round 2: checker markers 4 around the touched nets (26 tile-edge markers that did not come back), keep-outs added 4
  round 3: checker markers 2 around the touched nets (26 tile-edge markers that did not come back), keep-outs added 2
  round 4: checker markers 0 around the touched nets (26 tile-edge markers that did not come back), keep-outs added 0

Every confirmed marker was a corner-spacing marker between a touched net and a held one (M2 and
M3); the 26 that did not come back lie at the edges of the checked box. ``nets spliced 121,
other nets unchanged 44241``. Timing (``make eco-timing``): setup at SS 1.97 ps in FULL and
250.63 ps in REDUCED and SHIFT before and after; hold at FF 4.16 ps before and 4.18 ps after in
every mode; the new cells' worst setup 264.69, 561.79 and 778.71 ps and worst hold 16.62, 16.62
and 17.36 ps (FULL, REDUCED, SHIFT).

On that layout, after ``make eco-final`` (fill, GDS and views), a partial sign-off run
(``signoff run signoff/soe-eco.toml --only routing,lvs,drc,frozen,goals,placement``) gave
``placement``, ``frozen``, ``lvs``, ``routing`` and ``drc`` PASS with ``nets_rerouted=121``,
``cells_added=54``, ``cells_moved=0`` and ``router_violations=0``; its ``goals`` check could not
judge the bench's rate goals in a partial run. So attempt 3 meets the plan's 121 with a clean
layout, and ``signoff/pending`` no longer has the nets-rerouted row. The whole sign-off and the
own checks on attempt 3's layout come from the empty-folder rebuild (Rebuild of release 1.2.1
below).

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

Saturated FORCE_DROPS and the held word
---------------------------------------

The bench's ``force_drops`` run drives 65,600 force packets that the parser drops, in turn of
four kinds (type 0x3C with one entry, count 0, count 257, and count 2 with one entry). It reads
``FORCE_DROPS`` over the ring after 65,530, 65,535, 65,540 and 65,600 packets (65,530, then 65,535
each time), writes 0x0000_0003 to ``CTRL``, reads 0 thirteen ring cycles later, and reads 7 after
seven more drops. The sign-off bench holds twelve runs at most and the revision's list has twelve,
so the run is the own check ``make sim-force-drops``, which ``make signoff`` runs on eco-clear
alone. Its length would have fitted.

==========================================================  ==========  ==========
run                                                         simulated   wall time
==========================================================  ==========  ==========
``force_drops``, sign-off's bench build of the patched RTL  158 us      4.7 s
``ring_clear``, the same build                              111 us      3.9 s
all twelve runs of the list, the same build                             8.7 s
``force_drops``, ``make sim-force-drops`` on the RTL        158 us      4 to 9 s
``force_drops``, eco-clear's routed netlist                 158 us      82 to 95 s
``ring_clear``, eco-clear's routed netlist, same build      111 us      77 s
==========================================================  ==========  ==========

The netlist's build takes about 6.5 minutes on three threads. ``make check-force-drops-faults``
runs the check on the patched RTL with a count that wraps (``FORCE_DROPS 4 after 65,540 dropped
packets``) and with a saturated count that the clear misses (``FORCE_DROPS 65535 13 ring cycles
after a clear``), and both are caught. Of the 17 mutants of the counter clear the run catches
seven (``clear_from_enable_bit``, ``clear_kept_at_round_done``, ``clear_not_in_hold``,
``clear_other_address``, ``force_drops_not_cleared``, ``revision_wrong`` and
``round_done_beats_write``). ``saturated_not_cleared`` and the other mutants of
``STAMP_ERRORS`` survive it, since the run makes no stamp error.

Ingress holds a word in its skid buffer only while the active frame is complete
(``take = (buffered | port_valid) & ~frame_done``). ``pi_ready`` falls at the edge at which the
frame completes (``pi_ready <= enable & ~frame_done_next & room``), so at most the one word
accepted at that edge is held. ``frame_done`` stays set until the swap edge, which sets the
assembler's count to 0, and the held word is taken in the next cycle with ``frame_start`` high,
so ``check_pending <= take & ~frame_start`` leaves it unchecked. A monitor in a scratch copy of
the RTL saw 410 words taken from the buffer over the twelve runs, all at ``frame_start``, and
never two words held. ``ring_clear`` now builds the case: frames of 8 words, acknowledgments
400 ns after the requests, and a held word that repeats the stamp of the frame's last word. The
word was accepted 70 edges before byte 5 of the clear write and the swap edge came 337.4 ns after
it, and ``STAMP_ERRORS`` read 1 after the swap, the failure of word 1 alone.

After that step was added, ``ctrl_reads_clear`` survived ``make eco-mutants``: its only catch was
the ``CTRL`` read in the two-clear case, which sees ``ring_clear`` only when no round ends in the
two ring cycles after the write, and the new step had moved that phase. ``ring_clear`` now reads
``CTRL`` right after each of eight clear writes, 0 to 7 idle ring cycles apart, and the mutant is
caught at the first. ``make eco-mutants`` then gave 16 of 17 caught with ``ring_clear_no_reset``
the listed survivor, and ``make check-eco-faults`` caught its fault.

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

Rebuild of release 1.2.1
------------------------

``make -j3 signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ``5cf5db6`` (attempt 3
as the default route) into an empty build folder, from 20:23 on 22 December 2026, eight threads a
stage:

- route-l1f from synthesis: its ``6_final.def``, ``6_final.v``, ``5_route.odb`` and the ECO's
  start ``5_2_eco.odb`` are byte for byte those of the empty-folder build of commit ``f3be038``
  (18:08 to 21:07 the same day), and the two ``6_final.gds`` files are the same apart from their
  122 dated headers (``scripts/gds_compare.py``).
- eco-clear: ``cells moved off held wires 1`` (``u_regs.clear_counts_reg``), rounds with 8, 4, 2
  and 0 checker markers, ``nets spliced 121, other nets unchanged 44241``; ``make eco-timing``
  gave the same table as the four-thread trial above. Its ``6_final.def`` is byte for byte the
  trial's, and the GDS files are the same apart from their dates, so the route repeats at four
  and at eight threads.
- Sign-off in that run: ``soe`` ended ``SIGNOFF FAIL (27 passed; failed: rtl)``: the ``rtl``
  check's Yosys sessions were killed by the kernel's out-of-memory killer (``yosys exited with
  -9``) while a second sign-off run of ``soe-eco``, started beside it from another checkout of the
  same build folder, was running; that second run was stopped. ``soe-eco`` ended
  ``SIGNOFF FAIL (28 passed; failed: goals)`` on one item alone, ``pending/nets_rerouted:
  nothing fails under the pending row ...: remove the row``: the checkout still had release
  1.2's pending row, and its goal was met (``nets_rerouted`` 121).
- Sign-off again on that build folder, one run at a time, from a checkout of commit ``b461024``
  (which drops the row; no build input differs from ``5cf5db6``): ``signoff run
  signoff/soe-eco.toml --record`` gave ``SIGNOFF PASS soe-eco: 29 passed`` with
  ``nets_rerouted`` 121, ``cells_added`` 54, ``cells_moved`` 0, setup +1.972 ps at SS (FULL),
  hold +4.18 ps at FF, ``router_violations`` 0 and ``drc_violations`` 0; the record changed
  only in the hold slack (4.184 to 4.18 ps), power (70.5301 to 70.5299 mW) and wire length
  (318,777 to 318,786 um). Then ``signoff run
  signoff/soe.toml --record`` gave ``SIGNOFF PASS soe: 28 passed``, with no change to its
  record. Then ``signoff run
  signoff/soe-eco.toml --release`` gave ``SIGNOFF PASS soe-eco: 30 passed``.
- Own checks of that make run, on both layouts: every one passed (the make run ended ``20
  passed, 2 failed``, the two being the sign-off runs above). On eco-clear: ``clk_core`` skew
  72.0 ps at SS and insertion 337.1 ps, mux output phases 470.95 ps at the least, eight scan
  chains of 1,688 to 202 flops intact, every control output known after reset, the timed rate
  switch 9 of 9 runs at SS and at FF (2,800 and 2,848 words), ``FORCE_DROPS 65535 after 65600
  dropped packets`` on the patched RTL and the final netlist, and ``eco-formal`` with the proof
  PASS in 3 min 1 s and both covers reached.

Not checked
-----------

- Attempt 3's checker rounds judge only the area of the touched nets and new cells with 3 um
  around them; the whole die is judged by sign-off's ``routing`` check. A marker that does not
  come back in a second look is taken as a tile-edge marker of the checker; 26 such markers were
  listed in each round, all at the edges of the checked box.
- ``5_2_change.rpt`` lists the new cells at the places of the edit's placement; a cell moved by
  ``eco/place_clear.py`` is listed again under ``cells moved off held wires`` with its move.
- ``FORCE_DROPS`` is saturated by the own check from one random start, not in sign-off's
  gate-level simulation. The bench cannot tell at the ports a clear edge in the first core cycle
  after a core reset from one inside the reset (interface description, Counter clear).
- The ``ring_clear`` run with the held-word and ``CTRL`` steps has not been through sign-off's
  gate-level simulation, which needs the ECO's layout files; it passed on eco-clear's routed
  netlist from one start in 77 s.
- Ring resets shorter than 30 ns are outside the specification and were not run.

Trial clock tree at one lane
============================

The trial tree measures the clk_core insertion (review finding R7) and the
instance count with hold repair (R9) on the first placement. It was built by
``make cts`` at one lane: SRAM clock pins taken off the root before the tree
and hung on the register tree afterwards, clock wires estimated on M5, SLVT
buffers, then setup and hold repair at SS and FF.

The project's own clock script (``make check-clocks``) reads the database
with one corner loaded and the mode's constraints::

    mux output u_clk_mux.u_nand/Y: 138.2 ps from the PLL pin
    FAIL  insertion_FULL_SS      max 615.7 ps, min 362.4 ps (limit 350)
    FAIL  skew_FULL_SS           253.3 ps over the registers (limit 80)
    INFO  pulse_FULL_SS          high 446.0 ps, low 459.9 ps at the mux output
    FAIL  insertion_FULL_FF      max 429.6 ps, min 251.4 ps (limit 350)
    FAIL  skew_FULL_FF           178.2 ps over the registers (limit 80)
    FAIL  insertion_REDUCED_SS   max 613.7 ps, min 359.4 ps (limit 350)
    FAIL  skew_REDUCED_SS        254.3 ps over the registers (limit 80)

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - limit or plan
   * - insertion at SS, FULL
     - 362 to 616 ps
     - under 350 ps
   * - skew at SS, FULL
     - 253 ps
     - under 80 ps
   * - PLL pin to the mux output, SS
     - 138 ps
     - 80 ps to the root buffer
   * - PLL pin to the test-mux output, SS
     - 213 ps
     - 80 ps
   * - mux output phases at SS, FULL
     - 446 and 460 ps
     - at least 470 ps
   * - hold buffers
     - 14,323
     - 
   * - instances after repair
     - 55,068 + 4,428 taps
     - nearest 46,000
   * - SLVT share
     - 4.6%
     - at most 32%

Causes found in this run's paths and placement:

- Global placement had put the core test mux 75 um from the combine stage's
  NAND, and the tree builder moved it again, so the NAND2x2 drove the long
  wire with 109 ps of slew. The tree builder also put two BUFx12 on each
  PLL net ahead of the branch gates and a small tree on the mux's own
  control flops.
- Synthesis gives one clock gate per enable, and these spanned the die:
  one gate drove 1,576 registers, six drove 318 each. Each gated net got a
  deep tree of its own, balanced only coarsely against the free registers.
- The ``scan_mode`` inverter that feeds the three test muxes was an INVx1
  with slew violations.

Fixes in the next run (cts-l1b). The test mux is placed beside the NAND and
held there while the tree is built; trees are built only from the three
test-mux outputs, so the PLL nets and the branch nets carry no buffers;
every clock gate outside the mux is split into local copies of at most 20
registers, each an SLVT ICGx3 that drives its registers in place of a leaf
buffer (184 gates and 453 copies); the ``scan_mode`` inverter is an SLVT
INVx4.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-l1
     - cts-l1b
     - limit
   * - insertion at SS, FULL
     - 362 to 616 ps
     - 240 to 435 ps
     - under 350 ps
   * - insertion at FF, FULL
     - 251 to 430 ps
     - 165 to 303 ps
     - under 350 ps
   * - skew at SS / FF, FULL
     - 253 / 178 ps
     - 195 / 138 ps
     - under 80 ps
   * - PLL pin to the mux output, SS
     - 138 ps
     - 74 ps
     - 80 ps to the root buffer
   * - mux output phases at SS, FULL (own check, with derates)
     - 446 / 460 ps
     - 456 / 459 ps
     - at least 470 ps
   * - hold buffers
     - 14,323, repair stopped with misses
     - 7,137, repair met
     - 
   * - setup / hold worst slack
     - +19.0 / -18.5 ps
     - +66.3 / +9.6 ps
     - 
   * - instances without taps and macros
     - 55,068
     - 46,320
     - about 46,000
   * - SLVT share
     - 4.6%
     - 2.7%
     - at most 32%

The tree still misses R7 and R6. The tree builder puts its first buffers
near the middle of the die, about 105 um from the test mux, so there is no
root buffer right after the mux and no trunk along the middle band yet; the
skew has not been split into gated and free registers to find its cause;
the project's pulse-width figure includes the 5% derates without removing
common-path pessimism, and sign-off's own pulse-width check has not been
run on it. ``clk_core_out`` is still taken at the root, ahead of the tree.
The copies of the clock gates are new cells that a comparison with the
synthesized netlist must prove as clock gates.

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

Causes found so far. About 213 ps lie ahead of the tree's root buffer: the
port driver, two buffers that the tree builder put on ``pll_hi`` ahead of
the mux, the branch gate, the combine stage and the test mux driving the
root net. Those branch buffers and the slow edge of the ``scan_mode``
inverter that feeds the three test muxes also distort the duty cycle, so
the matched combine stage alone does not hold the phases at 470 ps. The
gated branches are not balanced against the free ones, and the skew drives
the hold repair, which inserted about a quarter of the block's cells and
still stopped with hold misses (RSZ-0064).

This trial does not meet R7 or R6. The fixes of the plan (no tree on the
branch nets, root buffer right after the test mux, gated nets listed for the
tree builder, SRAM clocks about 50 ps early, a trunk along the middle band)
are the next step of the clock-tree work; until then the figures above are
the measured state.

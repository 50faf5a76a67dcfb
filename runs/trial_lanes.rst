Lane count from the trial placement
===================================

The lane count is the sizing parameter of the block (1 to 4, planned 2). It
was set from the first synthesis and a trial placement with the trial clock
tree and hold repair, to the value whose placed instance count comes
nearest 46,000.

Both values were run through the same scripts on the same RTL (the tree at
the commit that sets 32 credits per VC), one with the parameter at 2 and one
at 1. Synthesis gives 13,884 more cells for the second lane and its share of
the packetizer. Counts are standard-cell instances without taps, fill and
macros; the taps are listed apart because the plan's estimate leaves them
out.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - placed
     - after the trial tree and hold repair
     - with taps
     - die (um)
   * - 2
     - 49,671
     - 52,207
     - 68,996
     - 73,836
     - 217.3 x 145.3
   * - 1
     - 35,787
     - 37,933
     - 55,068
     - 59,534
     - 200.2 x 138.2

One lane comes nearest 46,000 (9,068 over, against 22,996 over for two
lanes), so ``LANES`` is 1. About 14,000 of those cells were hold buffers
that the first trial tree's skew caused. The next trial tree at one lane
(cts-l1b in :doc:`trial_clock_tree`) needs 7,137 hold buffers and ends at
46,320 instances. Two lanes were not run again with that tree; with the
same script they would stand about 14,000 higher, so one lane stays the
nearer.

A lane synthesizes to about 13,900 cells against the 11,000 of the plan,
mostly its 8-flit output ring with byte enables and four registered stages
of the compaction network, while the rest of the block is smaller than
planned. With one lane the credit round trip binds the egress rate, which is
why each VC has 32 credits; the workload run measures 100% of link cycles
with a flit at one lane (``bench_egress_rate_pct``).

Placed setup slack at SS in FULL, with ideal clocks, scan flops, clock gates,
5% OCV and the specification's uncertainty, is +107.7 ps at one lane and
+116.9 ps at two, inside the bar of -47 ps (5% of the period).

The other modes were timed on the same placed database at SS with ideal
clocks: REDUCED +244.3 ps and SHIFT +244.3 ps (both limited by the 0.3 ns
bound from ``st_ack``), FULL +106.4 ps, all with no negative TNS. SHIFT
first read -3,489 ps, from ``core_rst_n`` through the reset bypass to
``lk_rx_ready`` against the 4 ns output budget; the SHIFT constraints now
hold the resets released by case analysis, as the tester does while it
shifts. Hold was not repaired at this stage (-7 ps with ideal clocks).

Not checked here: routing, and any count after a clock tree that meets its
budget.

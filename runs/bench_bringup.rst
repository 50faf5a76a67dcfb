Testbench bring-up on the RTL
=============================

The testbench was written from the specification before the RTL existed
and first ran on the integrated RTL through ``signoff run signoff/soe.toml
--only lock,design,bench``.

Race at the clock roots. Every run stopped at the first register read::

    BENCH FAIL: read of register 00 returned op/hops 40 address 00 (test workload, 136.700 ns)

The design's clock roots pass through kit cells (the test muxes and the
glitch-free mux), and in Verilator a derived clock's edge is evaluated after
the bench's nonblocking assignments of the same time step, so the ring node
took the new input byte at the edge where it was driven. The bench now
drives every input 50 ps after the edge and samples outputs at the falling
edge, like a neighbour with a clock-to-output delay, which also holds for
the netlists with clock trees.

Credit starvation. ``credit_starve`` failed with ``lane 1 word 17 held up``:
a lane whose only VC had no credit filled its input queue, and readout,
which reads in word order for the XOR chain, stopped the other lane too. No
finite buffer avoids this, so the specification now states the guarantee
that holds (no head-of-line blocking in the egress FIFO or on ``lk_tx``,
and a move to another VC at the next packet) and the check follows it.
The design review lists it as C5.

Egress rate. The workload printed ``FIGURE egress_rate_pct 94``. With 8
credits per VC, a packet kept on one VC and a credit round trip of 17 to 20
core cycles, each lane stalled between credits. Each VC now has 32
credits, and the figure is 100.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - runs passing
     - 0 of 12
     - 12 of 12
   * - ``bench_egress_rate_pct``
     - 94
     - 100
   * - ``bench_ingress_rate_pct``
     - 100
     - 100
   * - mutants caught (general, control)
     - 26 of 30, 20 of 20 (4 survivors)
     - 30 of 30, 20 of 20 at two lanes and again at one

The four survivors of the first mutants run got better tests: every VC
starved in turn, records of 32 to 36 bytes at every flit offset, abort flits
on all four VC pairs, and 32 core resets in REDUCED with one short
``clk_core`` phase allowed per reset, which the specification permits. The
rate-switch run sweeps the ``clk_sel`` return in 10 ps steps over 4 ns at
four PLL phase offsets (3,208 returns).

With ``LANES`` set to 1, the abort case of ``reset_core`` assumed two lanes
with interleaved open packets. At one lane it now runs on each of the eight
VCs, the starvation check expects the lane to stop behind its starved VC,
and a partner VC checks the round-robin choice. The first mutants run at
one lane left one survivor (``rtl/soe_lane.v:255``, bit 0 of
``slots_ahead`` inverted in the room check), which overwrites an unread flit
only when the lane's output stops right after a four-slot record; slow
credit returns now stop the lane that way, and the second run caught 30 of
30 and 20 of 20. At ``LANES`` of 3 and 4 ``reset_core`` still fails (its
two-lane abort case leaves the other lanes without a VC).

Sign-off's coverage check on the twelve runs at one lane reads 99.4% of
lines and 98.4% of branches, with no exclusion.

Not run yet: the bench on the synthesized and routed netlists (gatesim) and
the four-state Icarus simulation.

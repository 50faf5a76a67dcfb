Protocol models
===============

``make model`` checks three Murphi models with rumur, each compiled with
``-O2 -mcx16``: the credited VC protocol across resets, the swap handshake
with bank ownership, and the swap pipeline cycle by cycle.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - credit
     - 836,160
     - 3.6 M
     - 11 s
   * - swap
     - 5,316,519
     - 31.8 M
     - 76 s
   * - pipeline
     - 140,084
     - 2.0 M
     - 16 s

The first runs found four faults in the specification, each then fixed in
the specification and the RTL and turned into a bench case: a single
open-packet flag fails with two lanes (an abort flit is owed on every open
VC); releasing the core side of the credits right after the abort flit lets
the pushed count be reloaded before the sent count includes it, and a short
link reset pulse loses a credit (the release now waits for a link-clear
flag that passes a longer synchronizer); a force header taken in the cycle
in which the requests rise lets a table span a swap (``force_idle`` now
excludes that cycle); and a strobe at the swap edge had no defined result
(it reads entry 0 of the new table). Each wrong variant was seen to fail.

The models are scaled down (2 credits on 2-bit counts, an egress FIFO of 2,
one VC per lane, frames of 2 words) and leave out what their comments list,
among them VC choice within a lane and the stale acknowledgment inside a
synchronizer after an abandoned swap.

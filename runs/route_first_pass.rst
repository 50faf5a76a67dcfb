First routing pass at one lane
==============================

The trial database with the second clock tree (cts-l1b) was routed once to
learn the congestion and the marker classes. It is not a routed layout of
record: the routing and finishing scripts (``make route``, ``make final``)
have not yet run end to end.

Global route, signals on M2 to M7 and the clock on M4 to M7 with the stock
0.25 adjustment, needed 50 extra iterations and then reported no overflow,
after the router dropped the clock's non-default rule on ``pll_lo``
(GRT-0273). Wire length 428,278 um, 7 minutes on six threads.

Detailed route first stopped at pin access (DRT-0074) on ``pll_hi`` and
``pll_lo``, which the floorplan draws on M7 at a width that M7's width
table does not allow. The routing script redraws both pins as a
workaround; the fix belongs in the floorplan. The second attempt ran two
iterations on eight threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - time
   * - 0
     - 15,818
     - about 33 min
   * - 1
     - 3,581
     - about 25 min

Peak memory was 21.4 GB. The remaining markers are mostly "Rect Only" on
M4 (1,815) and M5 (171), with 276 metal spacing on M3, 390 end-of-line
keep-out on M2 and 91 shorts. Their cause has not been found; the macros'
M4 pins and the clock's non-default rule are the first suspects. The
congestion table puts the middle band highest: M4 at 75% use with 1,079
gcells at 90% or more and M6 at 70%, against 37 to 55% in the macro
channels and 34 to 44% in the east region.

The script then stopped in a wire-length report before writing the routed
database, so there is no routed database, no fill, no GDS and no timing
after routing from this pass. The report step has been removed from the
script, which has not been run again. Filling and streaming were tried on
the globally routed database only (297,777 fillers, a 29.8 MB GDS).

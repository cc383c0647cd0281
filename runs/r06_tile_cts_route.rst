r06: tile clock tree and first detailed route (unfinished)
==========================================================

The tile of r04 was taken through the new stages ``cts.tcl`` and ``route.tcl``. The clock tree uses
M5 wire values for its nets, a BUFx16f root and BUFx4f to BUFx12f LVT buffers. After the tree the SDC
is read again with the clock tree built, and setup and hold are repaired at the slow and fast corners
with a 15 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - After the tree, before repair
     - +9.6 ps
     - -66.0 ps
     - +179.4 ps
     - -55.6 ps
   * - After repair
     - +35.3 ps
     - +17.7 ps
     - +191.0 ps
     - +12.6 ps
   * - On global routes, after two incremental repairs
     - -228 ps
     - not judged
     - not judged
     - -1.3 ps

.. code-block:: text

   clock buffers 1,042, latency at SS 119 to 337 ps, skew about 218 ps (rise) and 247 ps (fall)
   hold buffers 5,364, cell area 4,548 -> 5,206 um2 (59% -> 67%)
   global route: overflow 0, M2 64%, M3 58%, M4 55%, M5 32%
   [INFO DRT-0199]   Number of violations = 23727.    (iteration 0, 18 minutes)
   8,334 violations after iteration 1 (24.5 minutes)

The skew is the cause of most of this. The flops behind the 31 clock gates sit about 218 ps from the
free-running ones, and hold repair paid for it with 5,364 buffers, eight points of utilization and a
slow, dirty detailed route. The same skew would also fail the sign-off rule for registers on port
paths (5% of the period or 30 ps of the mean). The next attempt must balance the tree across the
clock gates before routing.

Repair reports +12.7 ps at its end, but the estimate after the incremental global route reads -228 ps
with 67 new slew violations. Extracted parasitics in ``finish.tcl`` will tell whether the incremental
route detours or the estimate is off.

Two earlier attempts stopped at once: ``DPL-0050`` (no SLVT fill masters, since repair had swapped
some cells to SLVT) and ``DRT-0509`` (deprecated layer options of the router). Both are fixed in
``route.tcl``. The detailed route was still converging when the session ended, so ``finish.tcl``, the
GDS rule and the routed views have not run, and there is no sign-off run of the tile.

r38: the band and control strip sized with allowances, north edge inputs by their loads (global route trial)
=============================================================================================================

The own utilization check failed on every routed top since r31: the spine C band held 64.4% and the
control strip 80.9% of their rows in r34, and r37's drive-6 ORs took the band to 70.3%, against the
check's 61%. The floorplan sized both regions from the synthesized cells alone and rounded the band's
rows down (seven rows, 614.8 um2 where 56% asked 642.4 um2). r37 also showed that north edge input
port buffers in the band hurt where their loads lie in spine A.

Two trials, each a scratch build from synthesis (r37's) at ``THREADS=4`` through the global route
after the tree, on the same tile views as r37. Their detailed route was not run.

- Trial 1, the floorplan of commit 5447d3b with r37's placement stage: the band takes 20% and the
  control strip 60% over their synthesized cells for what placement adds (r37's shares) and the
  band's rows are rounded up.
- Trial 2, trial 1 plus the placement stage of commit 5447d3b: a north edge input's port buffer goes
  to the band only when its loads lie nearer the band than spine A, and any other to spine A's middle
  row at the centre of its loads.

.. list-table::
   :header-rows: 1

   * - Step
     - r37
     - Trial 1
     - Trial 2
   * - floorplan
     - band 7 rows (1.890 um), strip 4.320 x 4.320 um
     - band 9 rows (2.430 um), strip 6.480 x 4.320 um; bounding box and L area unchanged
     - as trial 1
   * - placed utilization: spine A, band, strip
     - 50.2%, 70.3%, 81.6%
     - 50.2%, 54.5%, 52.5%
     - 50.2%, 54.7%, 52.5%
   * - placement
     - 36 north edge port buffers to the band; setup +13.9 ps
     - as r37; setup +16.95 ps
     - 22 to the band, 14 to spine A, 298 input repeaters (r37: 284); setup +16.8 ps
   * - global route after the tree: overflow
     - 3
     - 18
     - 21
   * - same: tile registers, top registers (SS)
     - 550 to 586 ps, 532 ps
     - 540 to 672 ps (tile 5), 540 ps
     - 533 to 611 ps (tile 5), 545 ps
   * - same: setup TNS before repair
     - -30,213 ps
     - -36,101 ps
     - -72,946 ps
   * - repair on the global route (trial 2)
     - 426 buffers on 248 nets, 1,182 resized, 305 hold buffers; TNS 0
     -
     - 590 buffers on 375 nets, 1,391 resized (1,317 to another threshold voltage), 269 hold
       buffers; setup and hold TNS 0

Both regions now meet the check at placement. The repaired global route reads no miss in any of the
builds, as in every run before; the extracted top has always read worse than it, so this trial does
not tell whether the detailed route and the ECO fare better or worse. The global route before repair
reads twice r37's setup TNS, and the tile 5 group again lies late (611 ps against 533 to 550 ps for
the other tiles), which the ECO's clock shift has to take back. A full run of this flow at
``THREADS=8``, r39, read overflow 7 on the global route after the tree and was stopped in its
detailed route, with its databases up to the repair on the global route kept for the next start.


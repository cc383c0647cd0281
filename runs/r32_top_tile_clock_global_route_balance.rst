r32: the tiles' clock branch balanced again on the global route (scratch build)
==================================================================================

r31 balanced the tiles' clock branch on the tree stage's estimate and found, once extracted, tiles
1 and 3 41 ps after tiles 0 and 4; its own global route had already read tiles 1 and 3 31 ps later
than the estimate. This run tries balancing the branch again on the global route after the tree,
and replaces r31's step-by-step sizing, which overshot and left delay buffers without a load, by a
binary search over an ordered list of settings (delay buffers ahead of the middle buffer, then the
middle and trunk buffers smaller by turns).

It is a scratch build at ``THREADS=8 ALLOW_CONGESTION=1`` from commit c2478f2, on the same tile files
and views as r31 (the stages up to the repair after the global route at ``THREADS=6``), then ``signoff run signoff/dcc_top.toml``. The own checks were started after sign-off and
stopped unfinished for lack of session time, so none of their results is recorded here.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tree stage, the tiles' branch
     - pins at 248.0 to 259.4 ps on the estimate, tile 0 and 4's group with two delay buffers; 3
       buffers ahead of the register tree, top registers 551.9 ps against 551.3 ps at the tiles'
   * - global route after the tree, balanced again by size
     - before: tile registers 543 to 573 ps, top registers 590 ps; the groups of tiles 0 and 4 and of
       tile 7 stayed 20.1 and 33.5 ps short of the target at their smallest sizes; after: tile
       registers 546 to 581 ps, top registers 567 ps (register delays at BUFx16f)
   * - overflow
     - 5 after the tree, 11 in the routing stage's own global route (r31: 3 and 5)
   * - detailed route
     - 3 violations after 40 iterations, 64 minutes (peak 22.7 GB)
   * - extracted, before the ECO
     - tile registers 567 (tile 0), 590 (1), 617 (2), 589 (3), 567 (4), 569 (5), 616 (6), 568 (7) ps,
       top registers 573 ps; setup -246.4 ps, hold +16.0 ps
   * - ECO
     - 2,154 cells on a faster threshold voltage; setup -86.5 ps, TNS -694 ps
   * - area
     - 67,431 um2 with the tiles

From the global route to extraction the groups grew by 10 to 36 ps, the most for tiles 2 and 6,
whose trunk and middle buffers the balance had shrunk to BUFx3 and BUFx2 on 56 um nets. The
extracted spread is 50 ps against r31's 42 ps, so the flow no longer balances on the global route;
the tree stage's binary search stays.

The top's results in ``signoff``:

- slack: setup -86.5 ps at SS in func and bypass from ``u_input.beat0_select[1]`` to
  ``u_tile_3/blk_data[338]``, 18 endpoints, -626.6 ps in all; output setup -40.2 ps from
  ``u_tile_2/scan_out[0]`` to ``scan_out[9]`` (tile 2 clocked late), 3 endpoints; hold +16.0 ps at FF.
- clocks: the port skew that failed in r31 passes; the clock slew at ``u_input.beat0_select[1]``
  reads 62.8 ps at TT against 60 ps.
- electrical: 165 pins over the 320 ps slew limit at SS, worst 561 ps at ``input1051/A``.
- routing and lvs: a short on M6 between ``in_data[277]`` and ``in_data[509]`` at (225.840,
  189.968), at the notch corner, which lvs also fails, and two spacing violations between notch
  port wires and the notch obstruction (``in_data[785]`` on M2, ``in_data[237]`` on M4).
- ir: VDD 2.42%, VSS 3.09%, VDD_CMP 2.05%.
- drc, equiv, gatesim, mutants, power, levels and the rest pass; record fails on the setup slack, as
  in r31.
- summary: SIGNOFF FAIL, 22 checks passed; failed: lvs, clocks, record; open: routing, ir, slack,
  electrical.

.. image:: img/r32_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

r18: half of M2 and M4 in spine A for the global router
========================================================

In r16 the detailed router failed in spine A above column 1, most of all on M4, where the global
router had seen room: the routing stage's global route left 110 overflow, and iteration 1 of the
detailed route 20,704 violations there. This run gives the global router half of the horizontal M2
and M4 inside spine A's rows (``set_global_routing_region_adjustment``, 0.5 on top of the stock
0.25), so that wires along the spine move up to M6 and leave the lower layers to the cells' own
wiring. It was built in a scratch folder from r16's global placement, with 5b75e4c's stages (ten
rounds for the global route after the tree, BUFx6f spine A repeaters) and the adjustment in both
global routes after the tree, at 8 threads with ``ALLOW_CONGESTION=1 ROUTE_ITERATIONS=1``.

A first try also halved the vertical M3 and M5 in spine A. Its global route after the tree ended
with 14,661 overflow (M7 5,340, M3 4,040, M5 2,678), because the tile pins reach the spine on M3 and
M5, so it was stopped there.

.. list-table::
   :header-rows: 1

   * - Stage
     - r16
     - r18
   * - hold cells at the tree
     - 1,740
     - 1,758
   * - global route after the tree
     - 1,266 overflow (3 rounds)
     - 1,571 overflow (10 rounds): M7 928, M5 232, M3 164, M6 130, M4 73, M2 44
   * - repair on that route
     - +10.2 ps setup, +20.0 ps hold
     - -28.5 ps setup (TNS -155 ps, into tiles 1 and 3), hold met
   * - routing stage's global route
     - 110 overflow, -301.6 ps (TNS -53.1 ns)
     - 3,302 overflow (M7 1,524, M5 843, M3 355), -218.2 ps (TNS -21.8 ns)
   * - detailed route, iteration 0
     - 33,847 (25 minutes)
     - 23,520 (19 minutes, 20.0 GB peak)
   * - detailed route, iteration 1
     - 27,881
     - 16,575

Iteration 1's violations (``route_drc.rpt-1.rpt``, all 16,575 listed) by region:

.. list-table::
   :header-rows: 1

   * - Region
     - r16
     - r18
     - Main layers in r18
   * - spine A above column 1
     - 20,704
     - 7,018
     - M4 1,488, M6 1,248, M3 1,091, M5 975
   * - over tile 4, next to spine A
     - 371
     - 4,637
     - M7 2,328, M6 1,316, V6 965
   * - over tile 0, next to spine A
     - 26
     - 2,698
     - M7 1,438, M6 698, V6 531
   * - spine A above column 2
     - 3,159
     - 1,042
     -
   * - spine A above column 0
     - 757
     - 441
     -

.. image:: img/r18_top_route_markers.png
   :width: 600

The adjustment is kept. Spine A above column 1 lost two thirds of its violations, and the detailed
route 41% of its total after iteration 1. Setup at the routing stage's global route improved by
83 ps, with 5b75e4c's ten-round repair in as well. The global router's overflow rose from 110 to
3,302, most of it (2,365) over tiles 4 and 0 within 15 um of spine A, and the detailed router's
violations followed it there: the wires
that now run along the spine on M6 need M7 ends over the tiles to reach their pins, and those ends
crowd the tiles' edges. The route is still far from converging, and the next step is to spread
those M7 ends, or to give spine A above column 1 fewer cells.

The figures come from the build logs and the router's reports of the scratch build, which are not
kept.

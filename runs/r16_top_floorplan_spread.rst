r16: output stage over column 0, IN_REG over the column 1/2 channel's foot
=========================================================================

The first detailed route of the top (r14) failed in spine A above columns 1 and 2, which held the
output stage, the input stage and the input hold buffers, while spine A above column 0 held only the
clamps of tiles 1 and 3. This run moves both stages. The output pins lie under column 0 and the west
60% of column 1, so the output stage sits there. ``IN_REG`` and the hold register are spread in bit
order from 65% of column 1 to 95% of column 2, over the foot of the column 1/2 channel where the odd
inputs come down from the notch's west edge. Two placements were built in scratch folders from the
committed synthesis and the routed tile's views (r10), at 4 threads, and then one of them through the
routing stages at 8 threads.

Density and the floorplan's global route
----------------------------------------

Cell area over the area of spine A's 64 rows, in 10 um bins, before the tree (fill, taps and decaps
left out):

.. list-table::
   :header-rows: 1

   * - Placement
     - Densest bins
     - Lightest
     - Floorplan global route (30 rounds)
   * - first plan (r13 pass 3)
     - 0.81 above column 1
     - under 0.2 above column 0
     - 82 overflow (r11)
   * - odd bits only at the channel's foot, even bits at their pins above column 2
     - 0.72 to 0.74 at x 230 to 260 um (both halves of ``IN_REG``)
     - 0.15 to 0.44 at x 270 to 330 um
     - 75 overflow on 57 gcells, 75 minutes
   * - every bit spread over the foot (committed)
     - 0.66 to 0.69 at x 130 to 160 and 180 to 210 um
     - 0.29 at the west end
     - **0 overflow**, 11 minutes

The second placement answers R11 of the design review's third round. The committed floorplan's
global route ends with no overflow (GRT-0096, every layer 0), so the floorplan is accepted. Placed
setup at SS is +15.9 ps, and +37.4 ps once the odd group bus's bypass loads stay on the driver's net
(below). Cut loads from the global route of the committed placement, in the floorplan stage's
``cut_loads.txt``:

.. list-table::
   :header-rows: 1

   * - Cut
     - Layers
     - Usable
     - Wires
     - Load
   * - notch south edge across tile 6
     - M7
     - 1,404
     - 687
     - 49%
   * - notch west edge down the column 1/2 channel and tile 4
     - M3, M5, M7
     - 2,001
     - 958
     - 48%
   * - spine A between columns 0 and 1
     - M2, M4, M6
     - 3,361
     - 900
     - 27%
   * - spine A between columns 1 and 2
     - M2, M4, M6
     - 3,361
     - 1,175
     - 35%
   * - spine A to spine C, column 0/1 channel and tile 3
     - M3, M5, M7
     - 2,001
     - 1,125
     - 56%

The stage's sixth cut still crossed tiles 0 and 2, where the output stage stood before, and is left
out. It crosses tiles 1 and 0 from 5b75e4c on.

.. image:: img/r16_top_congestion.png
   :width: 600

Tree, repair and routing
------------------------

The committed floorplan (6e66512) was taken on through the tree, the global route after it (three
rounds), the repair on that route and the routing stage, at 8 threads with ``ALLOW_CONGESTION=1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree
     - 1,740 hold cells for the block inputs at ``IN_REG``; 88 block input nets got a slew repeater
       at placement, all but one in the spine C band
   * - global route after the tree (3 rounds)
     - 1,266 overflow
   * - repair on that route
     - setup +10.2 ps at SS, hold +20.0 ps at FF, 67,592 um2 with the tiles
   * - routing stage's global route (10 rounds)
     - 110 overflow (r14: 403), 72 of it in spine A above column 1 (x 136 to 212 um); setup
       -301.6 ps at SS, TNS -53.1 ns
   * - detailed route, iteration 0
     - 33,847 violations (r14: 42,927), 25 minutes, 19.7 GB peak
   * - detailed route, iteration 1
     - 27,881 violations (r14: 39,105)

The route was stopped in iteration 2: at that rate it would not converge. The violations of
iteration 1 (``route_drc.rpt-1.rpt``, 25,863 listed) lie in spine A:

.. list-table::
   :header-rows: 1

   * - Region
     - Violations
     - Main layers
   * - spine A above column 1
     - 20,704
     - M4 6,351, M3 4,209, M2 3,915, M5 2,458
   * - spine A above column 2
     - 3,159
     - M4 856, M3 720, M2 620
   * - spine A above column 0
     - 757
     - M3 240, M4 231, M2 131
   * - spine A in the channels
     - 630
     -
   * - elsewhere
     - 613
     - M7 and V6 over the tiles

Only 1,038 lie within 0.5 um of a tile's pin edge, and most lie in spine A's middle rows (y 86 to
98 um). By 20 um bins the count follows the placement density: 2,459 to 5,816 where spine A above
column 1 held 0.58 to 0.69 before the tree (x 120 to 220 um), 138 to 1,207 where column 2 held 0.45
to 0.55, and 39 to 394 over column 0 at 0.29 to 0.50. Against r14's iteration 1, spine A above
column 2 fell from 9,163 listed violations to 3,159, but column 1 stayed at 20,704 (19,036), where
the output stage's east end and the input stage's west end now meet. Spine A does not route above
about 0.55 density.

Setup at the routing stage's global route was 311.8 ps worse than the repair had seen. The repair
timed the three-round route, with 1,266 overflow. We read the difference as the detours of the nets
that the ten rounds moved off that overflow, which the repair never saw. The worst paths run from ``u_input.beat0_select[1]`` through its
select fan-out (three BUFx3 levels, 300 ps), the odd group bus up to the spine C band, west along it
and down again to the output stage's bypass gates above column 1.

Follow-up, not in this run
--------------------------

* The repair's global route takes the routing stage's ten rounds. On a scratch placement with the
  odd bus's bypass loads on the driver's net as well, the repair then ended at -28.8 ps (TNS
  -123 ps), into tiles 1 and 3 by the odd group bus.
* Keeping those bypass loads on the driver's net took placed setup from +15.9 to +37.4 ps, but its
  floorplan global route had not ended after 25 of 30 rounds, where the committed placement ended
  at once with no overflow. It adds the odd bus to spine A between columns 1 and 2.

The figures come from build logs, the router's reports and probe sessions of this run (density by
bin, violations by region), which are not kept.

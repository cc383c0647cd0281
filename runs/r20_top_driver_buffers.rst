r20: one buffer beside each weak driver of a long net
=====================================================

In r18 over a quarter of spine A's cell area was buffers. The placement's first ``repair_design``
found 1,349 slew violations and put 3,434 buffers on 1,347 nets, and a probe of their root drivers
on r18's repaired database found the chains behind two kinds of x1 gate:

.. code-block:: text

   W 2272 _N_ OAI22x1      group bus muxes, one net per bus bit
   W 1291 _N_ AOI211x1     output stage bypass gates
   W  195 u_pair_column_2/_N_ OR2x2

A group bus mux at the foot of the column 1/2 channel drives 100 to 200 um of wire, and a bypass
gate above the west end of column 1 drives its output muxes 60 to 100 um away in column 0. The
repair gave each such net two or three BUFx3 or BUFx4f about 30 um apart, most of them in spine A
above columns 1 and 2. The placement stage now puts one BUFx6f beside every AND, OR, AOI, OAI,
NAND, NOR, XOR or inverter of x1 or smaller drive whose net spans more than 60 um, before
``repair_design``. This run was built in a scratch folder from the committed global placement and
the routed tile's views (r10), at 8 threads, with ``ALLOW_CONGESTION=1`` and the default 40 detailed
route iterations.

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r20
   * - buffers of the first ``repair_design``
     - 3,434 on 1,347 nets
     - 1,385 driver buffers, then 71 on 26 nets
   * - setup at placement
     - +15.9 ps
     - +24.5 ps
   * - densest 20 um bin of spine A after repair
     - 0.75 (x 180 to 200 um)
     - 0.69
   * - hold cells at the tree
     - 1,758
     - 1,716
   * - global route after the tree
     - 1,571 overflow
     - 1 overflow
   * - setup on that route, before and after repair
     - -469.9 ps, -28.5 ps
     - -283.5 ps, +10.1 ps (hold +20.0 ps at FF)
   * - routing stage's global route
     - 3,302 overflow, -218.2 ps
     - 14 overflow, -194.2 ps, hold -62.3 ps at FF
   * - detailed route, iterations 0, 1, 2, 3
     - 23,520, 16,575 (stopped)
     - 6,338, 1,748, 1,349, 110
   * - detailed route at its end
     - not reached
     - 2 violations from iteration 9 to 40 (47 minutes, 22.7 GB peak)

Spine A's bins after repair, cell area over row area in 20 um bins from the west end:

.. code-block:: text

   r18  0.38 0.51 0.52 0.52 0.49 0.59 0.68 0.73 0.62 0.75 0.69 0.61 0.62 0.59 0.61 0.51
   r20  0.38 0.51 0.50 0.49 0.45 0.53 0.64 0.63 0.56 0.69 0.61 0.53 0.56 0.53 0.55 0.50

The top routes in detail for the first time. The two violations left are M2 spacing between
``group_bus_870_column1_y`` and tile 4's obstruction at the tile's west edge (x 114.04 um, y 107.4
and 152.5 um), in the column 0/1 channel.

Two other changes were tried on the same placement and not kept:

- Global placement at a target density of 0.55 for 0.70 moved no bin by more than 0.02.
- Taking apart the synthesized buffer trees of the six select registers (57 BUFx3 each, 513 to 520
  loads) and building them again by location raised placed setup from +24.5 to +38.8 ps. On the
  global route after the tree it read -298.7 ps for -283.5 ps, and after repair +10.4 ps, so it
  gained nothing where the paths are long.

The setup and hold misses of the routing stage's global route come from clock arrival: the tree
leaves 247 ps between the top's earliest and latest registers at SS, and ``IN_REG`` is clocked up to
120 ps after the mean. The hold misses are scan shift paths into ``IN_REG`` and the hold register.

.. image:: img/r20_top_routed.png
   :width: 600

The picture is the routed top with the router's two markers (white crosses in the column 0/1
channel over tile 4), drawn by ``make images-top-routed IMAGE_STAGE=final``.

Extracted timing of the routed top, from the ECO stage's log:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before the swaps
     - After 2,384 threshold voltage swaps
   * - setup at SS
     - -298.9 ps
     - -112.5 ps
   * - hold at FF
     - -55.1 ps
     - -51.6 ps
   * - pins over the slew limit
     - 640
     - 343, on drivers with no faster flavour

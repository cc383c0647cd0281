r27: sliver vias removed and input repeaters spread along the band (scratch build, signed off)
================================================================================================

r24 and r25 failed V8.AUX.1, and their worst static drop on both rails lay among the block input
repeaters at the notch corner of the spine C band. This run (877d1b5 on the branch
``dense-power-plan``) changes two things against r25.

- The grid stage removes every M8 to M9 via array thinner than 0.1 um. The grid generator puts one
  where a pad's M9 piece only grazes an M8 strap of its net (8 in this grid), and its single row of
  cuts sticks out of the metal.
- A block input's repeater stands in the band halfway between its pin and its port buffer in x,
  rather than where the net meets the band.

The run was built in a scratch folder from the grid stage on, at 8 threads, with
``ALLOW_CONGESTION=1`` and 40 detailed route iterations, and ``signoff`` was run on it in full.

.. list-table::
   :header-rows: 1

   * - Stage
     - r25
     - r27
   * - global route after the tree
     - 9 overflow
     - 39 overflow, -215.6 ps
   * - routing stage's global route
     - 15 overflow
     - 14 overflow, -113.1 ps, hold +14.1 ps
   * - detailed route, iterations 0 to 7
     - 12,543, 3,178, 2,837, 258, 112, 101, 93, 92
     - 13,138, 3,048, 2,573, 169, 39, 21, 21, 2
   * - detailed route at its end
     - 0 violations
     - 1 violation
   * - setup at SS, extracted, before and after the swaps
     - -224.0 ps, -24.2 ps (1,398 swaps)
     - -249.9 ps, -58.8 ps (2,067 swaps)
   * - hold at FF, extracted
     - +16.8 ps
     - +14.3 ps
   * - pins over the slew limit at SS (``signoff``)
     - 149
     - 138
   * - static drop, VDD, VSS, VDD_CMP (``signoff``)
     - 2.29%, 3.61%, 2.05%
     - 2.28%, 2.39%, 2.05%

Spread along the band, the repeaters no longer form the worst point of the drop, and VSS falls from
3.61% to 2.39%. Their nets now run along the band under the notch, the global route after the tree
had four times the overflow, and setup misses by 58.8 ps on five endpoints (``blk_data`` into tiles
1 and 3, ``in_ready`` at -46.8 ps and an output register). The port skew check passes. The detailed
route ends with one M2 spacing violation between ``out_data[337]`` and tile 0's edge at
(114.04, 73.25) um.

``signoff`` reads SIGNOFF OPEN with 25 checks passed. drc passes, with V8.AUX.1 clean in the 185 of 924
windows that the deck ran on, where r25 had 48 markers. slack, electrical, routing and ir stay open.

The main flow therefore keeps r25's repeater placement and takes the sliver removal.

.. image:: img/r27_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

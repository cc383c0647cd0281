r03: first global route of the top (failed)
===========================================

The top was taken through floorplan, pins, power grid, placement and global route on the tile
abstract of r02, with spine A 17.28 um wide. Global route did not converge and the floorplan was not
accepted.

.. code-block:: text

   Layer  Resource  Demand   Usage (%)  Total Overflow
   M5     475178    332520   69.98%     73449
   M6     864637    596989   69.05%     184492
   M7     1405648   806497   57.38%     76280
   Total  4446818   2810407  63.20%     493526
   [INFO GRT-0303] Global routing runtime = 00:29:48

.. image:: img/r03_top_floorplan.png
   :width: 600

.. image:: img/r03_top_congestion.png
   :width: 600

Overflow lies over tiles 0, 2, 3, 4 and 6 and the channel between columns 0 and 1, along spine A.
The cut loads against the plan's table were:

.. list-table::
   :header-rows: 1

   * - Cut
     - Layers
     - Usable tracks
     - Wires
     - Load
   * - Notch south edge across tile 6
     - M7
     - 1,071
     - 679
     - 63%
   * - Notch west edge down the column 1/2 channel and tile 4
     - M3, M5, M7
     - 1,625
     - 1,530
     - 94%
   * - Spine A between columns 0 and 1
     - M2, M4, M6
     - 2,659
     - 1,030
     - 39%
   * - Spine A between columns 1 and 2
     - M2, M4, M6
     - 2,659
     - 1,308
     - 49%
   * - Spine A to spine C
     - M3, M5, M7
     - 1,622
     - 1,722
     - 106%
   * - Output stage to the south edge
     - M3, M5, M7
     - 2,700
     - 1,538
     - 57%

Diagnosis:

- The odd group's results are ORed in one place in spine A, so both tile 5 and tile 7 send their
  518 result wires down to spine A, where the plan counted one merged bus. The RTL must OR tiles 5
  and 7 in spine C and keep that gate there.
- Placement repair put buffers between 575 tile outputs and their clamps, and the clamps sit far
  from their pins, which adds wiring in spine A and breaks the clamp rule.
- ``scan_en`` was held to 30% of the functional period across the die, which gave -1.6 ns and a
  buffer tree of thousands of cells in the spine.
- Spine A at 13.5 um and 22.7 um gave 675,000 and 340,000 overflow after five rounds, so width alone
  does not close it.

Placed timing of the top (placement parasitics, no repair) was -1,642 ps from ``scan_en``, -471 ps
register to register, -41 ps into ``IN_REG`` and -176 ps from the output stage to the pins. Top-logic
utilization was 58.8% in spine A, 52.1% in the spine C band and 55.8% in the control strip.

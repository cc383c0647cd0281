r05: top global route after the merge and clamp changes (failed)
================================================================

Two runs followed r03, each through floorplan, placement and global route of the top on the r02 tile
abstract. The floorplan is still not accepted.

The first run carried every fix that r03 justified:

- The clamped results of tiles 5 and 7 are ORed in their own instance (``u_pair_odd``), fenced into
  the spine C band, so one 516-bit bus instead of two crosses to spine A.
- Each clamp is moved to its tile pin's x in the first spine row before legalization, and the tile
  output nets are don't-touch, so no repair buffer sits before a clamp.
- ``scan_en`` gets 30% of the 10 ns shift period as its input delay, with multicycle paths to
  ``clk`` and ``ring_clk`` that carry their reasons, instead of 30% of the functional period.
- M6 and M7 are derated by 0.10 instead of the platform's 0.25, because the per-layer map of r03
  put 166,506 of the 184,492 M6 overflow and 74,212 of the 76,280 M7 overflow over the tiles, where
  there are no cell pins to reach.

The per-tile map of that run showed the results of tiles 2 and 6 crossing to column 1 as two wires
per bit. The second run ORs the two tiles of each column where they face each other across spine A
(``u_pair_column_0`` to ``u_pair_column_2``), so one wire per bit leaves each column.

.. image:: img/r05_top_congestion.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Overflow
     - r03
     - r05a (fixes)
     - r05b (column pairs)
   * - M2
     - 37,703
     - 14,938
     - 11,278
   * - M3
     - 59,580
     - 2,577
     - 2,415
   * - M4
     - 62,022
     - 26,414
     - 16,179
   * - M5
     - 73,449
     - 6,253
     - 3,882
   * - M6
     - 184,492
     - 142,217
     - 89,753
   * - M7
     - 76,280
     - 14,119
     - 7,579
   * - Total
     - 493,526
     - 206,518
     - 131,086
   * - Placed WNS at SS
     - -1,642 ps
     - -358 ps
     - -426 ps

.. code-block:: text

   Cut                                                      Layers    Usable  Wires  Load
   notch south edge across tile 6                           M7          1263    749   59%
   notch west edge down the column 1/2 channel and tile 4   M3,M5,M7    1842   1386   75%
   spine A between columns 0 and 1                          M2,M4,M6    3084    833   27%
   spine A between columns 1 and 2                          M2,M4,M6    3084   1369   44%
   spine A to spine C, column 0/1 channel and tile 3        M3,M5,M7    1842   1232   67%
   output stage to the south edge across tiles 0 and 2      M3,M5,M7    3109   1637   53%

Every cut now lies under 75%, so the remaining overflow is local. Of the 89,753 on M6, 78,346 lie
over tiles 0, 4, 2 and 6 around the column 1/2 channel. The largest M6 users there are the group
bus and output drivers (33 mm of wire over tile 4 and 20 mm over tile 0), output flops that are not
lined up with their pins on the south edge (15.5 mm over tile 0), the column 2 pair's result
running west and a spread of AOI211 logic. Legalization moved top cells by 17 um on average and up
to 204 um, and global placement put some ``IN_REG`` flops inside the notch beside their pins.

The next fixes are to place the output flops at their pins' x by script, as the clamps are, keep
``IN_REG`` out of the notch, and count the lateral traffic between columns 1 and 2, which is about
five wires per bit rather than the plan's three.

The worst placed path of r05b is a clamp in the spine C band driving 57 um to the pair OR (432 ps),
which needs a stronger clamp cell or a buffer after the clamp. The clamp check passed on the netlist
of r05b's placement (4,144 clamps, none behind a buffer). The top's four-state reset simulation
found ``scan_out`` unknown in the first cycle after reset on this placement. The stitcher now ends
every chain on a reset flop, which passed on a trial placement but has not run through the flow.

r08: top global route without the region adjustment
===================================================

The placement of r07h (after the clock tree stage's inputs, with the routed tile's views) was routed
globally again by the floorplan's global route stage, with the region adjustment of M6 and M7 outside
the tiles left out. M2 to M5 keep 0.25 and M6 and M7 have no adjustment anywhere. The router gave no
GRT-0113 warning, and its resource table kept M6 and M7 at their real track counts (1,193,750 and
2,026,525). The stage now runs this way. The committed flow at e3fa17c, rebuilt from synthesis through
global route, gave the same figures below, with +21.5 ps of placed WNS at SS and 74% utilization of
the core with the tiles.

.. code-block:: text

   OVERFLOW: 6365 on 4559 congested gcells
   Layer   Top logic      Tiles Per tile
   M2           1030         55 t0:12 t1:0 t2:36 t3:3 t4:0 t5:0 t6:4 t7:0
   M3              7          3 t0:2 t1:0 t2:0 t3:1 t4:0 t5:0 t6:0 t7:0
   M4            982         94 t0:37 t1:0 t2:8 t3:0 t4:12 t5:1 t6:36 t7:0
   M5              6         19 t0:1 t1:0 t2:0 t3:0 t4:0 t5:0 t6:18 t7:0
   M6            863       3207 t0:372 t1:0 t2:1633 t3:31 t4:113 t5:57 t6:991 t7:10
   M7              5         94 t0:8 t1:0 t2:0 t3:0 t4:0 t5:0 t6:86 t7:0

   Cut                                                      Layers         Usable  Wires   Load
   notch south edge across tile 6                           M7               1404   1015    72%
   notch west edge down the column 1/2 channel and tile 4   M3,M5,M7         2001    898    45%
   spine A between columns 0 and 1                          M2,M4,M6         3361    759    23%
   spine A between columns 1 and 2                          M2,M4,M6         3361   1091    32%
   spine A to spine C, column 0/1 channel and tile 3        M3,M5,M7         2001   1105    55%
   output stage to the south edge across tiles 0 and 2      M3,M5,M7         3409   1327    39%

.. image:: img/r08_top_congestion.png
   :width: 600

Every cut stays under 75%, and the overflow is local. Half of it is M6 over tile 2 and tile 6 along
the west edge of column 2, where the input bits of the notch's west edge turn east towards
``IN_REG`` while the column 2 result and the even group bus run west. Most of the rest is M2 and M4 in
spine A at the column 1/2 boundary. The floorplan is still not accepted. The next step is the one r07
names: the west-edge input bits' ``IN_REG``, hold register and bus drivers in the spine C band above
column 2.

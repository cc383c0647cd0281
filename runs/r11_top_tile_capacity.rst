r11: the global router's capacity over the tiles
================================================

The placement of r08 was routed globally again with the tile's master typed differently, to find
why the router put M6 over every tile at a quarter of the overflow in r08 while the plan counted
those tracks as free. Every run here read the same ``place.odb``, committed flow at 5612a61, with the
layer adjustments of the global route stage.

The router's tracks over a tile
-------------------------------

``make tile-capacity`` (flow/check/tile_capacity.tcl) sizes the router's grid with the tile typed
as a BLOCK and as a PAD master, and prints the blocked tracks in the gcell at each tile's centre:

.. code-block:: text

   TILE CAPACITY: BLOCK M5 blocked/tracks t0 12/12 t1 12/12 ... t7 12/12
   TILE CAPACITY: BLOCK M6 blocked/tracks t0 5/9 t1 5/9 ... t7 5/9
   TILE CAPACITY: BLOCK M7 blocked/tracks t0 0/9 t1 0/9 ... t7 0/9
   TILE CAPACITY: PAD   M5 blocked/tracks t0 12/12 t1 12/12 ... t7 12/12
   TILE CAPACITY: PAD   M6 blocked/tracks t0 0/9 t1 0/9 ... t7 0/9
   TILE CAPACITY: PAD   M7 blocked/tracks t0 0/9 t1 0/9 ... t7 0/9

Five of nine M6 tracks stay blocked over a BLOCK master in every variant that was probed in a
scratch session: with the master's obstructions deleted, with its pin shapes deleted, with both,
with the top's M6 and M8 straps deleted, and as BLOCK BLACKBOX or BLOCK SOFT. As CORE, COVER, RING
or PAD the same gcell has all nine M6 tracks, and M1 to M5 stay blocked by the tile's obstructions.
The detailed router reserves nothing over a macro, so M6 over a tile loses only the tile grid's
straps (two of 0.288 um every 10.8 um). The router's M6 resource for the whole top is 1,193,750 as
a BLOCK and 2,114,564 as a PAD.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - Tile typed
     - Rip-up rounds
     - Overflow
     - Where
   * - BLOCK (r08)
     - 10
     - 6,365 on 4,559 gcells
     - M6 over tiles 2 and 6, M2 and M4 in spine A at the column 1/2 boundary
   * - CORE
     - 10
     - 996 on 430 gcells
     - 613 vertical along tile 0's pin edge (M5 293 and M7 452 in all), where a core cell's pins
       are reached from inside its outline
   * - PAD
     - 10
     - 259 on 195 gcells
     - spine A at the west end of column 2 (102) and across column 1 (46), M6 and M7 at the south
       edge of tile 6 (67)
   * - PAD
     - 30
     - 82 on 71 gcells, 95 minutes
     - spine A across column 1 (28) and at the west end of column 2 (17), tile 0's pin edge (17),
       tile 6's south edge (17)

The CORE run shows why the PAD class is the one to use. A core cell's pins are reached from inside
its outline, through the tile's obstructions, and the edge of tile 0 that faces spine A overflows
on M5 and M7. A PAD's pins are reached from outside, as a BLOCK's are.

With full M6 over the tiles, the horizontal load at x = 230 um (the west end of column 2) is:

.. code-block:: text

   band     used/tracks (M2, M4 and M6, blocked tracks counted as used)
   row 0    4318/4920   (M6 about 565 of 1,167 over tile 2)
   spine A  1108/1133
   row 1    4400/4955   (M6 about 610 of 1,165 over tile 6)
   spine C   640/708

Spine A is full from x = 120 um to x = 240 um, with the local nets of the input and output stages and
the buses, while the tiles' M6 beside it is about half used. What remains is spine A's own load.

The cut loads of the 30-round route, with the tile typed PAD:

.. code-block:: text

   Cut                                                      Layers         Usable  Wires   Load
   notch south edge across tile 6                           M7               1404    809    58%
   notch west edge down the column 1/2 channel and tile 4   M3,M5,M7         2001    967    48%
   spine A between columns 0 and 1                          M2,M4,M6         3361    993    30%
   spine A between columns 1 and 2                          M2,M4,M6         3361   1408    42%
   spine A to spine C, column 0/1 channel and tile 3        M3,M5,M7         2001   1099    55%
   output stage to the south edge across tiles 0 and 2      M3,M5,M7         3409   1449    43%

The congestion map of the 30-round route:

.. image:: img/r11_top_congestion.png
   :width: 600

Outcome
-------

Both routing stages of the top now type the tile as a PAD master while the global router sizes
its grid, and as a BLOCK again before anything else reads the database. The floorplan's global
route stage runs 30 rip-up rounds and the routing stage 10. The floorplan is still not accepted:
an overflow of 82 remains, all of it in or beside spine A at the column 1/2 boundary,
where the spine's own nets fill it. Relieving it needs fewer local nets there (the west-edge input
bits' registers elsewhere, or a taller spine A), which changes the outline that the RTL freeze
fixed.

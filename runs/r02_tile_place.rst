r02: first placement of the tile
================================

The tile was placed on the floorplan of ``flow/pnr/tile/``: core sized from the synthesized area at
58% (101.5 x 79.4 um), every signal pin on the north edge alternating on M3 and M5, the M1 to M5 grid,
scan flops swapped and stitched into two chains, timing-driven global placement, repair and legal
detailed placement, then global route on M2 to M5.

.. image:: img/r02_tile_placement.png
   :width: 400

.. code-block:: text

   Design area 4747 um^2 59% utilization.
   worst slack max -12.99
   tns max -485.86
   OVERFLOW: 0

No timing repair ran after placement. A WNS of -13 ps at SS with placement parasitics is within the
47 ps (5% of the period) that we accept at placement, so the RTL needed no change for the tile's
timing. Global route used M2 63%, M3 56%, M4 52% and M5 28%.

The abstract and the three timing views were written from this database, each corner in its own
session, with ideal clocks. They are estimates for the top until the tile is routed.

r04: tile placement at the current RTL
======================================

The tile was synthesized and placed again after two RTL changes: difference fragments are computed
again from the raw buffer at fetch instead of being stored, and the tile reset is registered at the
pin. The registered reset answers the synthesis report of r01, in which ``rst_n`` reached thousands of
flops and clock gates within the 373 ps that the partition budget leaves the tile.

.. image:: img/r04_tile_placement.png
   :width: 400

.. code-block:: text

   TILE SIZE: cells 27783, cell area 4476.7 um2, / 0.58 = 7718.5 um2, aspect 1.284
   TILE SIZE: core 99.792 x 77.760 um (7759.8 um2)
   Design area 4548 um^2 59% utilization.
   worst slack max 100.25
   tns max 0.00
   OVERFLOW: 0

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - Logic cells after synthesis
     - 27,975
     - 25,491
   * - Flops
     - 5,450
     - 5,723
   * - Core (um)
     - 101.5 x 79.4
     - 99.8 x 77.8
   * - WNS at SS after placement
     - -13 ps
     - +100 ps
   * - TNS
     - -486 ps
     - 0
   * - Global route overflow
     - 0
     - 0

Timing is placement-based with the platform's wire estimate, ideal clocks and no repair after
placement. Hold was not judged. The abstract and timing views of the top were not yet rewritten from
this database.

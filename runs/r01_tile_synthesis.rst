r01: first synthesis of the tile
================================

The tile was synthesized with the ORFS settings of ``flow/dcc_tile/config.mk`` at the WC corner, RVT
first and LVT allowed, flops held on DFFHQN for the scan swap. The run decided ``RAW_BUFFERS``.

.. code-block:: text

   logic_cells       27975
   flops              5450
   area               4250.0 um2
   worst setup slack 52.1 ps

A trial with ``RAW_BUFFERS = 3`` gave 30,056 logic cells, 6,491 flops and 4,739 um2. Two buffers
bring the tile nearest the 24,000 cells of the requirements, and the tile's raw window of 15 cycles
needs no more, so the default stays at 2.

.. list-table::
   :header-rows: 1

   * - RAW_BUFFERS
     - Logic cells
     - Flops
     - Area (um2)
   * - 2
     - 27,975
     - 5,450
     - 4,250
   * - 3
     - 30,056
     - 6,491
     - 4,739

The tile RTL changed after this run. Difference fragments are now computed again from the raw buffer
instead of being stored, and the reset is registered at the pin. The same settings then gave 25,491
logic cells, 5,723 flops and 4,060 um2 with a worst setup slack of 185 ps before placement (run r04).
The slack here has no wires and no scan flops, so it says little about placed timing.

r15: spine A's density, and output pins under columns 0 and 1 (probe)
=====================================================================

The detailed router's violations in r14 lie in spine A, so the density of spine A was measured by
column, and one change of the floorplan was tried in a scratch build: the output pins under columns 0
and 1 in place of column 1 and the column 1/2 channel. The scratch build ran the committed stages
from pins to detailed placement, and the floorplan's global route stage with ten rip-up rounds
instead of thirty, at 3db9747 with a copy of pins.tcl whose output slots span columns 0 and 1. The
change is not in the flow: the floorplan check holds the output pins to columns 1 and 2, as the
architecture plan places them.

Spine A by column
-----------------

Cell area in spine A (without fill and decaps) by column, from the placement before the tree, and
the densest 10 um bin of each column (cell area over the area of spine A's 64 rows):

.. list-table::
   :header-rows: 1

   * - Placement
     - Column 0
     - Column 1
     - Column 2
     - Densest bin
   * - committed floorplan (r13 pass 3)
     - 319 um2
     - 1,380 um2
     - 1,191 um2
     - 0.81 (column 1); 0.86 after the tree and hold cells
   * - output pins under columns 0 and 1
     - 719 um2
     - 1,023 um2
     - 1,108 um2
     - 0.69 (column 2)

In the committed floorplan column 1 holds all 1,536 output stage flops (525 um2), the even bus's
column repeaters (134 um2) and the bypass and merge logic, and column 2 holds ``IN_REG`` and the hold
register (561 um2) and most hold cells. Column 0 holds only the clamps and column OR of tiles 1 and 3.
With the output pins under columns 0 and 1, half of the output stage moves to column 0. The wires
across the column 0/1 boundary stay at 512: the odd result for the bits above column 1 runs east and
the even result for the bits above column 0 runs west, where today the whole odd result runs east.
Placed setup stayed met (+10.7 ps at SS, +21.5 ps before).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Placement
     - Rip-up rounds
     - Overflow
     - Where
   * - committed floorplan (r11)
     - 10
     - 259
     - spine A at the west end of column 2 (102) and across column 1 (46), tile 6's south edge (67)
   * - output pins under columns 0 and 1
     - 10
     - 252 on 185 gcells
     - spine A at the west end of column 2, x 227 to 245 um (192), tile 6's south edge (42)

.. image:: img/r15_top_output_pins_congestion.png
   :width: 600

Column 1 no longer overflows, but the total is the same: what is left is the west end of column 2,
where the 515 block inputs of the notch's west edge come down the column 1/2 channel and turn east
along spine A to ``IN_REG``, among the input stage's flops and hold cells. Spreading the output stage
is therefore one half of a floorplan that routes; the other half has to take those inputs to
``IN_REG`` without the turn at the channel's foot, for instance by anchoring the registers of the
west-edge bits at the channel or by moving those pins to the notch's south edge. Neither was tried.
The figures come from build logs and scratch sessions of this probe, which are not kept.

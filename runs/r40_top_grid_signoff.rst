r40: the 24 um pad grid routed and signed off; the static drop meets, the notch corner does not route
=====================================================================================================

r40 is a scratch build of the top from r39's floorplan and pins on, with the flow of commit e640795
(the grid of e037b75, the placement stage's port guard of 6596949), at ``THREADS=8`` and
``ALLOW_CONGESTION=1``, on the same tile views as r39. ``signoff`` ran on it in full. Main at
91abbdb differs from that flow only in a comment.

.. list-table::
   :header-rows: 1

   * - Step
     - r39 (8e22ab7)
     - r40 (e640795)
   * - global route after the tree: overflow
     - 7
     - 37
   * - global route of the routing stage: overflow
     - 18
     - 48
   * - detailed route
     - 3 violations after 40 iterations (83 min)
     - 16 violations after 40 iterations (170 min)
   * - setup at SS, hold at FF (``signoff``)
     - +0.37 ps, -15.8 ps
     - -24.9 ps (3 endpoints, -42.8 ps in all); hold not kept in the notes
   * - pins over the slew limit (SS, TT, FF)
     - 68 at SS, worst 614 ps
     - 70, 49 and 41; worst 677 ps at SS
   * - static drop VDD, VSS, VDD_CMP
     - 2.39%, 3.33%, 2.05%
     - 1.65%, 1.80%, 1.70%

The detailed router's violation count after its iterations read 13,183, 3,152, 2,625, 339, 177,
144, 122, 122, 90, 90, 90, 43, then fell slowly through 21, 21 and 18 to 16 at the fortieth.

``signoff`` read SIGNOFF FAIL with 22 checks passed. structure, sdc and clocks passed. ir failed
only on its pending row, which was written for r39: the drop itself met the 1.9% limit on every net,
as the grid probe of r39's record had read on r39's placement (1.65%, 1.82%, 1.70%). The failures:

- routing: the violations cluster at the notch corner, at x 225.5 to 225.9 um and y 188.7 to 190.0
  um: shorts on M2, M3, M4 and M6, a V3 cut spacing violation and an M3 short between VSS and
  ``in_data[431]``. Two more are M2 spacing violations between ``group_bus_907_column1_y`` and tile
  4's west edge (x 114.041 um, y 117.4 and 148.5 um).
- lvs: 10 shorts at the notch corner, VDD with ``in_data[339]``, VSS with ``in_data[991]`` and
  pairs of ``in_data`` nets, the same shorts that the routing check lists.
- drc: M4.AUX.3 (M4 may not bend) at (225.74, 189.53) and (225.84, 189.53) um, at the same corner.
- slack: setup -24.9 ps at SS in func and bypass, from ``u_input.beat0_select[1]`` to
  ``u_output.hold_data[271]``, 3 endpoints, -42.8 ps in all.
- electrical: 70 pins over the slew limit at SS, 49 at TT and 41 at FF. The worst, 677 ps at SS,
  are the inputs of the clamp enable's tree buffers ``clamp_pass_tree1_10`` and
  ``clamp_pass_tree1_9``, on the nets of its second level, whose groups of 12 taken along 20 um
  strips of the die spanned half of it. The other classes are r39's.
- record: the cell area, 3,667.4 um2, and setup differ from the recorded figures (3,582.3 um2).

The notch corner is where every input wire of the notch's west edge comes down the column 1/2
channel. r39's grid had cut the channel's M5 stripes half a row short of the spine C band's top
rail, which left that rail without stacks for 16 um there and raised VSS's drop; r40's grid ends the
channel obstructions at the tiles, so the stripe pair nearest the notch, 0.08 to 0.40 um west of its
edge, carried M2 to M5 stacks on every rail of the band and M5 to M8 stacks under the band's top M8
strap, right where the wires turn down. The flow after this run leaves that one stripe pair out of
spine C (run r41).

The build folder of this run no longer exists: its picture was not drawn and the own checks were not
run on it. The figures above come from the flow's logs and ``signoff``'s report, read while the
build stood.

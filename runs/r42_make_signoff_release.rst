r42: release run of 577c833; the tile signs off again, and the top shows how far one flow's routes vary
=======================================================================================================

r42 is ``make -j2 signoff THREADS=8 ALLOW_CONGESTION=1`` from a clean clone of 577c833 with an empty
build folder and an empty home folder. It synthesized both levels, took the tile and then the top
through placement, clock tree, routing, ECO, GDS and views, ran ``signoff`` on both levels and then
every own check. Its flow is r41's (059d61d, with 2afec28's grid and placement), which r41 had run
stage by stage with its tree, global route and repair from a scratch folder. A second top (r43)
routed at the same time at 6 threads, so the detailed routes shared the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - r41 (stages by hand)
     - r42 (release run)
   * - tile: ``signoff``
     - SIGNOFF PASS, 26 checks; setup +8.8 ps, hold +1.6 ps
     - SIGNOFF PASS, 26 checks; setup +8.809 ps, hold +1.572 ps, as in r41
   * - tile detailed route
     - not timed
     - 67 min (route stage), while the top's synthesis ran beside it
   * - top registers and tile registers after the tree (slow, estimate)
     - 542 ps; 535 to 567 ps
     - 508 ps; 549 to 556 ps
   * - global route after the tree: overflow
     - 42
     - 15
   * - repair on the global route
     - 627 buffers on 399 nets for slew
     - 484 buffers on 291 nets for slew; setup +21.8 ps (64 endpoints under the 40 ps margin), hold
       +20.0 ps (366 buffers)
   * - global route of the routing stage: overflow
     - 45
     - 43
   * - detailed route
     - 3 violations after 40 iterations (87 min)
     - 3 violations after 40 iterations (93 min)
   * - ECO
     - 139 drivers swapped, 464 cells for setup; 75 pins over
     - 153 drivers swapped, 251 cells for setup; 70 pins over
   * - setup at SS, hold at FF (``signoff``)
     - +0.17 ps, +6.9 ps
     - -2.35 ps (``scan_out[9]``, func only), -11.0 ps (66 endpoints, every mode)
   * - pins over the slew limit (SS, TT, FF)
     - 75, 51, 43; worst 597.5 ps
     - 70, 57, 47; worst 643.6 ps at ``_09549_/A2``
   * - static drop VDD, VSS, VDD_CMP
     - 1.98%, 1.81%, 1.70%
     - 1.99%, 1.84%, 1.70%

``signoff`` on the top read SIGNOFF FAIL with 25 checks passed (failed: slack; open: routing, ir,
electrical), 3,628.1 um2 of top cells and 154.5 mW:

- slack: hold misses by 11.0 ps at FF in every mode, from ``u_input.in_reg[294]`` to tile 6's
  ``blk_data[294]``, 66 endpoints and 254 ps in all; output setup misses by 2.35 ps at SS in func,
  from tile 2's ``scan_out[0]`` to the port ``scan_out[9]``. Setup inside the top is met.
- ir: VDD 1.99% (13.9 mV) at ``input1018_repeater``, (226.044, 188.73) um, the notch corner again;
  VSS 1.84% and VDD_CMP 1.70% meet the 1.9% limit.
- electrical: 70 pins over the slew limit at SS, worst 643.6 ps at ``_09549_/A2`` and 557.8 ps at
  ``group_bus_996_column1_spine_a/A``.
- routing: two M2 spacing violations between ``group_bus__537___driver_y`` and tile 4's west edge,
  and one M4 spacing violation between ``in_data[317]`` and the notch obstruction at (225.915,
  190.068) um.

The hold miss comes from the extracted wires into tiles 2 and 6. Repair on the global route left
hold at +20.0 ps, and on the extracted top, before the ECO, the worst hold into the tiles of that
clock group read -21.9 ps. The ECO's clock skew step then moved the group earlier on SLVT for setup
out of the tiles (-64.3 to -33.7 ps), which took hold to -11.0 ps. Each move raised hold, and the
step stops only on a move that lowers it below its 10 ps guard.

The own checks ran on the run's final files. The clamp check (4,144 clamps, up to 6 repeaters on
the clamp enable), the UPF check, the power-off simulation (8 of 8), the reset and scan shift
simulations of both levels, the SLVT share (0.7% of both levels) and the utilization check (spine A
50.3%, spine C band 54.8%, control strip 52.5%, tile 58.6%) pass, and so do the clock level script
(423.9 to 658.3 ps at SS) and the IR maps (VDD's worst point 13.92 mV at ``input1018_repeater``).
Flat timing fails 7 of its 10 runs: setup -44.0 ps at SS in func (-18.3 ps in bypass), hold -14.9 ps
at FF into tile 6 (``blk_data[461]``, -312.6 ps in all), and -43.4 ps with the tile at SS and the top
at FF (-9,059.7 ps in all), and the top's parts over the 540 ps budget (596 to 779 ps into six tiles).
The boundary into tile 3 meets setup by 3.7 ps at SS. The tiles' mean register arrivals at SS spread
from 510.5 to 590.8 ps. ``make signoff`` therefore ended with status 2, after 4 hours and 4 minutes.

r41 and r42 ran the same scripts on the same RTL. Their tops differ in every figure that depends on
the routes: the overflow after the tree (42 and 15), setup (+0.17 and -2.35 ps), hold (+6.9 and -11.0
ps), the worst slew (597.5 and 643.6 ps) and the spacing violations (tiles 4 and 6 against tile 4 and
the notch corner). The VDD drop at the notch corner, 1.98% and 1.99%, is the one miss that repeats.

.. image:: img/r42_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final`` in
its clone after ``make signoff``.

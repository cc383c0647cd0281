r47: the top with the tiles' side margins closed, routed clean, setup and hold met, slew open
=============================================================================================

r47 ran the top at ``THREADS=12`` and ``ALLOW_CONGESTION=1`` (``make route-top``, then ``make
final-top``) on r45's tile, with the floorplan of 40e6aab: each tile's side margins, the 0.432 um
inside its outline that its abstract leaves free on M2 and M3, are closed on both layers, and at the
west edges the closure starts 18 nm outside the outline, so that no via on an M3 track beside it can
end its M2 line within the line-end spacing. The RTL and every other stage are r45's. The top's
``signoff`` run (``signoff run --record signoff/dcc_top.toml -j 14``) started after the final stage
and read SIGNOFF OPEN: 28 checks passed, and electrical is open on its pending row.

Of its checks, slack passed (45 of 45 items, setup
and hold at every corner and mode; setup +9.559 ps, hold +14.712 ps, as on the flow's report), routing passed (6 of 6), clocks (24 of 24), ir (3 of 3),
crossings (8 of 8), equiv, rtl, bench (15 of 15), gatesim (22 of 22), coverage, sdc, constrained,
exceptions, power, parasitics, corners, macros, grid, structure, design, size, placement and lock
passed, and electrical is open on its pending row: 70 pins over the slew limit at SS, 47 at TT and
36 at FF in each mode, worst ``_08976_/A2`` 542.1 ps at SS. lvs (7 of 7), mutants (2 of 2) and drc
(3 of 3, 37 minutes) passed as well.

The own checks ran on this run's final files (``make -k -j4 own-checks``) and all pass: the clamp
check (4,144 clamps), the UPF check, the power-off simulation, the reset simulations and scan shift
simulations of both levels (``clk`` chains of 790 to 793 flops at the top), the SLVT share (2.8% of
the top's cells, 0.4% of both levels) and the utilization check. Flat timing, the clock level script
and the IR maps were not run.

.. list-table::
   :header-rows: 1

   * - Step
     - r46
     - r47
   * - placement and tree
     - identical to r45
     - identical to r45 (tile registers 549 to 556 ps after the pin, top registers 509 ps, on the
       tree stage's estimate at SS)
   * - global route after the tree: overflow
     - 10
     - 15 (the closed margins take 0.7% of the routing resource)
   * - repair on the global route
     - 494 buffers on 321 nets for slew, 220 hold buffers; setup +39.85 ps, hold +20.01 ps
     - 507 buffers on 326 nets for slew, 2 for setup, 320 hold buffers; setup +27.99 ps (from
       -368.4 ps), hold +20.01 ps
   * - global route of the routing stage: overflow; setup at SS and hold at FF on it
     - 8; -207.0 ps, +12.45 ps
     - 19; -259.4 ps (``u_output.hold_data[276]``), +2.83 ps (``u_tile_2/blk_data[281]``)
   * - detailed route
     - 4 violations at tiles 2 and 6 from the seventh iteration to the fortieth
     - 11,319, 2,429, 2,542, 185, 32, 16, 16 violations, then none after the eighth iteration
       (detailed route 1 h 24 min, route stage 6,571 s)
   * - extracted, before the ECO (flow's report)
     - setup -194.3 ps, hold +12.98 ps
     - setup -151.9 ps, hold +9.22 ps
   * - threshold voltage ECO (flow's report on the extracted wires)
     - 803 cells; setup +2.07 ps, hold +12.98 ps; 51 pins over the slew limit
     - 174 drivers for slew, 584 cells for setup, 786 in all; setup +9.56 ps
       (``u_output.hold_data[232]``), hold +14.71 ps (``u_input.beat_hold[372]``, scan input);
       70 pins over the slew limit

The detailed route is clean. Setup and hold are met on the flow's own
report after the ECO. The slew misses are worse than r45's 43: the worst are output stage gate
inputs (``_08976_/A2`` 542 ps, ``_08954_/A2`` 531 ps at SS) and odd group bus repeater inputs
(``group_bus_304_column1/A`` 493 ps, ``group_bus_985_column1_spine_a/A`` 453 ps), the same kinds of
net as in r45, whose routed wires run up to three times their bounding box. The routing stage's
global route overflowed by 19 where r46's overflowed by 8, and its setup estimate was 52 ps worse.

.. image:: img/r47_top_routed.png
   :width: 600

The picture is the routed top of this run after its ECO, drawn by ``make images-top-routed
IMAGE_STAGE=final``.

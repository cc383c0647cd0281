r39: the sized band and strip routed and signed off; a lost scan output and the grid's own drop
=============================================================================================

r39 is a scratch build of the top from the floorplan on, with the flow of commit 8e22ab7 (r38's
region sizing and north edge inputs by their loads, r37's drive-6 ORs and select guard), at
``THREADS=8`` and ``ALLOW_CONGESTION=1``, on the tile views of r31. It was stopped in its detailed
route in the last session and resumed from the repaired global route, then ``signoff`` ran on it in
full.

.. list-table::
   :header-rows: 1

   * - Step
     - r36 (b097eb4)
     - r39 (8e22ab7)
   * - global route after the tree: overflow
     - 14
     - 7
   * - detailed route
     - 0 violations after 13 iterations
     - 3 violations after 40 iterations (83 min)
   * - ECO
     - 410 swaps
     - 644 swaps; 68 pins still over the slew limit
   * - setup at SS, hold at FF (``signoff``)
     - +0.014 ps, +14.9 ps
     - +0.37 ps, -15.8 ps (3 endpoints, ``u_tile_5/blk_valid``)
   * - pins over the slew limit at SS
     - 66, worst 511 ps
     - 68, worst 614 ps
   * - static drop VDD, VSS, VDD_CMP
     - 2.34%, 3.25%, 2.05%
     - 2.39%, 3.33%, 2.05%

``signoff`` read SIGNOFF FAIL with 20 checks passed. lvs and clocks failed only on pending rows that
the checkout of 8e22ab7 still held and main has since removed. The real failures:

- structure and sdc: ``scan_out[1]`` was undriven and missing from the netlist. The placement
  stage rebuilds the select registers' fanout trees, and the last register of one scan chain is a
  select register, so the tree walk took ``scan_out[1]``'s port buffer for a tree buffer and
  destroyed its net, which took the port with it (the port is present in ``place_gp.odb`` and
  absent from ``place.odb``). Commit 6596949 keeps any buffer that drives a port out of the walk, and
  the stage now stops when a port is lost. A copy of the stage with the old walk, run on this
  build's globally placed database, stopped with ``the placement stage lost ports: {scan_out[1]}``.
- routing: one M2 spacing violation between ``column_result[1177]`` and tile 6's edge, one M3
  spacing between VDD and ``in_data[325]`` and one M4 spacing to the notch obstruction, both at the
  notch corner (225.6, 189.3).
- electrical: the same classes as r36. A probe on this build's extracted database sized every
  driver of a pin over the limit up to BUFx12f, BUFx16f and BUFx24f: the count only fell from 68 to
  49 and 46, so these nets are limited by their wires, not their drivers. The worst nets carry long
  M2 runs: ``group_bus_973_column1_y`` (614 ps) has 97 um of M2 in 260 um, and
  ``group_bus_953_column1_y`` 113 um of M2 in 265 um, along the spine C band, where the global
  router had full M2 capacity. The even group bus drivers' nets run 320 to 400 um to the column 0/1
  and column 1/2 channels.
- ir: the grid's own drop. A probe ran openroad's ``analyze_power_grid`` with the workload's
  instance power from ``signoff``'s power step, the feed points of the bump map and the kit's layer
  resistances, and matched the sign-off figures on r36 (2.35%, 3.25%, 2.05%) and on this build
  (2.39%, 3.33%, 2.05%). Scaling one layer's resistance at a time split VSS's worst point among the
  M1 and M2 rails (11.5 mV of 22.8), M8 and M9 (7.3 mV) and the via stacks. The top rail of the spine
  C band had no M2 to M5 stack for 16 um beside the notch corner, because the M5 obstructions that
  keep the grid out of the channels reached half a row past the tiles and cut the stripes short. VDD's
  worst point in spine A owed 8 to 9 mV to M8 alone, along the 100 um between the VDD sites on
  either side of a VSS site.

The grid of commit e037b75 follows from the probe: 24 um pads, 2.0 um M8 and M9 straps at a 6.0 um
pitch over the tiles and spines (the channels keep 1.4 um at 4.8 um, since each must hold a VDD and a
VDD_CMP strap), six spine A straps, four-row M5 to M8 stacks and channel obstructions no taller than
the tiles. On this build's placement the probe reads 1.65%, 1.82% and 1.70%, and on r36's 1.62%,
1.81% and 1.70%. The probe was a scratch script and is not kept, since it repeats sign-off's own IR
step on a changed grid. The same commit halved M2 and M4 in spine C for the global route, as in
spine A, to keep the odd group bus off M2. On r40's tree that took the global route's overflow from
37 to 284, most of it where the block inputs turn at the notch corner (327 with the adjustment held
west of the notch), so commit e640795 takes it back. The grid was built in r40.

Not run on this build: the own checks (utilization, flat timing and the rest).

.. image:: img/r39_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

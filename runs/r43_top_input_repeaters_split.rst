r43: input repeaters split off the notch corner; the top's drop meets the limit, and a group bus net on M2 misses setup
=====================================================================================================================

r43 took r41's top from its global placement through sign-off with the placement stage of c043890,
in the checkout's own build folder at ``THREADS=6`` and ``ALLOW_CONGESTION=1`` (``make final-top``,
then ``signoff run --record signoff/dcc_top.toml -j 6`` and ``make -k signoff-scripts``). The tile
and its views are r41's, and so are the top's synthesis, floorplan, grid and global placement, whose
scripts c043890 leaves unchanged.

In r41, 280 of the 294 block input repeaters stood in the spine C band between x 218.5 and 233.7 um,
each placed below its pin, and every pin of the notch's west edge has the same x. VDD dropped 1.98%
at that corner. The placement stage now places a repeater whose loads lie more than 55 um east of
its pin halfway between the pin and its loads in x. Any other stays below its pin, and one of the
notch's west edge stands 6 um west of it, in the column 1/2 channel.

- A first placement put every repeater halfway (x 235 to 274 um). All 280 nets then turned east
  along spine C under the notch, and the global route after the tree overflowed by 116, 62 of it in
  x 228 to 239 um and y 177 to 190 um. That tree and global route were kept for that reading only.
- Split as above, 133 repeaters stand between x 215 and 225 um and 147 between x 250 and 274 um.
  A scratch probe of the placed grid (the grid stage's script with the kit's resistances and a
  uniform power density, kept outside the repository) read the band's worst VDD drop near the corner
  at 3.3 mV against 6.0 mV for r41's placement, and at most 4.5 mV elsewhere in the band. Its figures
  only rank placements; ``signoff``'s follow below.

.. list-table::
   :header-rows: 1

   * - Step
     - r41 (059d61d)
     - r43 (c043890)
   * - tile registers after the pin on the tree stage's estimate (slow)
     - 535 to 567 ps; top registers 542 ps
     - 549 to 556 ps; top registers 508 ps
   * - global route after the tree: overflow
     - 42
     - 37, none at the notch corner
   * - repair on the global route
     - 627 buffers on 399 nets for slew; setup +40.0 ps, hold +20.0 ps
     - 565 buffers on 356 nets for slew; setup +36.4 ps (6 endpoints under the 40 ps margin), hold
       +20.0 ps (322 buffers)
   * - global route of the routing stage: overflow
     - 45
     - 53
   * - detailed route
     - 3 violations after 40 iterations (87 min, 8 threads)
     - 1 violation from the eighth iteration on (71 min, 6 threads)
   * - ECO
     - 139 drivers swapped for slew, 464 cells for setup; 75 pins over the slew limit
     - 197 drivers swapped for slew, 779 cells for setup; 93 pins over the slew limit
   * - setup at SS, hold at FF (``signoff``)
     - +0.17 ps, +6.9 ps
     - -125.5 ps (9 endpoints, -544 ps in all), +9.7 ps
   * - pins over the slew limit (SS, TT, FF)
     - 75, 51, 43; worst 597.5 ps
     - 93, 67, 62; worst 693.3 ps at ``group_bus_1004_column1_spine_a/A``
   * - static drop VDD, VSS, VDD_CMP
     - 1.98%, 1.81%, 1.70%
     - 1.66%, 1.80%, 1.70%

``signoff`` on the top read SIGNOFF FAIL with 24 checks passed, 3,646.7 um2 of top cells and
154.8 mW:

- ir: VDD 1.66% (11.6 mV, worst at ``group_bus__208___driver`` in spine A), VSS 1.80% and VDD_CMP
  1.70% meet the 1.9% limit. The check fails only because its pending row, written for r41, matched
  nothing.
- slack: setup misses by 125.5 ps at SS in func and bypass, from ``u_input.beat0_select[1]`` to
  ``u_output.hold_data[277]``, and 9 endpoints miss in all, among them ``blk_data[277]`` of tiles 1
  and 3 (-70.9 and -69.2 ps in the final stage's own report). The path runs through the odd group
  bus net ``group_bus_1004_column1_y``, which the detailed router laid 56 um along the spine C band on
  M2 (79 um of M2 in its 288 um), and whose spine A repeater reads 693.3 ps of slew. r41's worst
  slew had the same cause on another bit of that bus (``group_bus_1008_column1_y``, 92 um of M2). Hold
  is met in every mode.
- clocks: the ready register ``u_control.in_ready`` lies 58.8 ps after the mean clock arrival at SS
  (56.1 at TT, 53.3 at FF) against the 47.2 ps allowed to port registers, 2 of 2,081 port registers
  over. Its leaf buffer's feed from spine A, 153 um apart, was routed 256 um long with 196 um on M7
  over tile 6, where r41 routed it 155 um long, mostly on M5 in the column 1/2 channel.
- electrical: 93 pins over the slew limit at SS, worst 693.3 ps and 598.8 ps
  (``group_bus_781_column0_spine_a/A``).
- routing: one M2 spacing violation, ``in_data[168]`` against tile 6's west edge at (226.361, 151.893)
  um. The notch corner routed clean again.

The own checks ran on this run's final files (``make -k signoff-scripts``). The clamp check (4,144
clamps, up to 7 repeaters on the clamp enable), the UPF check, the power-off simulation, the reset
and scan shift simulations of both levels, the SLVT share (0.7% of both levels) and the utilization
check (spine A 50.3%, spine C band 54.7%, control strip 52.5%, tile 58.6%) pass. Flat timing fails 7
of its 10 runs: setup -125.5 ps at SS in func and bypass, the boundary into tiles 1 and 3 at
``blk_data[277]`` -104.6 ps at SS (-129.2 ps with the tile at FF), hold -3.1 ps into tile 2 with the
tile at SS and the top at FF, and the top's parts over the 540 ps budget (548 to 888 ps into every
tile). It reads the tiles' mean register arrivals at SS from 517 to 597 ps, tiles 1 and 3 the latest.

The ECO's clock skew step moved tiles 1 and 3 later by six buffers on RVT (setup into them from
-215.7 to -176.7 ps on the extracted top before the other swaps) and tiles 0 and 4 and tile 7
earlier on SLVT, as in r41. The spread of the tiles' register clocks in flat timing comes from these
moves. A scratch timing session on r41's files read the tile pins 37 to 42 ps earlier (tiles 0, 4
and 7) and 30 to 48 ps later (tiles 1, 3 and 5) than the tree stage's estimate, and r41's ECO had
moved the same buffers in the same directions.

r43 is a trial of the placement change, not a release run. Its drop meets the limit; the setup miss
and the ready register's skew come from two routes (a group bus net along the band on M2, and a
clock feed over tile 6) that r41 laid differently.

.. image:: img/r43_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

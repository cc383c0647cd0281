r29: make signoff from a clean clone of 1603c68, every own check run
=====================================================================

``make signoff THREADS=8 ALLOW_CONGESTION=1`` ran once in a fresh clone of 1603c68 with an empty
build folder and an empty HOME, on a machine whose build cache was empty. 1603c68 differs from r28's
ef7542c only in the Makefile: the own checks now run with ``make -k``, so a failing check no longer
stops the ones after it. The run rebuilt both levels from synthesis to GDS with no restart, ran
``signoff`` on each level, then every own check, flat timing, the clock-level script and the IR maps
among them. make ended with status 2 because the top fails sign-off, the top's utilization check and
flat timing.

The tile's synthesis and flow took 65 minutes (its detailed route 55), its sign-off run 7. The top's
synthesis and flow took 106 minutes (global route after the tree 11, detailed route 87), its sign-off
run 18, the own checks 28. The whole run took 3 hours 46 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile, ``signoff``
     - SIGNOFF PASS, 25 checks passed; its figures in ``runs/signoff.csv`` equal r28's
   * - top, global route after the tree and after repair
     - overflow 15 and 12
   * - top, detailed route
     - 1 violation left after 40 iterations
   * - top, setup at SS, extracted, before and after the swaps
     - -242.2 ps, -9.5 ps (1,412 cells swapped, 139 pins still over the slew limit)
   * - top, ``signoff``
     - SIGNOFF FAIL, 23 checks passed; failed: clocks (only because its pending row now matches
       nothing); open: routing, ir, slack, electrical
   * - own checks
     - clamp, UPF, power-off, reset (both levels), scan shift (both levels), SLVT share, the tile's
       utilization, the clock-level script and the IR maps pass; the top's utilization and flat
       timing fail

The top's results in ``signoff``:

- routing: one spacing violation on M2 between ``in_data[913]`` and the notch obstruction at
  (225.930, 216.315).
- slack: -9.2 ps at SS in func and bypass, ``u_reset_sync.sync_rst_n`` to ``in_ready``, the only
  endpoint that misses; hold +13.6 ps.
- clocks: every item passes, port skew and clock slew included. The pending row written for r28's
  port skew of 51.0 ps and four clock pins over 60 ps therefore matches nothing.
- electrical: 139 pins over the 320 ps slew limit at SS, worst 614 ps at
  ``group_bus_991_column1_spine_a/A`` and 521 ps at ``group_bus_817_column0_spine_a/A``; 82 at TT
  and 64 at FF.
- ir: VDD 2.29% (16.1 mV at ``input177_repeater``), VSS 3.06% (21.4 mV at ``input479_repeater``),
  VDD_CMP 2.05% (14.4 mV at ``u_tile_6``), against 1.9%.

The same sources gave r28 two routing violations, -15.0 ps on ``in_ready`` and -14.3 ps into tile 3,
a port skew miss and 153 slew misses. The top's flow therefore does not repeat exactly from one
machine to the next at eight threads, though the tile's does; the difference was not traced.

Own checks:

- utilization of the placed top: spine A 49.4%, spine C band 63.8%, control strip 80.9%, against the
  check's limit of 61%.
- flat timing, both final netlists with both SPEFs: setup -197.9 ps at SS in func and -101.9 ps in
  bypass; hold -48.0 ps at FF in func, bypass and shift, at ``blk_valid`` of tile 3; with the tile at
  FF and the top at SS, setup -136.4 ps, and with the tile at SS and the top at FF, hold -80.5 ps.
  The worst boundary path runs from tile 5's ``res_count[1]`` to the top (-148.6 ps at SS, whose top
  part takes 776.9 ps against its 540 ps budget); into the tiles, the top part takes up to 663.7 ps.
- clock levels, flat: the mean clock arrival at the registers is 479.0 ps in the top and 485.7 to
  651.2 ps in the tiles at SS. Tiles 1 and 3, in column 0, read 651.2 and 648.9 ps, about 160 ps
  after tiles 0 and 4, where the top's tree stage, timed with the tile's slow view, read them about
  30 ps after. That gap between the view and the flat netlists was not traced in this run, and it
  accounts for much of the flat setup miss out of tiles 1, 3, 5 and 7 and of the hold miss into
  them.
- IR maps of VDD and VDD_CMP drawn from ``signoff``'s ir results with the bump map.

.. image:: img/r29_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

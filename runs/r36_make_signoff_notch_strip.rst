r36: make signoff from a clean clone of b097eb4, the notch west edge strip routed through
=========================================================================================

``make signoff THREADS=8 ALLOW_CONGESTION=1`` ran once in a fresh clone of b097eb4 with an empty
build folder and an empty HOME. b097eb4 carries every top change since r29: the tile views with
wires and their mean register arrival, the tiles' clock branch balanced at its root, fitted layer
resistance and capacitance, the north edge output port buffers in the band, the clock skew ECO and
the M2, M3 and M5 strip along the notch's west edge. The run rebuilt both levels from synthesis to
GDS, ran ``signoff --record`` on each level and then every own check. make ended with status 2
because the top fails sign-off, the top's utilization check and flat timing.

The top's detailed route was held stopped for 73.5 minutes while the scratch run r37 routed, so that
only one detailed route ran at a time; its stage log reads 8,041 s, of which about 60 minutes ran.
The tile's detailed route took 46 minutes. The run started at 09:06 and ended at 13:31 by the
machine's clock, or about 3 hours 12 minutes without the stop.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile, ``signoff``
     - SIGNOFF PASS, 25 checks passed
   * - top, global route after the tree
     - overflow 14; tile registers 541 to 565 ps, top registers 525 ps (SS)
   * - top, repair on the global route
     - 589 buffers on 360 nets for slew, 1,125 cells resized (1,103 to another threshold voltage);
       setup and hold TNS 0 on this route
   * - top, detailed route
     - 0 violations after 13 iterations, so the router stopped there
   * - top, extracted, before the ECO
     - tile registers 538 to 603 ps (tile 5 the latest), top registers 519 ps; setup -72.8 ps, hold
       +14.7 ps
   * - top, ECO
     - every tile clock group moved (tiles 1 and 3 four buffers to RVT, the others 3 to 9 to SLVT);
       410 cells on a faster threshold voltage in all; setup +0.01 ps, hold +14.7 ps. The stage's
       own ``report_tns -max`` line then read -12,699,082 ps beside that worst slack; the cause was
       not traced, and ``signoff`` reads no setup miss.
   * - top, ``signoff``
     - SIGNOFF FAIL, 22 checks passed; failed: routing, lvs, slack, clocks (each only because its
       pending row now matches nothing); open: ir, electrical
   * - own checks
     - clamp (9 of 9), power-off (8 of 8), reset (3 of 3 and 16 of 16), scan shift (2 of 2 and 21 of
       21), SLVT share (top 5.4%, both levels 0.7%), the tile's utilization (58.6%), UPF (6 of 6),
       clock levels and IR maps pass; the top's utilization and flat timing fail

The top's results in ``signoff``:

- slack: every item passes; setup +0.014 ps at SS, hold +14.9 ps.
- routing and lvs: every item passes. The notch corner, where r31 to r34 left shorts or spacing
  violations, routes clean with the strip.
- clocks: every item passes; port skew 37.5 ps, clock skew 74.1 ps.
- electrical: 66 pins over the 320 ps slew limit at SS, 26 at TT and 18 at FF, worst 510.6 ps at
  ``group_bus_258_column1/A``. A probe on the final database traced them to 22 even group bus driver
  nets, 16 column result nets of the OR2x2 gates, 11 odd group bus repeater nets, 9 north edge
  inputs (the ring inputs among them), 5 block input repeater nets and 3 others.
- ir: VDD 2.34% at ``group_bus__211___driver``, VSS 3.25% at ``input808_repeater`` in the band below
  the notch corner, VDD_CMP 2.05% at tile 6, against 1.9%.
- drc, equiv, gatesim, mutants, power (154.3 mW) and the rest pass; ``runs/signoff.csv`` holds this
  run's figures (cell area 3,582.3 um2, wire length 1,159,232 um).

Own checks that fail:

- utilization of the placed top: spine A 49.4%, spine C band 64.4%, control strip 80.9%, against 61%.
- flat timing passes 6 of 10 runs. At SS every boundary path meets on slack (worst +2.7 ps into
  tile 1's ``blk_data[511]``), but the top parts into tiles 0, 1, 3, 4, 5 and 7 take 615 to 781 ps
  against the 540 ps budget; the worst setup slack at SS, -53.8 ps, lies on a port path, timed from
  the register nearest the mean over both levels. With the tile at FF and the top at SS, setup into
  tiles 1 and 3 misses by 21.2 ps; with the tile at SS and the top at FF, hold into tiles 2, 3 and 4
  misses by up to 2.4 ps (``u_tile_4/blk_valid``). Flat clock latency at SS runs from 432.8 to
  671.9 ps over both levels.

The same flow as r34 (apart from the strip) gave r34 -5.2 ps, two shorts and 62 slew misses, and
this run met setup with no routing violation: the top's result moves from one run to the next with
small changes upstream, which the records of r28 and r29 had shown already.
.. image:: img/r36_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

r17: the tile rebuilt with a guard on its store assertions (taken back)
=====================================================================

Every gate-level run of the top (r14) stopped at time 0. The top's bench simulates the tiles as
their RTL, and from a random or all-ones start the tile's store assertions fired before the tile had
been reset, because their ``disable iff`` term is the tile's reset register, which starts random
too. At ffb4629 the assertions were enabled by a flag with a declared start value of 0, set by the
tile's reset. No start state of the registers can set it early, and only the assertions read it.

The guard
---------

``signoff run --only lock,design,bench`` passed at the top with the guard (15 of 15 bench items).
As a probe, the gate-level bench that ``signoff`` had built for r14's final netlists was compiled
again from its own command line with the guarded tile RTL, and all 44 runs (11 runs from three
random starts and from all ones) ended in BENCH PASS. The probe is not a sign-off run.

The tile
--------

Synthesis of the guarded RTL gave 27,870 cells where the signed-off netlist has 27,783. The flag
itself is removed, but the new names change the order in which the mapper sees the logic. A clean
clone of ffb4629 rebuilt the tile to its views at 6 threads (synthesis to views in about 2 hours):

.. list-table::
   :header-rows: 1

   * - After the ECO
     - Signed-off tile (r14 rebuild)
     - Guarded tile
   * - setup at SS, func
     - +0.94 ps
     - -47.46 ps (TNS -70.2 ps)
   * - hold at FF
     - +1.57 ps
     - +1.68 ps
   * - pins over the 320 ps slew limit
     - 0 (24 before the ECO)
     - 86 (126 before the ECO)
   * - detailed route
     - 0 violations
     - 0 violations
   * - design area
     - 4,921 um2
     - 4,934 um2

The worst setup path runs from ``reset_n`` to the enable of a raw buffer's clock gate, whose clock
pin sits 218 ps earlier in the tree (324.5 ps against 106.7 ps). The slew misses are on the
``scan_en`` tree at the raw buffers' SE pins, behind a BUFx10 SLVT driver that has no faster
flavour to swap to. The signed-off tile meets both by a few ps, so the tile flow has no margin for
a netlist that moves by a few cells.

The guard was taken back at 0d45e62, and the tile stays as signed off. It returns with a tile flow
that closes such a rebuild: a repeater tree for ``scan_en`` with slew margin, and the reset
register's path to the clock gate enables. The top's gate-level check stays a listed miss until
then. The figures come from the build logs of the clone, which are not kept.

The guard returned at r19, outside synthesis, where it leaves the tile's netlist unchanged.

r19: the store assertion guard, outside synthesis
=================================================

The guard of r17 moved the tile's synthesis, because the flag and its enable were logic that the
mapper saw, even though nothing but the assertions read them. The tile's assertion section now has
two forms. Under ``ifdef SYNTHESIS`` it keeps the unguarded assertions, so synthesis reads the text
that the signed-off tile was built from. The other form, which every simulator reads, holds the
flag with its declared start value and the assertions disabled until the first reset. ORFS reads the
tile with ``-D SYNTHESIS --ignore-assertions``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tile synthesis, ``make synth-tile``
     - 27,783 cells, ``synth.v`` byte for byte the signed-off netlist
   * - the same with the macro name misspelled, so that synthesis reads the guarded form
     - 27,870 cells, the netlist differs (the r17 figure)
   * - tile layout stages after synthesis
     - not rebuilt, since their stamps hash ``synth.v``
   * - ``make signoff-tile``
     - SIGNOFF PASS, 26 checks passed, ``gatesim`` 10 of 10 (5 minutes 42 seconds)
   * - top, ``signoff run --only lock,design,bench``
     - PASS, bench 15 of 15
   * - top RTL bench from all ones and three random starts, old tile RTL
     - fails at time 0 (``raw_low_store`` in ``u_tile_0``)
   * - the same with the guarded tile RTL
     - 44 of 44 runs pass
   * - one guarded assertion weakened on purpose
     - fires at 104 ns, the first block after reset, and not at time 0

As a probe, the gate-level top bench that ``signoff`` built for r14's final netlists was compiled
again with the guarded tile RTL, and its 44 runs passed, where the r14 run passed none. The probe is
not a sign-off run, and the top's ``gatesim`` check waits for a routed top.

The assertion list now stands twice in the tile RTL, so a change to one check must be made in both
forms.

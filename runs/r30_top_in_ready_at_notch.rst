r30: in_ready's cells below its pin (scratch build)
===================================================

r29's only setup miss at the top was ``in_ready``, -9.2 ps at SS. The port leaves at the notch's
south-west corner, but the placer had put its port buffer, its gate (a NOR2x1 of the control stage's
ready register and the core reset synchronizer's output) and both registers in spine A, beside
their other loads, 94 um below the pin. The path ran from the synchronizer's x1 output through a
driver buffer and a buffer of the reset fanout to the gate, then through the gate's driver buffer
and the port buffer up to the pin: six stages and some 190 um of wire against the port's 393 ps.

The placement stage now moves the port buffer, the gate, the two registers behind the gate's inputs
and the synchronizer's first stage, with the inverter between the two stages, to the east end of
the spine C band below the pin, and gives the gate its registers' own nets in place of the buffers
of their fanout (a buffer passes its input unchanged, so the logic stays the same). The driver
buffers that the stage adds leave these cells on their drivers' nets. The registers' other loads
are internal and have a whole cycle.

The run is a scratch build: the top from synthesis to GDS at ``THREADS=8 ALLOW_CONGESTION=1``, from
the working tree of this change, on r29's routed tile (its views, GDS and sign-off results), then
``signoff run signoff/dcc_top.toml`` in a folder of its own. Its first ``signoff`` run had no tile
sign-off results in its tree, so the tile's power was missing from power and IR drop (44.6 mW
against r29's 152.0 mW) and the levels check failed; power, ir, levels and record were run again
with the tile's results in place, and the figures below are from that second run where it says so.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - placement stage
     - the six cells sit between x = 216.8 and 219.8 um at y = 188 to 189 um, below the pin at
       (225.5, 190.9)
   * - top, global route after the tree and after repair
     - overflow 11 and 23
   * - top, at global route after repair
     - in_ready no longer among the five worst setup endpoints; setup +40.2 ps (margin 40), led by
       ``u_input.tile_valid[6]``
   * - top, detailed route
     - 1 violation left after 40 iterations
   * - top, setup at SS, extracted, before and after the swaps
     - -252.9 ps, -2.1 ps (1,949 cells swapped, 141 pins still over the slew limit)
   * - ``in_ready`` at SS on the flow's extraction of the final top
     - +132.2 ps (r29: -9.2 ps in ``signoff``)
   * - top, ``signoff``
     - SIGNOFF FAIL, 22 checks passed; open: routing, slack, electrical, ir; failed: clocks (only on
       r28's pending row, which the scratch tree still held), levels and record (no tile results in the tree; both
       pass in the second run)

The top's results in ``signoff``:

- slack: -2.1 ps at SS in func and bypass from ``u_input.beat0_select[1]`` to
  ``u_tile_3/blk_data[473]``, 2 endpoints, -3.3 ps in all; ``in_ready`` meets; hold +13.9 ps.
- routing: one spacing violation on M2 between ``in_data[995]`` and the notch obstruction at
  (225.930, 190.665).
- electrical: 141 pins over the 320 ps slew limit at SS, worst 582 ps at
  ``group_bus_986_column1_spine_a/A``.
- clocks: every item passes.
- ir, from the second run with the tile's results: VDD 2.39% (16.7 mV at
  ``group_bus__215___driver``), VSS 3.07% (21.5 mV at ``input441_repeater``), VDD_CMP 2.05% (14.4 mV
  at ``u_tile_6``); power, levels and record pass there.
- drc, lvs, equiv, gatesim, mutants and the rest pass.

No own checks ran on this build: flat timing, the clamp check and the simulations last ran on r29's
files.

.. image:: img/r30_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

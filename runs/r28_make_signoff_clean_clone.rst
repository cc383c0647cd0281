r28: make signoff from a clean clone of ef7542c
===============================================

``make signoff THREADS=8 ALLOW_CONGESTION=1`` ran once in a fresh clone of ef7542c with an empty
build folder and an empty HOME. It rebuilt both levels from synthesis to GDS with no restart, then
ran ``signoff`` on each level and the own checks. It is the first run of the main flow with the
sliver via removal and r25's placement changes together. The tile's flow and sign-off took an hour,
the top's flow 89 minutes (its routing stage 70), its sign-off run 21 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile, ``signoff``
     - SIGNOFF PASS, 25 checks passed
   * - top, global route after the tree and after repair
     - overflow 10 and 15
   * - top, detailed route
     - 2 violations left after 40 iterations
   * - top, setup at SS, extracted, before and after the swaps
     - -230.8 ps, -15.7 ps (1,898 cells swapped, 153 pins still over the slew limit)
   * - top, ``signoff``
     - SIGNOFF FAIL, 22 checks passed; failed: routing, drc; open: ir, slack, clocks, electrical
   * - own checks
     - clamp, power-off, reset (both levels), scan shift (both levels), SLVT share and the tile's
       utilization pass; the top's utilization fails, and make stopped there

The top's misses in ``signoff``:

- drc: no marker under the rule that failed in r24 and r25 (V8.AUX.1) in the 185 windows that the
  deck ran on. The check fails only because the pending row for it no longer matches a miss.
- routing: two spacing violations, on M2 at ``in_data[1013]`` (225.93, 213.35) and on M4 at
  ``in_data[237]`` (225.91, 228.30), both between a port wire and an obstruction at the notch.
- slack: -15.0 ps on ``in_ready`` from the reset synchronizer, and -14.3 ps from
  ``u_input.beat0_select[1]`` to ``u_tile_3/blk_data[413]``; hold +9.0 ps.
- clocks: port skew 51.0 ps against 47.15 ps at ``u_input.beat0_select[0]`` (0.416 ns against a
  mean of 0.467 ns), and 4 clock pins over the 60 ps slew limit at TT, worst 102.4 ps at
  ``u_input.in_reg[535]``.
- electrical: 153 pins over the 320 ps slew limit at SS, worst 610 ps at
  ``group_bus_995_column1_spine_a/A``.
- ir: VDD 2.30%, VSS 3.07%, VDD_CMP 2.05% against 1.9%.

Own checks in this run: clamp check, power-off simulation, reset simulation at both levels, scan
shift at both levels, SLVT share (2.8% at the top, 0.4% with the tiles) and the tile's utilization
pass. The top's utilization fails (spine C band 63.8%, control strip 80.9%, against 61%), and make
stopped at that failure, so flat timing, the clock-level script, the UPF check and the IR maps did
not run in this run.

The select registers ``u_input.beat0_select[*]`` load ``accept``, which is ``in_valid`` and
``in_ready``, so they are port registers; the tree stage clocks them one buffer early for their
bus paths to the tiles, which puts ``beat0_select[0]`` 51 ps ahead of the port registers' mean.

.. image:: img/r28_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

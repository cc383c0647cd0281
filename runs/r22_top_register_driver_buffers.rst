r22: driver buffers for registers too (scratch build, not signed off)
=====================================================================

In r21 the worst setup path started at ``u_input.beat0_select[1]``, whose rebuilt select tree has
its root buffers at the centre of their loads, about 130 um from the register. repair_design put
three BUFx4f (120 ps) on that net. The driver buffer rule of the placement stage now takes x1
registers (SDFH, DFFH) as well as x1 gates, so such a register gets one BUFx6f beside it. That adds
20 buffers (1,405 driver buffers for 1,385).

The run was built in a scratch folder from r21's global placement, at 8 threads, with
``ALLOW_CONGESTION=1`` and 40 detailed route iterations, through the ECO stage and GDS. ``signoff``
was not run on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - r21
     - r22
   * - global route after the tree
     - 11 overflow, -299.3 ps
     - 15 overflow, -240.3 ps
   * - repair on that route (setup, hold)
     - -13.0 ps, +10.0 ps
     - +34.1 ps, +20.0 ps
   * - routing stage's global route
     - 8 overflow, -89.4 ps, hold +16.6 ps
     - 13 overflow, -113.7 ps, hold +1.2 ps
   * - detailed route, iterations 0 to 7
     - 6,434, 1,810, 1,372, 74, 36, 32, 32, 7
     - 5,980, 1,840, 1,421, 51, 23, 22, 22, 0
   * - detailed route at its end
     - 2 violations
     - 0 violations
   * - setup at SS, extracted, before and after the swaps
     - -171.4 ps, -63.7 ps
     - -189.6 ps, -52.5 ps (1,221 swaps)
   * - hold at FF, extracted
     - +11.3 ps
     - +1.2 ps
   * - pins over the slew limit after the ECO
     - 206
     - 301

The figures come from the stage logs of the scratch build (``report_corners`` of the ECO stage),
not from ``signoff``. The detailed route is clean for the first time and setup is 11 ps better,
but hold keeps only 1.2 ps and 95 more pins miss the slew limit, so the change needs a sign-off
run before it can replace r21.

.. image:: img/r22_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

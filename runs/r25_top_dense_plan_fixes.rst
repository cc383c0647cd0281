r25: the dense power plan with the reset synchronizer's driver buffer and north edge repeaters
===============================================================================================

r23 missed setup by 25.9 ps on ``in_ready``, whose path starts at the reset synchronizer's x1
output (134 ps into 18 fF), and several ring and scan inputs of the north edge missed the slew limit
at their port buffers, 180 um down in spine A. This run takes r24's power plan and adds two
placement changes (248d655 on the branch ``dense-power-plan``).

- The reset synchronizer's register (``DFFASRHQNx1``) gets a driver buffer, as x1 gates and
  registers already do.
- Every input port more than 150 um from its port buffer gets a repeater in the spine C band, not
  only the block inputs (284 repeaters, 280 in r24).

The run was built in a scratch folder from r24's global placement, at 8 threads, with
``ALLOW_CONGESTION=1`` and 40 detailed route iterations, and ``signoff`` was run on it in full.

.. list-table::
   :header-rows: 1

   * - Stage
     - r24
     - r25
   * - detailed route at its end
     - 1 violation
     - 0 violations (from iteration 35 on)
   * - setup at SS, extracted, before and after the swaps
     - -220.1 ps, +0.7 ps (1,926 swaps)
     - -224.0 ps, -24.2 ps (1,398 swaps)
   * - hold at FF, extracted
     - +14.7 ps
     - +16.8 ps
   * - pins over the slew limit at SS (``signoff``)
     - 140
     - 149
   * - static drop, VDD, VSS, VDD_CMP (``signoff``)
     - 2.30%, 3.24%, 2.05%
     - 2.29%, 3.61%, 2.05%

``signoff`` reads SIGNOFF FAIL with 23 checks passed. The routing is clean for the first time, and
setup misses only on ``in_ready``.

- slack: -25.0 ps on ``in_ready``. The driver buffer took the synchronizer's fanout, but its
  output still sees 20 fF and takes 143 ps, and the path spends 490 ps in the clock tree before it.
- clocks: the port skew at SS is 47.5 ps, 0.4 ps over the limit of 47.15 ps, at
  ``u_input.beat0_select[0]``, which is a port register and which r23 clocks one buffer early. r24
  passed the same check.
- ir: VDD 2.29% and VSS 3.61%, both worst at the block input repeaters at the notch corner of the
  spine C band, and VDD_CMP 2.05% at tile 6.
- electrical: 149 pins over the slew limit at SS, worst 586 ps at a block input's port buffer.
- drc: V8.AUX.1, the same 48 markers as in r24, since the grid is r24's.

.. image:: img/r25_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

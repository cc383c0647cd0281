r23: input repeaters, spine A repeaters of the odd bus, fence members, early select registers
=============================================================================================

r22's final files were probed before this run. Its 301 slew misses and its worst path came from four
causes, each mended here.

- A block input's port buffer sits beside its ``IN_REG`` bit, up to 270 um from the notch pin, and
  the port's driving cell gave up to 670 ps of slew at it. Block inputs more than 150 um from their
  port buffer now get a BUFx4f where the net crosses the spine C band (280 repeaters). Hold repair
  leaves the repeater's net alone as it does the port net, so that hold buffers stay in spine A.
- Cells that the placement stage adds joined no fence, so the legalizer carried a leaf buffer of the
  clamp enable tree from among tile 5's clamps into spine A, 91 um away, and 96 clamp pins missed
  the slew limit behind it. A new cell that lies nearer the spine C band or the control strip than
  spine A now joins that fence (203 cells).
- The odd group bus reached tiles 1 and 3 and the output stage from its band repeater, 90 um
  above them. The far ends saw over 400 ps of slew, and an output stage gate took 230 ps on the
  worst path. Those loads now hang on a BUFx4f of their own in spine A (702 repeaters).
- The input stage's select registers, which start the worst paths, were clocked 86 ps after the
  output stage's registers. They now take their clock from the net ahead of their leaf buffer, one
  buffer earlier. Their own inputs had over 230 ps of setup slack.

The run was built in a scratch folder from r22's global placement, at 8 threads, with
``ALLOW_CONGESTION=1`` and 40 detailed route iterations, through the ECO stage and GDS, and
``signoff`` was run on it in full.

.. list-table::
   :header-rows: 1

   * - Stage
     - r22
     - r23
   * - global route after the tree
     - 15 overflow, -240.3 ps
     - 12 overflow, -155.4 ps
   * - repair on that route (setup, hold)
     - +34.1 ps, +20.0 ps
     - +43.2 ps, +20.0 ps
   * - routing stage's global route
     - 13 overflow, -113.7 ps, hold +1.2 ps
     - 8 overflow, -56.7 ps, hold +10.0 ps
   * - detailed route, iterations 0 to 7
     - 5,980, 1,840, 1,421, 51, 23, 22, 22, 0
     - 10,567, 2,116, 1,857, 171, 51, 51, 2, 2
   * - detailed route at its end
     - 0 violations
     - 1 violation
   * - setup at SS, extracted, before and after the swaps
     - -189.6 ps, -52.5 ps (1,221 swaps)
     - -190.6 ps, -25.9 ps (1,097 swaps)
   * - hold at FF, extracted
     - +1.2 ps
     - +12.0 ps
   * - pins over the slew limit at SS
     - 301 (ECO stage)
     - 76 (``signoff``)

``signoff`` reads SIGNOFF OPEN with 25 checks passed, among them drc, lvs, clocks, hold and
gate-level simulation. Four stay open.

- slack: setup -25.9 ps at SS on ``in_ready``, whose path starts at the reset synchronizer's x1
  output (134 ps into 18 fF), and -1.9 ps on two odd group bus endpoints at tiles 1 and 3.
- electrical: 76 pins over the 320 ps slew limit at SS, worst 593 ps. Most are group bus repeater
  inputs at the end of 150 to 340 um of routed wire, where the router detoured round spine A's M6,
  and ten are port buffers whose repeater lies over 150 um from them.
- routing: one M4 spacing violation between ``in_data[247]`` and the notch's obstruction at
  (225.9, 227.3) um, on the notch's west edge.
- ir: VDD 8.28% (57.9 mV at the east end of the spine C band), VSS 2.83% and VDD_CMP 3.41%. The
  power plan is that of r21.

.. image:: img/r23_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

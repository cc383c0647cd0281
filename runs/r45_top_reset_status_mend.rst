r45: the top with the synchronized core reset and the STATUS qualifier, routed with 4 spacing violations and a hold miss
======================================================================================================================

r45 rebuilt both levels on this machine from an empty build folder with the RTL of fd95df0, in which
both edges of ``rst_n`` pass through the core reset synchronizer and the ring node holds STATUS bit 2
while bits 0 to 2 settle. The tile ran at ``THREADS=8`` (``make views-tile final-tile``), its sign-off
with the new testbench (``signoff run --record signoff/dcc_tile.toml -j 3``), and the top at
``THREADS=12`` and ``ALLOW_CONGESTION=1`` (``make final-top``). The flow is r43's and r44's. The
top's ``signoff`` run (``signoff run --record signoff/dcc_top.toml -j 12``) started after the final
stage, and read SIGNOFF OPEN:
26 checks passed, and routing, slack and electrical are open on the pending list. The own checks were
not run on this top.

Synthesis
---------

The tile uses neither changed module, and its netlist synthesized before and after the change is the
same byte for byte.
The top has 3,166 flops on ``clk`` and 31 on ``ring_clk`` (3,164 and 26 before): the two reset
synchronizer flops are now plain flops with scan twins and join the chains, and the node adds three
registers for the last value of bits 0 to 2 and a 2-bit settle counter. The early sign-off run on the
synthesized top passed its constraint checks (``sdc`` 30 of 30, ``constrained`` 16 of 16), so the
narrowed ``rst_n`` bound finds the synchronizer's first stage.

Tile
----

The tile's detailed route read 17,398 and 4,139 violations after its first two iterations and ended
clean, as in r10, so it repeats the earlier tile exactly. The route stage took 2 hours 6 minutes
against 67 minutes in r42, and the top's stages below ran slower by about the same factor, so this
machine routes about half as fast as the one of r42. ``signoff`` on the tile read SIGNOFF PASS with 26
checks passed, setup +8.809 ps and hold +1.572 ps as in r41 and r42. The bench, gate-level and mutant
checks ran with the new testbench.

Top
---

The placement stage placed the ready gate with its two registers below the ``in_ready`` pin as
before, now with the renamed synchronizer:

::

    IN_READY: output1062, _12602_, u_sync_reset.sync_rst_n$_DFF_P_, _12745_, u_sync_reset.meta$_DFF_P_, u_control.in_ready$_SDFF_PN1_ moved below the pin
    SCAN: chain  0 on clk        792 flops, true
    SCAN: chain  4 on ring_clk    31 flops, inverted

.. list-table::
   :header-rows: 1

   * - Step
     - r43 (c043890, RTL of f51143e)
     - r45 (fd95df0 and later)
   * - placement, worst setup (placement parasitics)
     - not recorded
     - +14.3 ps
   * - tile registers after the pin on the tree stage's estimate (slow)
     - 549 to 556 ps; top registers 508 ps
     - 549 to 556 ps; top registers 509 ps
   * - global route after the tree: overflow
     - 37
     - 12
   * - repair on the global route
     - 565 buffers on 356 nets for slew; setup +36.4 ps, hold +20.0 ps
     - 510 buffers on 330 nets for slew, 1,046 cells resized (1,009 by threshold voltage), 250 hold
       buffers; setup +38.6 ps, hold +20.0 ps
   * - global route of the routing stage: overflow
     - 53
     - 7
   * - detailed route
     - 1 violation from the eighth iteration on (71 min, 6 threads)
     - 11,944, 2,499, 2,559, 146, 34 violations after the first five iterations, 4 from the ninth to
       the fortieth (route stage 106 min, 12 threads)
   * - ECO (threshold voltage swaps on the extracted top)
     - 197 drivers swapped for slew, 779 cells for setup; 93 pins over the slew limit
     - 104 drivers swapped for slew, 183 cells for setup, 305 cells in all; 43 pins over the slew limit
   * - setup at SS, hold at FF after the ECO (flow's report)
     - -125.5 ps, +9.7 ps (``signoff``)
     - +1.24 ps (``u_tile_3/blk_data[359]``), -12.54 ps (``u_input.beat_hold[129]``, 39 endpoints)

The four violations are M2 spacing between odd group bus nets (``group_bus_858_column1_y``,
``group_bus_906_column1_y``) and tile 4's west edge at x 114.035 um, the place of r42's two. The ECO's
tile clock groups moved as before (tiles 1 and 3 six buffers to RVT, tiles 0 and 4 six to SLVT), and
the ready register lay 26.6 ps after the mean clock arrival, so its step moved nothing. The hold miss
is inside the top, on ``IN_REG``'s hold register, which repair on the global route had left at +20
ps.

The core reset is now a timed ``clk`` path from ``u_sync_reset.sync_rst_n`` at the notch to every
reset register. After repair on the global route it is not among the worst setup paths, whose
endpoints are ``scan_out`` and ``out_*`` ports at +38.6 ps and above.

``signoff`` on the top read SIGNOFF OPEN:

- passed: crossings (8 of 8, with ``rst_n`` through the new synchronizer under the reset scheme),
  equiv, rtl, bench (15 of 15), gatesim (22 of 22), mutants, coverage, clocks, ir, lvs, power, sdc,
  constrained, exceptions, drc (41 minutes), placement, grid, structure, design, size, macros, corners, parasitics and
  lock;
- slack: open. Setup passes. Hold misses by 12.5 ps at FF in every mode (0.16 ps at TT), 39
  endpoints, from ``u_input.in_reg[641]`` to ``u_input.beat_hold[129]``;
- electrical: open, 43 pins over the slew limit at SS (26 at TT, 23 at FF), worst 511.3 ps at
  ``group_bus_252_column1/A``;
- routing: open, the 4 M2 spacing violations at tile 4.

The own checks ran on this run's final
files (``make -k -j4 own-checks``) and all pass: the clamp check, the UPF check, the power-off
simulation, the reset simulations of both levels (the top's with the new ``in_ready`` expectation),
the scan shift simulations of both levels (21 chains at the top, ``clk`` chains of 790 to 793 flops),
the SLVT share and the utilization check. Flat timing and the clock level script had not ended when
this record was written, and the IR maps were not run.

The routing stage's global
route overflowed by 7 against 53 in r43, and the extracted top meets setup where r43 missed by 125.5
ps and has half its slew misses, but r42 and r43 showed that one flow's routes vary from run to run.

.. image:: img/r45_top_routed.png
   :width: 600

The picture is the routed top of this run after its ECO, drawn by ``make images-top-routed
IMAGE_STAGE=final``.

r21: grid, tree and repair fixes on the routed top
==================================================

The first routed top (r20) signed off placement, LVS and gate-level simulation, and left these
misses that pointed at the flow rather than at the floorplan:

- ``drc``: 1,899 V6.S.1-2-3 markers, all in the M5 to M8 via stacks of the top grid, whose V6
  cuts stood 66 nm apart (34 nm of space, 45 nm wanted).
- ``ir``: VSS 47.8% and VDD 7.6% against 1.9%. The three outer VSS rails of the spines (y 81.00,
  98.28 and 189.54 um) lie on the edge of the tile grid's 0.54 um halo, and the grid generator
  dropped every M2 to M5 via stack that reached 23 nm into it. Those rails were fed along about
  100 um of M1 and M2, and the west end of the spine C band read 335 mV.
- ``clocks`` and ``slack``: two leaf buffers of the tree drove sinks 115 and 126 um apart along
  spine A. At FF the far sinks of one were clocked 105 ps after its buffer, so scan shift hold
  into ``IN_REG`` failed by 51.6 ps, six ``IN_REG`` clock pins missed the port skew limit by up to
  35 ps, and 12 clock pins missed the slew limit.
- setup -112.5 ps at SS on 48 endpoints, all on odd group bus paths from the select registers.

f07728b changed four things. The tile grid keeps half a row above and below the tiles. The M5 to M8
stacks keep one column of V6 cuts at an 80 nm row pitch. After the tree, a sink more than 30 um from
its leaf buffer moves to the nearest leaf (7 sinks, longest leaf span 41 um). The six select
registers' synthesized buffer trees (57 BUFx3 each) are built again by location, and the repair on
the global route asks for 40 ps of setup margin. An OpenROAD drop analysis of r20's layout, with
signoff's sources, resistances and powers, read 334.8 mV on VSS with the old grid and 17.6 mV with
the new one before this run was built.

The run was built in the main build folder from the committed synthesis and the routed tile (r10),
at 8 threads with ``ALLOW_CONGESTION=1`` and 40 detailed route iterations, and then signed off with
``make signoff ALLOW_CONGESTION=1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - r20
     - r21
   * - global route after the tree
     - 1 overflow, -283.5 ps
     - 11 overflow, -299.3 ps
   * - repair on that route (setup, hold)
     - +10.1 ps, +20.0 ps
     - -13.0 ps, +10.0 ps
   * - routing stage's global route
     - 14 overflow, -194.2 ps, hold -62.3 ps
     - 8 overflow, -89.4 ps, hold +16.6 ps
   * - detailed route, iterations 0 to 3
     - 6,338, 1,748, 1,349, 110
     - 6,434, 1,810, 1,372, 74
   * - detailed route at its end
     - 2 violations
     - 2 violations (M2 spacing of ``group_bus_934_column1_y`` to tile 4's west edge)
   * - setup at SS, extracted, before and after the swaps
     - -298.9 ps, -112.5 ps (48 endpoints)
     - -171.4 ps, -63.7 ps (39 endpoints, TNS -845 ps)
   * - hold at FF, extracted
     - -51.6 ps
     - +11.3 ps

A scratch build of the tree and repair changes alone, on r20's grid, read 5 overflow and +33.4 ps
after repair and -102.8 ps and +13.6 ps hold on the routing stage's global route. Its detailed
route reached 15 violations at iteration 5 and was stopped to free memory for this run.

.. image:: img/r21_top_routed.png
   :width: 600

The worst setup path now runs from ``u_input.beat0_select[1]`` through the rebuilt select tree,
whose root buffers sit at the centre of their loads. repair_design put three BUFx4f (120 ps) between
the register and them. The group bus then climbs to spine C, runs west along it and comes down
across tile 3 (177 ps for the last leg) to ``blk_data[444]`` of tile 3. The launching register is
clocked 530 ps after the edge.

Sign-off
--------

``make signoff ALLOW_CONGESTION=1`` found the tile's run current and did not repeat it. The top's
run (``signoff run --record``) ended in SIGNOFF FAIL. The four failed checks failed only because
their pending rows had nothing left to cover, so the rows are removed:

.. list-table::
   :header-rows: 1

   * - Check
     - r20 (scratch build)
     - r21
   * - drc
     - 1,899 V6.S.1-2-3 markers
     - pass (185 of the die's 924 windows)
   * - lvs, gatesim
     - pass
     - pass
   * - clocks
     - port skew 82.0 ps at 6 ``IN_REG`` pins, clock slew 333 ps at 12 pins
     - pass
   * - slack
     - setup -112.5 ps, hold -51.6 ps (FF)
     - setup -63.7 ps (39 endpoints, TNS -845 ps), hold met
   * - electrical
     - 344 pins over the slew limit at SS
     - 209 pins, worst 620 ps at ``input465/A``
   * - ir
     - VDD 7.63%, VSS 47.83%
     - VDD 7.79%, VSS 2.90%, VDD_CMP 3.41%
   * - routing
     - 2 M2 spacing
     - 2 M2 spacing

VDD_CMP was judged without the tiles' power in r20, because that scratch build had no tile run to
read; in r21 each tile counts with its own run's 13.54 mW. The VDD drop is a matter of feed, not of
wiring. Every VDD rail has its vias, and the same drop analysis with every VDD M9 strap fed directly
reads 12.8 mV. VDD reaches the top logic only from the spine bumps. Spine C has VDD bumps at x 39
and 139 um alone, and its east 100 um lies under the notch.

The routing stage's log of this run was overwritten when a later ``make signoff`` without
``ALLOW_CONGESTION=1`` started the stage again, and that session was stopped before it wrote a
database. The detailed route's figures above were read from the log while the run was live.

The project's own checks in the same ``make signoff`` passed (clamps 9 of 9, power-off 8 of 8,
reset 3 and 16, scan shift 2 and 21, SLVT share, utilization, UPF), except flat timing across both
levels (3 of 10 passed). Flat setup is -148.4 ps at SS on ``res_count[2]`` out of tiles 2 and 6,
and on ``blk_data`` into tiles 1 and 3, where the top part of the path takes up to 775 ps of its
540 ps budget. Flat hold is -10.7 ps at FF (r14: -255.6 ps and -90.3 ps).

r10: tile clock tree, detailed route, GDS and the first full sign-off run
=========================================================================

The tile of r04 was taken through the clock tree, routing, an ECO, the final stage, GDS and its
hand-off views, then through a whole ``signoff`` run in both of its modes (func and shift).

The clock tree
--------------

The 218 ps of skew in r06 compared the fast corner's earliest flop with the slow corner's latest.
Within one corner the tree is much closer. Grouped by clock gate, on the r06 tree before repair:

.. code-block:: text

   corner  free-running flops (66)   gated flops, mean of each of 31 groups   earliest flop
   SS      319 to 331 ps             289 to 329 ps                            250 ps (row 0)
   FF      170 to 178 ps             140 to 163 ps                            120 ps (row 0)

The tree builder puts a chain of nine BUFx16f ahead of the free-running flops to match the gated
branches at SS, which leaves those flops about 20 ps late at FF. ``-balance_levels`` changed nothing.
The hold repair of r06 had three causes, counted at FF over the endpoints within 5 ps of a miss:

- 525 of 1,146 were block inputs (``blk_data``) into the beat register, with a hold budget of 0 ps;
- most of the rest ran from an early gated group into a later one (row 0 into row 1, the hold
  register into the pack words, the offset register into the product register);
- the repair margin of 15 ps over the 8 ps uncertainty, which tripled the count (3,278 endpoints).

Two fixes followed. The tile's inputs get a hold budget of 50 ps, the shortest top path into a tile
pin at FF (the specification's partition budget section), and hold is repaired to 5 ps. The tree
itself is unchanged.

.. list-table::
   :header-rows: 1

   * - Point
     - r06
     - r10
   * - Hold buffers at the tree stage
     - 5,364
     - 906
   * - Utilization after the tree
     - 67%
     - 63%
   * - Hold buffers at global route (two rounds)
     - not counted
     - 467 and 68 endpoints
   * - Detailed route, iteration 0
     - 23,727 violations, 18 min
     - 17,398 violations, 14.5 min
   * - Detailed route, iteration 1
     - 8,334
     - 4,139
   * - Detailed route, end
     - not reached
     - 0 violations after 8 iterations, 71 min, 14.3 GB

.. image:: img/r10_tile_clock_tree.png
   :width: 600

Routing
-------

Global route: no overflow, M2 60%, M3 55%, M4 49%, M5 23%, 299,495 um. After the two incremental
repairs the slack on global routes was +15 ps setup and +8 ps hold at SS, +5 ps hold at FF.
Detailed route: 17,398, 4,139, 3,627, 310, 11, 3, 3 and 0 violations, no antenna violation.

.. image:: img/r10_tile_routing.png
   :width: 600

The ECO
-------

Extraction left 24 pins over the library's 320 ps slew limit (worst 345 ps, on two gates of the raw
buffers' fan-out), which sign-off's electrical check failed in the first full run. The first ECO
(``repair_design`` with an incremental global route and a detailed route of the touched nets) stopped
in the detailed router with ``checkConnectivity break`` and a crash, after thousands of "pin not
visited" messages on untouched nets: the incremental global route had left their guides behind. The
ECO stage now moves each violating net's driver to the next faster threshold voltage instead. The
flavours share their layout, so no wire changes. Eight drivers moved and no pin is over the limit.

.. code-block:: text

   ECO: round 1, 24 pins over the slew limit
   ECO: round 2, 0 pins over the slew limit
   ECO: 8 drivers swapped, 0 pins still over the slew limit

Sign-off
--------

The first full run, on the database before the ECO, failed only electrical (the 24 slews) and record
(no row yet). Its slack passed at every corner and mode.

The ECO stage first wrote its database after extraction, which drops the router's patches. The second
full run then failed routing (7,630 M2 minimum-area markers among others) and lvs (six M2 shapes of
the database missing from the GDS), and was stopped. The swaps are now applied to the routed database
in a session of their own, without extraction.

The third run passed every check in both modes, in 19 minutes at ``-j 4``, and recorded its figures
in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dcc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS / TT / FF (func)
     - +8.8 / +124.9 / +179.9 ps
   * - Hold slack, SS / TT / FF (func)
     - +17.1 / +13.1 / +1.6 ps
   * - Clock latency at SS, skew, port skew
     - 284 ps, 79 ps, 29 ps
   * - Cells, area, utilization
     - 31,301 placed, 4,891 um2 of 7,760 um2 core (63.4%)
   * - Wire, vias, DRC
     - 247,680 um, 411,400 vias, 0 violations
   * - Power on the workload (TT)
     - 13.5 mW, 3.5 mW of it in the clock
   * - Static drop on VDD_CMP
     - 2.18 mV (0.31%, limit 0.5%)
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 14 of 20

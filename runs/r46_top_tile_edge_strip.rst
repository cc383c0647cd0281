r46: the top with M2 strips at the tiles' west edges, routed with 4 violations at tiles 2 and 6
===============================================================================================

r46 ran the top again at ``THREADS=12`` and ``ALLOW_CONGESTION=1`` (``make route-top``) on r45's
tile, with one change to the floorplan: at each tile's west edge an M2 obstruction from 5 nm inside
the line end of a via on the M3 track nearest the tile's obstruction up to that obstruction (8
strips, one a tile). The RTL and every other stage are r45's. The threshold voltage ECO then ran on
a copy of the routed database (``flow/pnr/top/eco.tcl`` at 3 threads, outside ``make``); no final
stage, GDS or ``signoff`` run was made of this top, since the next floorplan replaced the strips.

Cause
-----

r45's four M2 spacing violations lie where M3 wires of odd group bus nets run inside tile 4's outline,
in the 0.432 um margin that the tile's abstract leaves free on M2 and M3 at both side edges. A
``group_bus_858_column1_y`` wire runs on the M3 track at x 114.021 um from y 104.031 to 139.905 um,
and its vias down to M2 end the M2 line at x 114.035 um (half the via's 28 nm M2 width beyond the
track), 13 nm from the tile's obstruction at 114.048 um, where the spacing is 18 nm. The tiles stand
on multiples of the 36 nm M3 pitch, and the obstruction begins 12 pitches inside each tile's west
edge, so every west edge has such a track; at the east edges the track nearest the obstruction
would overlap it, and the next one keeps 31 nm.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - r45
     - r46
   * - placement and tree
     - as r45
     - identical to r45 (tile registers 549 to 556 ps after the pin on the tree stage's estimate)
   * - global route after the tree: overflow
     - 12
     - 10
   * - repair on the global route
     - 510 buffers on 330 nets for slew, 250 hold buffers; setup +38.6 ps, hold +20.0 ps
     - 494 buffers on 321 nets for slew, 9 for setup, 625 cells resized, 220 hold buffers; setup
       +39.85 ps, hold +20.01 ps
   * - global route of the routing stage: overflow; setup at SS and hold at FF on it
     - 7; -98.2 ps, -16.7 ps
     - 8; -207.0 ps (``u_output.out_data[785]``), +12.45 ps
   * - detailed route
     - 4 violations from the ninth iteration to the fortieth (106 min)
     - 12,036, 2,487, 2,521, 193, 18, 15 violations, then 4 from the seventh iteration to the
       fortieth (route stage 6,231 s)
   * - threshold voltage ECO on a copy (flow's report on the extracted wires)
     - 305 cells; setup +1.24 ps, hold -12.54 ps; 43 pins over the slew limit
     - 118 drivers for slew, 663 cells for setup, 803 in all; setup +2.07 ps
       (``u_output.hold_data[250]``), hold +12.98 ps (``u_input.beat_hold[79]``); 51 pins over
       the slew limit

The four violations moved to tiles 2 and 6, at x 226.355 um, and are the same line ends: each is now
an M2 spacing violation against the tile and a short with the strip, which the router did not avoid
in its last 34 iterations. The next floorplan therefore closes both side margins on M2 and M3 (run r47).

r45's hold miss came from a clock net, not from the data path. The capture register
``u_input.beat_hold[129]`` hangs on ``clkbuf_leaf_186_clk_regs``, whose input net from
``clkbuf_5_28__f_clk_regs`` spans 20 um between the two buffers. Its route guides after the tree
spanned y 70.7 to 95.8 um (74 guides, in the repair stage's database as well), but the routing stage
routes every net globally again, and its guides ran down to y 44.5 um (101 guides). The detailed
route followed: about 85 um of detour down the channel beside tile 2 and over it on M5 to M7, 35 ps of wire delay and 106 ps of
slew at the leaf's input at FF, so the capture clock arrived 75 ps after the launch clock (31 ps of
it taken back as reconvergence pessimism). The repair stage had seen the short route and left +20
ps. In r46 the same stage left hold at +13 ps once extracted, so the loss varies with each run's
detours.

A global route that keeps the repair stage's guides for nets that repair did not touch was tried on
r46's repaired database: in a new session, ``global_route -start_incremental`` loaded no routes
(demand 0 on every layer), and moving the 5,433 added, resized or moved cells one site and back
marked no net for rerouting ("rerouting 0 nets"), so that route is not in the flow.

Metal ECO trial on r45
----------------------

The metal ECO stage (``flow/pnr/top/route_eco.tcl``, repairs ``slew hold``) ran on a copy of r45's
routed database with r46's strips drawn onto it, at 3 threads beside this run. On the extracted wires
it found 73 slew violations and inserted 28 buffers on 73 nets (1 resized), and 43 hold buffers for
43 endpoints, which took hold at FF from -12.54 to +6.88 ps before rerouting; 72 cells were added,
resized or moved and 143 nets were routed again. ``repair_design`` left the worst slew pins as they
were (``group_bus_252_column1/A`` 543 ps), since it buffers along the estimated tree and these nets
run up to three times their bounding box. The detailed route reported 1,951 violations at 90% of its
first iteration after 69 minutes and then stopped with DRT-1231: the scan enable pin of
``u_input.in_reg[75]``, on a net that the stage had not touched, had no access point. The stage's
second round, which reroutes that pin's net, was stopped after its pin access step, since the two
runs together held 39 of the machine's 47 GB. The stage now keeps one free site on each side of every
cell that it adds or resizes.

.. image:: img/r46_top_routed.png
   :width: 600

The picture is r46's routed top (before any ECO), drawn by ``flow/pnr/top/images.tcl`` with
``IMAGE_STAGE=route`` on the copy of its build folder.

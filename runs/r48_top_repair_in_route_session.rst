r48: the top repaired in the global router's session, routed clean, slew and setup open
=========================================================================================

r48 ran the top at ``THREADS=12`` and ``ALLOW_CONGESTION=1`` (``make route-top``, then ``make
final-top``) from r47's tree (``cts.odb`` unchanged), on r45's tile. Its flow is the first in which
the repair stage routes the top globally itself and repairs it in the same session, so that the
global router keeps every net's route through repair and routes again only the nets that repair
changes; the routing stage routes no net globally and detailed-routes on the repair stage's
guides. Until r47 the repair ran in a session of its own on the saved route after the tree, and the
routing stage routed every net globally again, on which r47's setup read -259.4 ps where its repair
had read +28.0 ps, and its 70 slew misses lay on nets whose new routes dived up to 60 um deep over
the tiles.

Diagnosis that led to it
------------------------

On r47's routed top, the 58 nets behind its 70 slew misses are routed 200 to 440 um against
bounding boxes of 100 to 217 um, mostly on M6 and M7 over the tiles: ``group_bus__128___driver_y``,
whose driver and six loads lie inside spine A (y 80 to 100 um), runs down M7 to y 24 um over tiles 0
and 2, along M6 there, and up again (327 um routed, 132 um bounding box). Spine A's horizontal
tracks are full, so the router spills horizontal wires over the tiles, and the nets that the
routing stage's global route sent deepest miss the limit. Their guides from the first global route
(``route_global.odb``) were shorter for most of them (``group_bus__128___driver_y`` 210 um of guide
against 364 um in the routing stage's guides). Sizing the 58 drivers up on the extracted wires
(``replace_cell`` in a timing session) left 39 pins over with BUFx12f, 36 with BUFx16f and 35 with
BUFx24, worst 484 ps: the wire sets the slew. In a new session, ``global_route
-start_incremental`` on a database with guides, read back or loaded from the database, routed with
no demand on the grid (``rerouting 0 nets``, every layer's demand 0), so the routes cannot be kept
across sessions.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - r48
   * - global route after the tree
     - overflow 15, as r47's; 622 pins over the slew limit on it before repair
   * - ``repair_design`` in the router's session
     - 513 buffers on 326 nets, 5 cells resized, in 15 minutes (r47's new session: 4 minutes)
   * - legalization, then incremental route
     - ``[INFO GRT-0009] rerouting 15093 nets.``: the full legalization moved enough neighbours by a
       site to route half of the top's nets again; overflow 21
   * - setup and hold repair
     - setup -16.9 ps left after 1,893 cells resized and 38 buffers; hold +19.65 ps with no buffer
   * - legalization and mirroring, then incremental route
     - ``[INFO GRT-0009] rerouting 14518 nets.``; overflow 10; stage 4,035 s
   * - guides written and read back
     - ``[WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the
       guides file.``: the stage's closing reports, and the routing stage's, read the wires as
       missing (top registers 372 ps after the clock port where the tree gives 526 ps), so neither
       gives this route's timing
   * - detailed route
     - 13,099, 2,762, 2,855, 172, 28, 13, 12, 12 violations, then none after the eighth
       iteration (79 minutes; route stage 5,097 s)
   * - extracted, before the ECO (flow's report)
     - setup -67.8 ps, hold +13.37 ps, 79 pins over the slew limit at SS
   * - threshold voltage ECO
     - 69 slew drivers and 109 setup cells swapped, 201 cells in all; setup -0.19 ps
       (``u_output.out_data[905]``), hold +13.37 ps (``u_output.out_data[480]``), 53 pins over
       the slew limit, worst ``_08976_/A2`` 687.5 ps and ``input254/A`` 504.0 ps

The route is clean, but slew is no better than r47's and setup misses by 0.19 ps, so ``signoff``
was not run on this run, and neither were the own checks. Repairing in the router's session did not
keep the routes that repair judged: the two full legalizations routed half the nets again each
time, the second after the last repair, and ``group_bus__128___driver_y`` again runs 309 um with
guides down to y 33 um. The next run (r49) legalizes only the cells that repair adds or resizes,
repairs slew once more after setup and hold, and gives its reports before the guides are read
back.

.. image:: img/r48_top_routed.png
   :width: 600

The picture is the routed top of this run after its ECO, drawn by ``make images-top-routed
IMAGE_STAGE=final``.

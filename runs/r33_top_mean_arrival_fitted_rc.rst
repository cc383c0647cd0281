r33: the top balanced on the tile's mean register arrival, with fitted wire values (scratch build)
==================================================================================================

r31 left three causes on its files. Its repaired global route read setup +1.7 ps where the extracted
top read -243.8 ps before its ECO: a group bus net in the spine C band (``group_bus_877_column0``)
carried 46.0 fF once extracted, 32.2 fF of it coupling to its neighbours, against 17.5 fF on the
estimate, and its routed wire was 198 um long against 121 um of route guide. The top balanced the
tiles with the view's insertion delay (303 ps at SS), the latest register's arrival, where the tile's
registers lie 255 ps after its pin on average. And the clock check failed on the ready register's
port skew and a select register's clock slew.

This run changes three things:

- the tile's views stage also writes the mean clock arrival at the tile's registers (254.9 ps at SS,
  189.5 at TT, 153.0 at FF for r29's routed tile), and the tree stage balances the top's registers
  against each tile's pin plus that mean;
- every top stage from the tree on estimates wires with per-layer values fitted to r31's routed and
  extracted top (``make correlate-rc-top``: 0.16 to 0.23 fF/um and 14 to 35 ohm/um on M2 to M7,
  against the platform's 0.15 to 0.19 fF/um and 12 to 46 ohm/um);
- the select registers get a BUFx8 each, fed from the net ahead of their leaf buffer's driver, and
  the ready register's leaf buffer is fed one tree level earlier.

It is a scratch build at ``THREADS=8 ALLOW_CONGESTION=1`` from synthesis, with the flow of commit
29333e3 and the tree stage's select and ready register changes and mean-arrival register offset of
commit b738561, but with the earlier balance of the tiles' clock groups (trunk and middle buffer
sizes, and delay buffers ahead of the middle buffer), on r29's routed tile with its views written again. Then ``signoff run
signoff/dcc_top.toml`` ran with r29's tile files and tile sign-off results in place. The own checks
were not run on this build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tree stage, the tiles' branch
     - target 304.5 ps (tile 5); tiles 1 and 3 and tiles 2 and 6 balanced with BUFx4 trunk and middle
       buffers, tile 7 with BUFx2 ones and a delay buffer; one buffer ahead of the register tree; after
       repair, tile registers 549 to 557 ps and top registers 542 ps on the estimate; setup TNS 0
   * - global route after the tree
     - overflow 17; tile registers 529 to 586 ps (spread 57 ps), top registers 567 ps
   * - repair on the global route
     - 639 buffers on 412 nets for slew, 786 cells resized (736 of them to another threshold voltage),
       251 hold buffers; setup -56.6 ps at ``scan_out[17]``, TNS -97.1 ps, hold +20.0 ps (r31: +1.7
       and +20.0 ps on the platform's values)
   * - detailed route
     - overflow 15 in the routing stage's own global route; 1 violation after 40 iterations, 55.9
       minutes of detailed routing (peak 22.3 GB)
   * - extracted, before the ECO
     - tile registers 575 (tile 0), 615 (1), 601 (2), 616 (3), 575 (4), 622 (5), 601 (6), 567 (7) ps,
       top registers 568 ps; setup -152.4 ps (r31: -243.8 ps), hold +8.7 ps
   * - ECO
     - 777 cells on a faster threshold voltage; setup -29.8 ps
   * - area
     - 67,525 um2 with the tiles

The fitted values brought the repaired global route's view of the paths into the tiles near the
extracted one: the worst setup before the ECO was -152.4 ps against r31's -243.8 ps, and after it
-29.8 ps against -57.4 ps. The branch's groups, balanced with small trunk and middle buffers on long
nets, spread 57 ps on the global route and 55 ps once extracted, and the top's registers ended about
30 ps before the tiles' mean.

The top's results in ``signoff``:

- slack: setup -29.8 ps at SS in func and bypass from ``u_input.beat0_select[1]`` to
  ``u_output.out_data[833]``, a path inside the top, 3 endpoints, -51.7 ps in all; output setup
  -12.5 ps from ``u_tile_5/scan_out[0]`` to ``scan_out[15]``, 2 endpoints. No path into a tile misses
  (r31: -57.4 ps, 20 endpoints into tiles 1 and 3).
- clocks: every item passes (the ready register's port skew and the select register's clock slew
  among them); the check fails only because the pending row for it is now stale.
- electrical: 100 pins over the 320 ps slew limit at SS (r31: 125), worst 577 ps at ``_08974_/A2``,
  an output stage gate at the far end of even group bus bit 126, which one BUFx6f drives to four tile
  pins and the gate, and 543 ps at ``group_bus_813_column0_spine_a/A``, at the foot of the odd bus's
  climb from the band over tile 3.
- routing: one spacing violation between ``in_data[263]``'s M2 via enclosure and the notch
  obstruction at (225.930, 190.467).
- ir: VDD 2.32%, VSS 3.02%, VDD_CMP 2.05% against 1.9%.
- drc passes (29 minutes).
- equiv, lvs, gatesim, mutants, power, levels and the rest pass; record fails because the setup slack
  and the cell area differ from the figures in ``runs/signoff.csv``, which only a release run records.
- summary: SIGNOFF FAIL, 23 checks passed; failed: clocks (the stale pending row), record; open:
  routing, ir, slack, electrical.

.. image:: img/r33_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

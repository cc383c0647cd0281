r34: the tiles' branch balanced at its root, north edge port buffers in the band, and a clock skew ECO (scratch build)
=====================================================================================================================

r33 balanced the tiles' clock groups with small trunk and middle buffers on long nets, and they
spread 57 ps on the global route and 55 ps once extracted. Its repaired global route left a scan
output at -8.3 ps and ten pins over the slew limit, most of them north edge ports: the ring and scan
outputs' port buffers sat beside their drivers in spine A, about 180 um from their pins, and
``scan_mode``, held by case analysis, had no port buffer at all.

This run adds to r33's changes:

- the tree stage balances each tile clock group by delay buffers beside the root, ahead of its trunk
  buffer, with BUFx16f trunk and middle buffers, and places the middle buffer halfway along the
  group's path; the top's registers aim 30 ps ahead of the tiles' on the estimate;
- the placement stage moves the 38 north edge output port buffers to the spine C band below their
  pins and gives ``scan_mode`` a repeater there;
- the ECO stage first shifts each tile clock group by threshold voltage alone, buffer by buffer from
  the root, while that raises the worse of its setup slacks into and out of its tiles and keeps 10 ps
  of boundary hold slack at FF (``clock_skew.tcl``), then makes its usual swaps.

It is a scratch build at ``THREADS=8 ALLOW_CONGESTION=1`` from synthesis with the flow of commit
a73329a, except the placement stage, which ran as of commit d22002e (commits 87e9db1 and af6fd91 only
gathered its band repeaters into one procedure since, with the same placement log on r33's global
placement apart from one count line), on the same tile files and views as r33. Its detailed route
shared the machine with r33's sign-off and r35's early stages and took 88 minutes. Then ``signoff run
signoff/dcc_top.toml`` and the own checks (``make -k signoff-scripts``) ran on it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - placement
     - 284 input repeaters, one for ``scan_mode``, 38 north edge port buffers moved to the band
   * - tree stage, the tiles' branch
     - target 299.1 ps (tile 5); tiles 1 and 3 with 2 delay buffers (BUFx16f), tiles 0 and 4 with 5
       (BUFx12f), tiles 2 and 6 with 2 (BUFx2), tile 7 with 3 (BUFx12f); no buffer ahead of the
       register tree; after repair, tile registers 550 to 556 ps and top registers 509 ps on the
       estimate
   * - global route after the tree
     - overflow 14; tile registers 531 to 598 ps (tile 5 the latest), top registers 519 ps
   * - repair on the global route
     - 639 buffers on 399 nets for slew, 1,432 cells resized (1,386 of them to another threshold
       voltage), 277 hold buffers; setup and hold TNS 0 on this route
   * - detailed route
     - overflow 8 in the routing stage's own global route; 2 violations after 40 iterations, both
       shorts at the notch corner, 87.9 minutes (peak 19.8 GB)
   * - extracted, before the ECO
     - tile registers 537 (tile 0), 547 (1), 548 (2), 548 (3), 536 (4), 575 (5), 547 (6), 529 (7) ps,
       top registers 536 ps; setup -188.6 ps into tiles 1 and 3, hold +7.3 ps
   * - ECO, clock skew
     - tiles 1 and 3: all six buffers to RVT, setup into them -188.6 to -150.1 ps, out of them +103.5
       to +59.6 ps; tile 5: three buffers to RVT, -70.9 to -41.3 ps at its worse side; tiles 2 and 6
       two buffers to SLVT, tile 7 two to RVT, tiles 0 and 4 unchanged (64.4 and 64.2 ps)
   * - ECO, swaps
     - 134 drivers for slew, then 1,282 and 12 cells on failing setup paths: 1,441 cells on a faster
       threshold voltage in all; setup -5.2 ps, hold +7.3 ps
   * - area
     - 67,536 um2 with the tiles

The branch's spread, estimate to extraction, fell from r33's 55 ps to 46 ps, and without tile 5 to
19 ps; tile 5's group, which sets the target, read 551 ps on the estimate, 598 ps on the global route
and 575 ps once extracted. The repaired global route again read no setup miss where extraction read
-188.6 ps, now on the odd group bus into tiles 1 and 3; the ECO's clock shift and swaps brought it to
-5.2 ps.

The top's results in ``signoff``:

- slack: setup -5.2 ps at SS in func and bypass from ``u_input.beat1_select[1]`` to
  ``u_output.hold_data[282]``, 3 endpoints, -9.8 ps in all, all on odd group bus bits that climb from
  the band to spine A over tile 3 (``u_tile_1/blk_data[369]`` among them at -0.1 ps); no output port
  misses (r33: -29.8 ps inside the top and -12.5 ps at ``scan_out[15]``); hold +7.3 ps at FF.
- clocks: the port skew of the select register ``u_input.beat0_select[1]`` misses at SS in func and
  bypass, 50.9 ps before the mean against 47.2 ps; the select registers are clocked a tree level
  early on purpose and are port registers too. Every other clock item passes.
- electrical: 62 pins over the 320 ps slew limit at SS (r33: 100), worst 532 ps at ``_09549_/A2``.
- routing and lvs: two shorts at the notch corner, VDD to ``in_data[931]`` on M3 at (225.556,
  189.270) and ``in_data[495]`` to ``in_data[893]`` on M4 at (225.804, 189.756), which lvs fails.
- ir: VDD 2.31%, VSS 3.27%, VDD_CMP 2.05% against 1.9%.
- drc passes (27 minutes).
- equiv, gatesim, mutants, power, levels and the rest pass; record fails on the setup slack and cell
  area, as in r33.
- summary: SIGNOFF FAIL, 22 checks passed; failed: lvs, record; open: routing, ir, slack, clocks,
  electrical.

The own checks (``make -k signoff-scripts`` on this build, with r29's tile files) end with status 2:

- clamp check 9 of 9, UPF check 6 of 6, power-off simulation 8 of 8, reset simulations 3 of 3 (tile)
  and 16 of 16 (top), scan shift 2 of 2 (tile) and 21 of 21 (top), SLVT share 3 of 3 (the top's own
  cells 7.1%, both levels 0.8%), clock levels 2 of 2 (SS latency 449.8 to 693.2 ps over both levels)
  and IR maps 2 of 2 pass;
- utilization fails at the top: spine C band 64.4% (r31: 64.1%) and control strip 80.9% against 61%;
  spine A holds 49.4%;
- flat timing passes 4 of 10 runs. Across the boundary the worst setup slack at SS is -23.0 ps into
  tile 1's ``blk_data[369]`` (top part 812.2 ps against its 540 ps budget; r31: -88.1 ps) and +10.2 ps
  out of tile 5's ``res_count[2]`` (r31: -1.9 ps), and -49.1 ps into tile 1 with the tile at FF and
  the top at SS; every boundary hold path meets (worst +2.7 ps at FF with the tile at SS, tile 5's
  ``blk_valid``). The worst setup slack, -84.4 ps at SS, is on ``scan_in[17]`` into tile 6, and the
  worst hold slack with the tile at FF, -12.1 ps, on ``in_data[523]``: both are port paths, whose
  reference flat timing takes from the register nearest the mean over both levels' registers, here
  one inside tile 6 at 606.8 ps, where the top's sign-off counts the top's registers alone. The
  runs that fail on budgets alone (FF func and bypass) fail on the top parts into tiles 1 and 3.
- Flat, the tiles' registers are clocked at 538.7 to 624.2 ps mean at SS: tiles 1 and 3 at 592 and
  593 ps and tile 5 at 624 ps after the ECO's clock shift moved them later, the others at 539 to
  542 ps.

.. image:: img/r34_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

r31: the top on tile views with wires, and the tiles' clock branch built again (scratch build)
==============================================================================================

Flat timing of r29 had found the registers of tiles 1 and 3 clocked about 160 ps after those of
tiles 0 and 4, and tile 5's ``res_count[1]`` missing setup by 148.6 ps, where the top's own sign-off
passed that path with 65 ps to spare. Two causes were traced on r29's files:

- The tile's timing views carried no wire delay. The views stage ran ``extract_parasitics`` and then
  ``write_timing_model``, but extraction alone fills only the extraction database; timing sees the
  wires once the SPEF is read back. Written again from r29's routed tile with the SPEF read, the slow
  view's clock-to-output of ``res_count[1]`` is 508.8 ps at the lightest load where it was 358.7 ps,
  the hold time of ``blk_data[441]`` 213.9 ps where it was 161.1 ps, its setup time -170.3 ps where it
  was -118.2 ps, and the insertion delay (mean of the rising and falling clock tree paths) 303 ps
  where it was 259 ps. A session of the old kind without wires failed the new annotation check, and
  the same session with the SPEF read passed it (31,107 loaded drivers without parasitics against
  none).
- The tree builder drove tiles 1, 3, 5 and 7 from one BUFx12f over 320 um of M6 and M7 (net
  ``clknet_1_0_0_clk``, 73 fF of wire), while its estimate gave that net 55 fF and 49 ps. Routed, the
  clock reached tile 1's pin 108 ps after tile 4's with 387 ps of slew.

This run builds the top again from its floorplan on the new views of r29's routed tile (the tile
itself is unchanged) and rebuilds the tiles' clock branch in the tree stage (``tile_clock.tcl`` as of
commit cab02ab: one size step at a time, with the delay buffer fault that commit 031e4ee mends). It
is a scratch build at ``THREADS=8 ALLOW_CONGESTION=1`` from commit cab02ab, then ``signoff run
signoff/dcc_top.toml`` with r29's tile files and tile sign-off results in place and the own checks
(``make -k signoff-scripts``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tree stage, the tiles' branch
     - five groups (tiles 1 and 3, 0 and 4, 2 and 6 in spine A, 5 and 7 each alone at the band);
       pins at 247.7 to 252.5 ps on the estimate; 3 buffers ahead of the register tree brought the
       top's registers from 475.2 to 551.9 ps against 548.5 ps at the tiles' registers; group 0 and 4's
       balance left six delay buffers without a load (the fault mended since)
   * - tree stage, after repair, estimate
     - setup and hold TNS 0; tile registers 546 to 550 ps, top registers 551 ps (SS)
   * - global route after the tree, after repair
     - overflow 3, then 5 in the routing stage's own global route (r30: 11 and 23); tile registers
       534 to 579 ps, top registers 599 ps; setup +1.7 ps, hold +20.0 ps after repair
   * - detailed route
     - 2 violations after 40 iterations, 59.5 minutes of detailed routing (peak 21.0 GB)
   * - extracted, before the ECO
     - tile registers 572 (tile 0), 613 (1), 587 (2), 614 (3), 572 (4), 598 (5), 587 (6), 580 (7) ps,
       top registers 624 ps (r29: 460 to 562 ps against 479 ps); setup -243.8 ps, hold +13.1 ps
   * - ECO
     - 1,954 cells on a faster threshold voltage; setup -57.4 ps, TNS -555 ps
   * - area
     - 67,464 um2 with the tiles

The tiles' spread after extraction fell from 102 ps (r29) to 42 ps, but the estimate of the tree
stage still missed it: the global route reads tiles 1 and 3 31 ps later than the estimate and tile 7
13 ps earlier, and extraction adds about 30 ps more to every tile and 25 ps to the top's registers.
The top's registers end 11 to 52 ps after the tiles', which costs the paths into the tiles.

The top's results in ``signoff``:

- slack: setup -57.4 ps at SS in func and bypass from ``u_input.beat1_select[1]`` to
  ``u_tile_1/blk_data[365]``, 20 endpoints, -555.4 ps in all, all on the odd group bus into tiles 1
  and 3; hold +13.1 ps at FF. On views without wires r30 had read -2.1 ps.
- clocks: fail. The port registers' skew misses at SS and TT by 10.8 ps: ``u_control.in_ready`` is
  clocked 58.0 ps after the mean against 47.2 ps, through a leaf buffer (``clkbuf_leaf_25_clk_regs``,
  104 ps) whose other loads lie in spine A, 90 um below it. The clock slew at
  ``u_input.beat0_select[1]`` reads 60.9 ps at TT against 60 ps; the select registers hang on the net
  ahead of their leaf buffer.
- electrical: 125 pins over the 320 ps slew limit at SS (r30: 141), worst 583 ps at
  ``group_bus_995_column1_spine_a/A``.
- routing: two spacing violations between notch port wires and the notch obstruction, M2 at
  ``in_data[235]`` (225.930, 228.735) and M4 at ``in_data[823]`` (225.906, 203.868).
- ir: VDD 2.41% (16.9 mV at ``group_bus__215___driver``), VSS 3.07% (21.5 mV at
  ``input471_repeater``), VDD_CMP 2.05% (14.4 mV at ``u_tile_6``).
- drc, lvs, equiv, gatesim, mutants, power, levels and the rest pass; record fails because the
  setup slack differs from the figure in ``runs/signoff.csv``, which only a release run records.
- summary: SIGNOFF FAIL, 23 checks passed; failed: clocks, record; open: routing, ir, slack,
  electrical.

The own checks (``make -k signoff-scripts`` on this build, with r29's tile files) end with status 2:

- clamp check 9 of 9, UPF check 6 of 6, power-off simulation 8 of 8, reset simulations 3 of 3 (tile)
  and 16 of 16 (top), scan shift 2 of 2 (tile) and 21 of 21 (top), SLVT share 3 of 3 (the top 5.1%),
  clock levels 2 of 2 and IR maps 2 of 2 pass;
- utilization fails at the top as in r29: spine C band 64.1% and control strip 80.9% against 61%;
- flat timing passes 4 of 10 runs. Setup misses by 88.1 ps at SS in func and bypass (r29: 197.9 ps)
  and by 113.0 ps with the tile at FF and the top at SS, all at ``u_tile_1/blk_data[292]``, where
  the top's part takes 876.3 ps against its 540 ps budget. Out of the tiles the worst setup slack is
  now -1.9 ps (tile 6's ``res_count[2]``, top part 659.0 ps; r29: -148.6 ps at tile 5). Every
  boundary hold path meets (worst +12.4 ps at FF, tile 4's ``res_data[438]``); the hold misses,
  -25.3 ps at SS and -29.4 ps at FF, lie on the block input ports, from ``in_data[951]`` to
  ``u_input.in_reg[951]``, and -66.6 ps with the tile at FF and the top at SS.
- Flat, the tiles' registers are clocked at 526.9 to 570.1 ps mean at SS (spread 43.2 ps; r29:
  485.7 to 651.2 ps) and the top's at 623.7 ps, 54 to 97 ps after them.

Two findings follow from the flat figures:

- The top balances the tiles with the view's insertion delay, the mean of its rising and falling
  maximum clock tree paths (303 ps at SS), which is the latest register's arrival. Flat, the mean
  arrival at a tile's registers lies about 258 ps after its pin (tile 0: 527.3 ps flat against a
  pin arrival of about 269 ps in the flow's extraction). The register tree's offset therefore put
  the top's registers about 45 ps late, which the paths into the tiles pay. The tile's own mean
  clock arrival, which is also the reference of its port budgets, is the figure to balance against.
- The constraints take the port budgets from the mean clock arrival at every register of the
  design. Flat timing reads the tiles' 45,784 registers in that mean, where the top's sign-off reads
  its own 3,166, so with the tiles clocked before the top the block input ports' reference moves
  earlier and their hold misses flat although the top's sign-off meets it by 13.1 ps.


.. image:: img/r31_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

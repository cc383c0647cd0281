r14: make signoff from a clean checkout, and the top's first routed layout and GDS
==================================================================================

``make signoff THREADS=8 ALLOW_CONGESTION=1`` was started at 09:03 in a fresh clone of 4436d55 with
an empty build folder. As in r12, the clone was fast-forwarded to later commits and make started
again in the same folder whenever a flow fault or a finding stopped it; the stamps redo each stage
whose inputs changed. The tile was rebuilt and signed off, and the top was taken through a bounded
detailed route, its ECO and GDS to a full ``signoff`` run.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Where it stopped
     - Why
   * - 1
     - 4436d55
     - the tile's ECO, once its route had ended (4,460 s)
     - the clone had been fast-forwarded while the tile routed, and make's recipe still named the
       ECO's apply script at its old path (f90fe15 shares it between the levels)
   * - 2
     - 36ce1cd
     - the top's detailed route, stopped by hand at 12:29 in iteration 2
     - iteration 0 left 42,927 violations (26 minutes, 19.0 GB peak) and iteration 1 39,105; at that
       rate the route would not end in the session
   * - 3
     - 3db9747, ``ROUTE_ITERATIONS=1``
     - the top's ECO, on a block input port over the slew limit
     - the slew swaps looked violators up as pins only; 065a583 takes ports too
   * - 4
     - 065a583, ``make final-top`` and then ``signoff run --record signoff/dcc_top.toml -j 12``
     - ran through
     - the top's sign-off was started by hand, since ``make signoff`` reruns the tile's sign-off
       (phony) a third time first

The tile
--------

Starts 2 and 3 rebuilt the tile's ECO (its scripts were shared with the top at f90fe15 and
extended later). Its ECO database came out the same each time, so its final files and views did
not change, and both sign-off runs ended in SIGNOFF PASS (25 passed). ``lock`` is not applicable in
a clone that has no locked files beside it.

The top
-------

The top's stages before routing repeat main-build pass 3 of r13 exactly: 1,491 hold cells in the
tree stage, setup +9.6 ps and hold +20.0 ps after the repair stage (650 more hold cells), and the
routing stage's global route with an overflow of 403, setup -238.9 ps and hold -3.6 ps. Start 3
routed with ``ROUTE_ITERATIONS=1``, which ran iterations 0 and 1: the same 42,927 and 39,105
violations as start 2, in 4,400 s for the whole stage.

.. image:: img/r14_top_route_markers.png
   :width: 600

The router's markers after iteration 1 (white) lie in spine A above columns 1 and 2, and few at the
tiles' pin edges. The report of iteration 1 (route_drc.rpt-1.rpt, which lists at most 10,000
violations of a kind, 32,081 in all) gives them by region:

.. code-block:: text

   spine A, column 1        19,036   M4 5,709  M3 4,155  M2 3,447  M5 2,072  M6 1,139
   spine A, column 2         9,163   M4 2,893  M3 1,846  M2 1,746  M5   732  M6   518
   spine A, column 1/2 gap   2,258
   tile 6, column 2 row 1      773   M7 298  M6 240  V6 186
   tile 0, column 1 row 0      387
   spine A, column 0           174
   within 0.5 um of a tile pin edge: 1,146 of 32,081

These are the parts of spine A whose cell density after the tree is 0.73 to 0.86 in 10 um bins
(r13, r15). The global
router counted them at 403 overflow, so its model of spine A's lower layers is far from what the
detailed router finds there.

ECO and final timing
--------------------

Extraction of the routed top put setup at -314.0 ps at SS and hold at -24.8 ps at FF (both on clk),
with 942 pins over the slew limit. The ECO stage swapped 305 slew drivers (818 pins left over the
limit; 434 times the driver was SLVT already) and then 2,918 cells on the worst setup paths in four rounds
of 500 endpoints (1,138, 928, 519 and 333). Setup improved to -214.6 ps. The 42 hold misses at FF
lie on no swapped cell, so none was reverted. The final stage's figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Setup at SS, clk
     - -214.58 ps, TNS -52,972 ps (final stage's own extraction)
   * - Hold at FF, clk
     - -24.81 ps, TNS -556 ps
   * - ring_clk
     - +998.9 ps setup at SS, +22.7 ps hold at FF
   * - Clock arrival at SS
     - top registers 507 ps, tile registers 467 to 546 ps (tiles 0 and 4 earliest, 2 and 6 latest)
   * - Area
     - 67,527 um2 with the tiles, 75% of the core
   * - GDS
     - build/dcc_top/final.gds, 120 MB, with the routed tile's GDS in each instance

Sign-off of the top
-------------------

``signoff run --record signoff/dcc_top.toml -j 12`` at 065a583 took 1,636 s and ended in SIGNOFF
FAIL: 19 checks passed, nine failed. Each miss stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage, mutants, goals
     - pass: 1.0 blocks per cycle, latency 19 cycles, bypass 3 cycles
   * - size, structure, equiv, rtl, macros, placement, grid, parasitics, corners, sdc,
       constrained, exceptions, power, levels
     - pass: 15,482 synthesized cells, 155.2 mW at the workload (each tile counted with its own
       13.54 mW), the tile's own sign-off found on this GDS and RTL
   * - crossings
     - fail (5 of 9): the power-good status leaves clk from ``u_control.u_sync_power.data_out``,
       which no entry named, and the static entry for ``pwr_cmp_good`` in shift matched nothing.
       d19597a names the register and drops that entry, and ``signoff run --only crossings`` on
       this run's files then passes (8 of 8)
   * - slack
     - fail: setup -214.6 ps at SS in func and bypass (1,485 endpoints, 53.0 ns in all), worst from
       ``u_input.beat1_select[1]`` to ``u_output.out_data[746]``; hold -24.8 ps at FF in func and
       shift (42 endpoints), worst from ``u_tile_0/res_data[494]`` to ``u_output.hold_data[494]``;
       output setup -2.6 ps at ``in_ready``
   * - electrical
     - fail: 818 pins over the slew limit at SS, worst 949 ps at the port buffer ``input876``: 276 at
       the block inputs' port buffers, whose nets the tree stage holds, 125 at the group bus
       repeaters, 120 at clamp inputs and the rest elsewhere on the detoured nets; 3 pins over the
       capacitance limit
   * - clocks
     - fail: 89 of 2,081 port registers more than 47.2 ps from the mean arrival at SS (74.8 ps at
       ``u_input.in_reg[1023]``), and 6 clock pins of ``IN_REG`` at 108 ps slew at TT (limit 60)
   * - routing
     - fail (4 of 41): 9,469 shorts and 37 rule items; no net open
   * - drc
     - fail (3 of 21): 18 rules, the most M4 horizontal spacing (2,364), V6 spacing (2,208), M4 bends
       (978), M5 spacing (916), M4 vertical spacing (780) and V4 spacing (772); the GDS holds every
       wire, via and cell of the database
   * - lvs
     - fail (6 of 7): 759 shorts, among them VDD, VDD_CMP and VSS; no net open
   * - ir
     - fail, and not meaningful while the supplies are shorted: VDD 9.2%, VSS 120.6%, VDD_CMP 3.4%
   * - gatesim
     - fail (0 of 22): in every run on the synthesized and the final netlist, from every random and
       the all-ones start, the tile model's store assertion ``raw_low_store`` fires at time 0, before
       the tile's reset has been applied

The figures went to runs/signoff.csv (``--record``); the tile's rows there did not change.

Own checks on the final files
-----------------------------

``make -k own-checks CHECK_THREADS=2`` on the final netlists and databases passed every check:

.. code-block:: text

   clamp_check      9 passed   4,144 clamps on clamp_pass
   power_off        8 passed   306 results against the model, 60 blocks bypassed with PD_CMP off
   reset_xsim       3 passed (tile), 16 passed (top)
   scan_shift       2 passed (tile), 21 passed (top, every tile output unknown)
   slvt_share       3 passed   top 17.7% of its own 25,739 cells, both levels 1.8%
   utilization      1 passed (tile), 3 passed (top, on the placed databases)
   upf_check        6 passed

Flat timing
-----------

``make flat-timing`` timed both final netlists with both levels' SPEF in sta, each mode at SS and
FF and func with either rail at the other's corner (build/verify_timing/flat_timing.txt):

.. code-block:: text

   SS func     setup -255.6 ps (TNS -45.1 ns)   hold -32.3 ps
   SS bypass   setup -255.6 ps (TNS -42.0 ns)   hold -32.3 ps
   SS shift    setup +5,864.6 ps                hold +51.2 ps
   FF func     setup +35.4 ps                   hold -90.3 ps (TNS -59.6 ns)
   FF bypass   setup +35.4 ps                   hold -90.3 ps
   FF shift    setup +6,212.9 ps                hold -7.1 ps
   SS func, tile rail fast    setup -255.6 ps   hold -5.0 ps
   SS func, top rail fast     setup -255.6 ps   hold -32.3 ps
   FF func, tile rail slow    setup -1.0 ps     hold -122.3 ps (TNS -96.1 ns)
   FF func, top rail slow     setup +35.4 ps    hold -90.3 ps

Its verdict is 1 passed (SS shift) and 9 failed; the rail runs derate one level's cells by 1.23,
one rail at 0.63 V against the other at 0.77 V.

Across the boundary at SS, the top's part of the paths into tiles 1 and 3 (the odd group bus to
column 0) reaches 904 to 910 ps and out of tiles 2 and 6 (``res_count``) 877 ps, against the top's
budget of 540 ps. The worst hold at FF runs from ``u_input.in_reg[498]`` into tile 6's and tile 2's
``beat_data[498]``: those tiles' registers are clocked at a mean of 432 and 435 ps at FF, tiles 0 and
4 at 327 and 330 ps, and the others at 368 to 393 ps. The top's own report, which adds each tile's
view insertion delay to its clock pin, puts the same tiles at 288 to 367 ps, so the tree neither
balances the tiles against each other nor matches the tiles' insertion in place.

Clock levels and IR maps
------------------------

``make clock-levels`` (2 passed; it measures and does not judge) gives the insertion delay of clk
at each group's registers, flat:

.. code-block:: text

   Group       Registers   SS min   SS max  SS mean   FF min   FF max  FF mean
   top              3166    403.6    620.0    507.1    249.9    387.7    317.1
   u_tile_0         5723    427.7    580.5    515.5    274.5    381.4    327.2
   u_tile_2         5723    537.4    707.2    633.6    371.8    493.7    431.8
   u_tile_6         5723    540.1    710.4    636.6    374.2    496.7    434.5
   all                 -    403.6    710.4        -    249.9    496.7        -

``make ir-maps`` drew the drop maps of VDD and VDD_CMP from the sign-off run's results with the bump
map (2 passed: the maps exist). Their figures, 9.2% on VDD and 3.4% on VDD_CMP, come from a layout
whose supplies are shorted to each other and to signals, so they judge nothing yet.

Findings
--------

- **Spine A above columns 1 and 2 does not route.** Iterations 0 and 1 left 42,927 and 39,105
  violations however the global route's overflow changed (1,561 in r12, 403 here), so the detailed
  router meets the cell density and pin count there, which the global router's model does not show.
  r15 shows half of the relief, by spreading the output stage over columns 0 and 1.
- **The block inputs need a buffer at their notch pins.** Holding those nets moved the hold
  buffers out of the spine C band, but a buffer at the pin end is also the net's repeater: without
  it, 276 port buffers miss the slew limit, the worst by 629 ps. The band below the notch needs room
  for about one buffer per input, beside the odd bus's repeaters. The other 542 slew misses lie on
  nets that the unfinished route detours.
- **The store assertions need to hold from a random start.** Gate-level simulation stops at time
  0 in the tile model, before reset.
- **The top's tree leaves 108 ps between the tiles' registers at FF** in flat timing, and the
  views' insertion delay falls 39 to 67 ps short of each tile's insertion in place.

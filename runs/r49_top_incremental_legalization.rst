r49: the top repaired in the router's session with incremental legalization: 5 slew pins, setup met by 0.12 ps
=============================================================================================================

r49 ran the top's flow of d8fe1ec from r47's tree (``cts.odb`` unchanged), on r45's tile, with
``ALLOW_CONGESTION=1``: the repair stage at 12 threads and its detailed route at 14, each in a
build folder of its own, outside make; their results were then put in the checkout's build folder
with make's own stamps for the committed scripts, and ``make THREADS=12 ALLOW_CONGESTION=1
final-top`` ran the ECO, final and GDS stages. Against r48, the repair stage legalizes only the
cells that repair adds or resizes (``detailed_placement -incremental``), flips every cell to its
row's orientation after it, repairs slew once more after setup and hold, and reports before the
guides are read back; cells are no longer mirrored there.

A first trial of this flow stopped in its closing supply check with 142 cells whose supply pins lay
on the other rail (``[WARNING PSM-0039] Unconnected instance hold4648/VSS``): incremental
legalization had moved them to another row and left their orientation. The stage now flips them
(``flip_to_rows``), which was seen to flip 0 cells of r47's repaired database and 5 cells turned on
purpose, and r49 flipped 44, 27 and 0 cells after its three legalizations.

.. list-table::
   :header-rows: 1

   * - Step
     - r48
     - r49
   * - global route after the tree
     - overflow 15
     - overflow 15 (the same route)
   * - first ``repair_design``
     - 513 buffers on 326 nets
     - 513 buffers on 326 nets
   * - legalization, then incremental route
     - 15,093 nets routed again; overflow 21
     - 963 cells placed, 1,612 nets routed again; overflow 29
   * - setup and hold repair
     - setup -16.9 ps left; hold +19.65 ps, no buffer
     - setup +20.7 ps (4 endpoints inside the 40 ps margin), 625 cells resized and 12 buffers;
       hold +0.50 ps with 4 buffers, inside its 20 ps margin (``RSZ-0064``)
   * - legalization, route, second ``repair_design``, legalization, route
     - (full legalization and mirroring: 14,518 nets routed again; overflow 10)
     - 1,046 nets routed again (overflow 44); 12 buffers on 13 slew nets; 27 nets routed again
       (overflow 50)
   * - repaired global route, before the guides are read back
     - not reported (GRT-0008)
     - setup -6.15 ps, hold +2.68 ps, 3 pins over the slew limit; stage 3,232 s
   * - detailed route
     - 13,099 ... 0 violations after the eighth iteration (79 minutes)
     - 13,517, 3,147, 3,149, 495, 117, 15, 10, 6, 6, then none after the ninth iteration (66
       minutes at 14 threads)
   * - extracted, before the ECO (flow's report)
     - setup -67.8 ps, hold +13.37 ps, 79 slew pins
     - setup -38.0 ps, hold +16.68 ps, 37 slew pins
   * - threshold voltage ECO (flow's report)
     - 201 cells; setup -0.19 ps, hold +13.37 ps, 53 slew pins
     - 112 cells (35 slew drivers, 53 setup cells); setup +0.12 ps
       (``u_output.hold_data[249]``), hold +16.68 ps, 5 slew pins at SS

The five pins left over the slew limit at SS after the ECO are ``group_bus_641_column1/A``
(361.4 ps), ``input233/A`` (335.0 ps), ``_10530_/A1`` (327.9 ps), ``_09342_/A2`` (327.6 ps) and
``group_bus_648_column1/A`` (324.6 ps), where r47 left 70, worst 542.1 ps. Setup is met by only
0.12 ps on the flow's report. The hold repair on the global route left +0.50 ps against its 20 ps
margin, which the routed top reads as +16.68 ps.

.. image:: img/r49_top_routed.png
   :width: 600

The picture is the routed top of this run after its ECO, drawn by ``make images-top-routed
IMAGE_STAGE=final``.

Sign-off
--------

``signoff run --record signoff/dcc_top.toml -j 14`` ran on the final files. Of its checks, slack
passed (45 of 45 items, setup and hold at every corner and mode), and so did routing, ir, clocks,
crossings, equiv, rtl, bench, gatesim, coverage, lvs, mutants, power, sdc, constrained,
exceptions, parasitics, corners, macros, grid, structure, design, size, placement and lock.
electrical is open on its pending row: 5 pins over the slew limit at SS and 1 at TT and at FF in
each mode, worst ``group_bus_641_column1/A`` at 361.4 ps (SS). drc passed (3 of 3, 41 minutes), and the run reads SIGNOFF OPEN with 28 checks passed.

The own checks ran on this run's final files (``make -k -j2 own-checks``): the clamp check, the UPF
check, the power-off simulation, the reset and scan shift simulations of both levels, the SLVT share
(2.6% of the top's cells, 0.4% of both levels) and the utilization check pass. The flat timing and
clock level scripts were started on them afterwards; the IR maps were not run.

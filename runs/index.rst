Runs
====

Each run that decided something has a record. Timing is at SS, 0.63 V, 100 C against the 0.943 ns
period, with placement parasitics unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Sources
     - Outcome
   * - `r01 <r01_tile_synthesis.rst>`_
     - tile
     - synthesis
     - +52 (no wires)
     - 0
     - -20
     - n/a
     - n/a
     - 4,250
     - tile RTL before c84c701
     - RAW_BUFFERS stays at 2
   * - `r02 <r02_tile_place.rst>`_
     - tile
     - global route
     - -13
     - -486
     - not judged
     - 0
     - not run
     - 4,747
     - tile RTL before c84c701
     - tile floorplan accepted
   * - `r03 <r03_top_global_route.rst>`_
     - top
     - global route (failed)
     - -1,642
     - -1,735,909
     - not judged
     - 493,526
     - not run
     - 69,594 (with tiles)
     - c84c701
     - floorplan not accepted
   * - `r04 <r04_tile_place.rst>`_
     - tile
     - global route
     - +100
     - 0
     - not judged
     - 0
     - not run
     - 4,548
     - c48dd39
     - tile timing met at placement
   * - `r05 <r05_top_global_route.rst>`_
     - top
     - global route (failed)
     - -426
     - -245,800
     - not judged
     - 131,086
     - not run
     - not recorded
     - 9703388
     - floorplan not accepted, overflow local to column 1
   * - `r06 <r06_tile_cts_route.rst>`_
     - tile
     - detailed route (unfinished)
     - -228 (global routes)
     - -5,947
     - -1.3 (FF)
     - 0
     - 8,334 router markers after iteration 1
     - 5,206
     - 7f6212c
     - hold repair to fix before routing again (r10)
   * - `r07 <r07_top_route.rst>`_
     - top
     - clock tree (global route failed)
     - +9.0 (after the tree)
     - 0
     - +17.3 (FF)
     - 11,831 (not a true count, see r08)
     - not run
     - 67,466 (with tiles)
     - 144ca7e
     - outputs under column 1, bit-sliced bus cells, odd bus through spine C
   * - `r08 <r08_top_global_route.rst>`_
     - top
     - global route (failed)
     - +21.5 (placed)
     - not judged
     - not judged
     - 6,365
     - not run
     - 67,466 (with tiles)
     - e3fa17c
     - region adjustment dropped; floorplan not accepted
   * - `r10 <r10_tile_route_signoff.rst>`_
     - tile
     - GDS, full sign-off
     - +8.8 (extracted)
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 4,891
     - 76807ae, and 570d43b for the RTL assertion
     - SIGNOFF PASS in func and shift
   * - `r11 <r11_top_tile_capacity.rst>`_
     - top
     - global route (failed)
     - +21.5 (placed)
     - not judged
     - not judged
     - 82
     - not run
     - 67,466 (with tiles)
     - placement of 5612a61, stage of 4c42500 with 30 rounds
     - tile typed PAD for the global router; floorplan not accepted
   * - `r12 <r12_make_signoff.rst>`_
     - both
     - tile: GDS and SIGNOFF PASS; top: detailed route, stopped in iteration 2
     - tile +8.8 (extracted); top -486.7 (global route)
     - top -233,279
     - tile +1.6 (FF); top -22.4 (FF, global route)
     - 1,561 (top, after its tree)
     - tile 0; top 38,168 after iteration 1
     - 67,466 (top with tiles)
     - clean clone of 5612a61, taken to 4df047a
     - tile rebuilt byte for byte from a clean checkout; top run stopped in detailed route
   * - `r13 <r13_top_hold_repair.rst>`_
     - top
     - routing stage's global route (three passes)
     - -238.9 (global route, pass 3)
     - -21,373
     - -3.6 (FF, global route)
     - 403 (after the tree and repair)
     - not run
     - 67,527 (with tiles)
     - c64392c to a5a8684
     - repair stage on the saved global route; hold buffers out of the spine C band; delay cells
       for hold
   * - `r14 <r14_top_first_route.rst>`_
     - both
     - tile: GDS and SIGNOFF PASS; top: GDS and SIGNOFF FAIL (detailed route stopped after iteration 1)
     - tile +8.8; top -214.6 (extracted)
     - top -52,972
     - tile +1.6 (FF); top -24.8 (FF)
     - 403 (top, after its tree and repair)
     - tile 0; top 39,105 router violations, 9,469 shorts in signoff
     - 67,527 (top with tiles)
     - clean clone of 4436d55, taken to 065a583
     - the top's first GDS and full sign-off run; spine A above columns 1 and 2 does not route
   * - `r15 <r15_top_output_pins_probe.rst>`_
     - top
     - global route (probe, scratch build)
     - +10.7 (placed)
     - 0
     - not judged
     - 252 (ten rounds)
     - not run
     - not measured
     - 3db9747 with output pins under columns 0 and 1
     - column 1's overflow gone, column 2's west end left; not taken into the flow
   * - `r16 <r16_top_floorplan_spread.rst>`_
     - top
     - detailed route, stopped in iteration 2 (scratch build)
     - +15.9 (placed); -301.6 (routing stage's global route)
     - -53,147 (global route)
     - +20.0 (FF, repair)
     - 0 (floorplan, 30 rounds); 110 (after the tree and repair)
     - 27,881 router violations after iteration 1
     - 67,592 (with tiles)
     - 6e66512
     - output stage over column 0, ``IN_REG`` over the column 1/2 channel's foot; floorplan
       accepted, spine A above column 1 does not route
   * - `r17 <r17_tile_assertion_guard.rst>`_
     - tile
     - views (clean clone)
     - -47.5 (after the ECO)
     - -70.2
     - +1.7 (FF)
     - not run
     - 0
     - 4,934
     - ffb4629
     - store assertion guard moves the tile's synthesis; taken back at 0d45e62
   * - `r18 <r18_top_spine_layers.rst>`_
     - top
     - detailed route, iterations 0 and 1 (scratch build)
     - -28.5 (repair); -218.2 (routing stage's global route)
     - -21,776 (global route)
     - met (FF, repair)
     - 1,571 (after the tree); 3,302 (after repair)
     - 16,575 router violations after iteration 1
     - 67,633 (with tiles)
     - 5b75e4c with the spine A layer adjustment of the next commit
     - half of M2 and M4 in spine A for the global router; spine A's violations fall by two thirds,
       M7 over tiles 0 and 4 crowds
   * - `r19 <r19_tile_guard_outside_synthesis.rst>`_
     - tile
     - synthesis, sign-off
     - +8.8 (extracted)
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 4,891 (cells)
     - guarded tile RTL on the r10 layout
     - store assertion guard outside synthesis; netlist unchanged, tile SIGNOFF PASS
   * - `r20 <r20_top_driver_buffers.rst>`_
     - top
     - GDS (scratch build)
     - -112.5 (extracted, after the ECO)
     - not read
     - -51.6 (FF)
     - 1 (after the tree); 14 (after repair)
     - 2 router violations after 40 iterations
     - 67,346 (with tiles, repair)
     - 9df953d with the driver buffers of the next commit
     - a BUFx6f beside each weak driver of a long net; the top routes in detail, timing open
   * - `r21 <r21_top_grid_tree_fixes.rst>`_
     - top
     - sign-off (main build)
     - -63.7 (extracted, after the ECO)
     - -845
     - +11.3 (FF)
     - 11 (after the tree); 8 (after repair)
     - 2 router violations after 40 iterations; drc passes
     - 67,342 (with tiles)
     - f07728b
     - grid halo, V6 cut pitch, leaf spans, select trees, 40 ps repair margin; 21 sign-off checks
       pass, setup, slew, IR drop and routing open
   * - `r22 <r22_top_register_driver_buffers.rst>`_
     - top
     - GDS (scratch build, no sign-off)
     - -52.5 (extracted, after the ECO)
     - not read
     - +1.2 (FF)
     - 15 (after the tree); 13 (after repair)
     - 0 router violations
     - not read
     - 1c1721f with the register driver buffers of the next commit
     - x1 registers get a driver buffer too; clean detailed route, setup -52.5 ps, slew worse
   * - `r23 <r23_top_input_repeaters.rst>`_
     - top
     - sign-off (scratch build)
     - -25.9 (extracted, after the ECO)
     - -29.5
     - +12.0 (FF)
     - 12 (after the tree); 8 (after repair)
     - 1 router violation; drc passes
     - 67,393 (with tiles)
     - the commit that adds this record
     - input repeaters, spine A repeaters of the odd bus, fence members, early select registers; 25
       sign-off checks pass, setup -25.9 ps, 76 slew pins, IR drop and one routing violation open
   * - `r24 <r24_top_dense_power_plan.rst>`_
     - top
     - sign-off (scratch build)
     - +0.7 (extracted, after the ECO)
     - 0
     - +14.7 (FF)
     - 7 (after the tree); 14 (after repair)
     - 1 router violation; drc fails (V8.AUX.1)
     - 67,406 (with tiles)
     - cfa7ea6 (branch dense-power-plan)
     - denser power plan; setup and hold met, IR drop 2.30% VDD, 3.24% VSS, 2.05% VDD_CMP, 140 slew
       pins
   * - `r25 <r25_top_dense_plan_fixes.rst>`_
     - top
     - sign-off (scratch build)
     - -25.0 (extracted, after the ECO)
     - -25.0
     - +16.8 (FF)
     - 9 (after the tree); 15 (after repair)
     - 0 router violations; drc fails (V8.AUX.1)
     - 67,401 (with tiles)
     - 248d655 (branch dense-power-plan)
     - reset synchronizer driver buffer, north edge input repeaters; clean route, setup misses only
       on in_ready, port skew 0.4 ps over, IR drop 2.29% VDD, 3.61% VSS, 2.05% VDD_CMP
   * - `r27 <r27_top_sliver_vias_spread_repeaters.rst>`_
     - top
     - sign-off (scratch build)
     - -58.8 (extracted, after the ECO)
     - -210.1
     - +14.3 (FF)
     - 39 (after the tree); 14 (after repair)
     - 1 router violation; drc passes
     - 67,402 (with tiles)
     - 877d1b5 (branch dense-power-plan)
     - sliver vias removed, input repeaters spread; IR drop 2.28% VDD, 2.39% VSS, setup worse, so the
       main flow keeps r25's repeaters
   * - `r28 <r28_make_signoff_clean_clone.rst>`_
     - both
     - sign-off (make signoff, clean clone)
     - -15.0 (extracted, after the ECO)
     - -26.9
     - +9.0 (FF)
     - 10 (after the tree); 15 (after repair)
     - 2 router violations; drc passes
     - 67,396 (with tiles)
     - ef7542c
     - tile signed off; top 22 checks pass, routing, slack, clocks, slew and IR drop open; top
       utilization fails and stops make before flat timing
   * - `r29 <r29_make_signoff_every_check.rst>`_
     - both
     - sign-off (make signoff, clean clone, every own check)
     - -9.2 (extracted, after the ECO)
     - -9.2
     - +13.6 (FF)
     - 15 (after the tree); 12 (after repair)
     - 1 router violation; drc passes
     - 67,403 (with tiles)
     - 1603c68
     - tile signed off; top 23 checks pass, routing, slack, slew and IR drop open, clocks pass; flat
       timing -197.9 ps setup, -48.0 ps hold; top utilization fails
   * - `r30 <r30_top_in_ready_at_notch.rst>`_
     - top
     - sign-off (scratch build on r29's tile)
     - -2.1 (extracted, after the ECO)
     - -3.3
     - +13.9 (FF)
     - 11 (after the tree); 23 (after repair)
     - 1 router violation; drc passes
     - 67,416 (with tiles)
     - working tree after 53f413e
     - in_ready's cells below its pin: in_ready meets (+132 ps); setup misses by 2.1 ps into tile 3;
       the main flow takes the move
   * - `r31 <r31_top_views_with_wires_tile_clock.rst>`_
     - top
     - sign-off (scratch build on r29's tile, its views written again with wires)
     - -57.4 (extracted, after the ECO)
     - -555.4
     - +13.1 (FF)
     - 3 (after the tree); 5 (routing stage)
     - 2 router violations; drc passes
     - 67,464 (with tiles)
     - cab02ab
     - views with wires and the tiles' clock branch built again: the tiles' clock spread falls from
       102 to 42 ps; setup misses by 57.4 ps into tiles 1 and 3; the in_ready register misses port
       skew
   * - `r32 <r32_top_tile_clock_global_route_balance.rst>`_
     - top
     - sign-off (scratch build, as r31)
     - -86.5 (extracted, after the ECO)
     - -626.6
     - +16.0 (FF)
     - 5 (after the tree); 11 (routing stage)
     - 1 short and 2 spacing violations; lvs fails on the short
     - 67,431 (with tiles)
     - c2478f2
     - the tiles' clock branch balanced again by size on the global route: the extracted spread
       grows to 50 ps and setup to -86.5 ps, so the flow drops that step
   * - `r33 <r33_top_mean_arrival_fitted_rc.rst>`_
     - top
     - sign-off (scratch build)
     - -29.8 (extracted, after the ECO)
     - -51.7
     - +8.7 (FF)
     - 17 (after the tree); 15 (routing stage)
     - 1 spacing violation at the notch
     - 67,525 (with tiles)
     - b738561
     - the tree balanced on the tile's mean register arrival, wires estimated with fitted values:
       the extracted miss before the ECO falls from -243.8 to -152.4 ps
   * - `r34 <r34_top_branch_at_root_clock_skew_eco.rst>`_
     - top
     - sign-off (scratch build)
     - -5.2 (extracted, after the ECO)
     - -9.8
     - +7.3 (FF)
     - 14 (after the tree); 8 (routing stage)
     - 2 shorts at the notch corner; lvs fails on them
     - 67,536 (with tiles)
     - a73329a
     - the tiles' groups balanced by delay buffers at the root and shifted by threshold voltage in
       the ECO; a select register 3.7 ps over the port skew limit
   * - `r35 <r35_top_notch_strip_slew_margin.rst>`_
     - top
     - detailed route (scratch build, stopped)
     - +19.6 (repaired global route)
     - 0
     - n/a
     - 9 (after the tree)
     - 2,446 violations after 9 iterations
     - 67,776 (with tiles)
     - 68853f8
     - 20% slew margin on the repair doubled its buffers and stalled the detailed route in spine A,
       so the margin is out again
   * - `r36 <r36_make_signoff_notch_strip.rst>`_
     - both
     - make signoff from a clean clone (release run)
     - +0.014 (top, ``signoff``)
     - 0
     - +14.9 (FF)
     - 14 (after the tree); 14 (routing stage)
     - 0 violations after 13 iterations; drc passes
     - 67,371 (with tiles, after the tree)
     - b097eb4
     - tile SIGNOFF PASS; the top's routing, lvs, slack and clocks pass, ir and electrical stay open
       (66 slew misses, VSS 3.25%)
   * - `r37 <r37_top_drive6_ors_north_inputs_select_guard.rst>`_
     - top
     - sign-off (scratch build)
     - -40.4 (top, ``signoff``)
     - -40.4
     - +9.8 (FF)
     - 3 (after the tree); 20 (routing stage)
     - 6 M2 spacing violations at tile 4's west edge
     - 67,455 (with tiles, after the tree)
     - c954f9d
     - drive-6 result ORs and the select register guard work; north edge input buffers in the band
       miss setup on scan_in[9] and add slew misses, so the flow takes that back in part
   * - `r38 <r38_top_region_sizing_global_route.rst>`_
     - top
     - global route (two scratch trials)
     - 0 (repaired global route, TNS)
     - 0
     - 0 (TNS)
     - 18 and 21 (after the tree)
     - n/a
     - n/a
     - 5447d3b
     - the band and the control strip sized with allowances meet the utilization check at placement
       (54.7% and 52.5%)
   * - `r39 <r39_top_region_sizing_signoff.rst>`_
     - top
     - sign-off (scratch build)
     - +0.4 (top, ``signoff``)
     - 0
     - -15.8 (FF, 3 endpoints)
     - 7 (after the tree); 18 (routing stage)
     - 3 spacing violations (notch corner, tile 6's edge)
     - 67,441 (with tiles, after the tree)
     - 8e22ab7
     - the placement stage lost scan_out[1] (fixed in 6596949); the IR probe that matched sign-off led
       to the grid of e037b75; slew misses are wire-limited
   * - `r40 <r40_top_grid_signoff.rst>`_
     - top
     - sign-off (scratch build)
     - -24.9 (top, ``signoff``)
     - -42.8
     - not kept in the notes
     - 37 (after the tree); 48 (routing stage)
     - 16 (notch corner) and 2 M2 spacing at tile 4's edge
     - 3,667 (top cells, ``signoff``)
     - e640795
     - the grid's drop meets 1.9% on every net (1.65%, 1.80%, 1.70%); the notch corner's stripe pair
       left shorts there (left out of spine C since); the clamp enable's upper tree nets are the worst
       slews
   * - `r41 <r41_top_corner_clamp_tree_tile5_clock.rst>`_
     - both
     - sign-off (both levels from an empty build folder)
     - +0.17 (top, ``signoff``); -24.9 flat
     - 0 (top)
     - +6.9 (FF)
     - 42 (after the tree); 45 (routing stage)
     - 3 M2 spacing at tiles 4 and 6
     - 3,665 (top cells, ``signoff``)
     - 059d61d
     - the tile passes again; the top meets timing and routes the notch corner clean; 75 slew misses,
       VDD 1.98% where the block input repeaters crowd the notch corner; a slew-only metal ECO left 81
   * - `r42 <r42_make_signoff_release.rst>`_
     - both
     - release (``make signoff`` from a clean clone of 577c833)
     - -2.35 (top output, ``signoff``); -44.0 flat
     - -2.4 (top)
     - -11.0 (FF, 66 endpoints)
     - 15 (after the tree); 43 (routing stage)
     - 2 M2 spacing at tile 4, 1 M4 at the notch corner
     - 3,628 (top cells, ``signoff``)
     - 577c833
     - the tile signs off from a clean clone as in r41; the top on r41's flow misses hold into tile 6
       and a scan output's setup by a few ps, VDD at the notch corner 1.99% again; routes and timing
       vary between two runs of one flow
   * - `r43 <r43_top_input_repeaters_split.rst>`_
     - top
     - sign-off (r41's tile and global placement)
     - -125.5 (top, ``signoff``); -125.5 flat
     - -544.4 (top)
     - +9.7 (FF)
     - 37 (after the tree); 53 (routing stage)
     - 1 M2 spacing at tile 6
     - 3,647 (top cells, ``signoff``)
     - c043890
     - the block input repeaters split off the notch corner: the drop meets the limit on every net
       (1.66%, 1.80%, 1.70%); an odd group bus net laid 56 um along the band on M2 misses setup, and
       the ready register's clock feed, routed over tile 6, breaks the port skew limit
   * - `r44 <r44_top_ready_port_skew_eco.rst>`_
     - top
     - sign-off (r43's routed database, ECO again)
     - -125.5 (top, ``signoff``); -125.5 flat
     - -544.4 (top)
     - +9.7 (FF)
     - as r43
     - 1 M2 spacing at tile 6
     - 3,647 (top cells, ``signoff``)
     - b2660ad
     - the ECO's ready register step (two buffers to SLVT) clears the port skew miss: clocks pass; the
       rest as in r43
   * - `r45 <r45_top_reset_status_mend.rst>`_
     - both
     - sign-off (top SIGNOFF OPEN, 26 checks pass)
     - tile +8.809 (``signoff``); top +1.24 (after the ECO)
     - 0 (top, after the ECO)
     - tile +1.572 (FF); top -12.54 (FF, 39 endpoints, after the ECO)
     - 12 (after the tree); 7 (routing stage)
     - 4 M2 spacing at tile 4
     - n/a
     - fd95df0
     - the synchronized core reset and STATUS qualifier: the tile repeats r10 and signs off with the new
       testbench; the top meets setup and has 43 slew misses after the ECO, but misses hold inside the
       top by 12.5 ps and leaves 4 spacing violations at tile 4
   * - `r46 <r46_top_tile_edge_strip.rst>`_
     - top
     - detailed route; threshold voltage ECO on a copy
     - +2.07 (after the ECO, flow's report)
     - not recorded
     - +12.98 (FF, after the ECO)
     - 10 (after the tree); 8 (routing stage)
     - 4 M2 (spacing and short) at tiles 2 and 6
     - n/a
     - 5b61064
     - strips at the west line ends do not keep the router off them; r45's hold miss traced to a clock
       net that the routing stage's global route detoured; a metal ECO trial on r45 stopped with
       DRT-1231
   * - `r47 <r47_top_tile_margins_closed.rst>`_
     - top
     - sign-off (top SIGNOFF OPEN, 28 checks pass)
     - +9.56 (after the ECO, flow's report; ``signoff`` slack passes)
     - not recorded
     - +14.71 (FF, after the ECO, flow's report)
     - 15 (after the tree); 19 (routing stage)
     - 0
     - n/a
     - 40e6aab
     - the closed side margins route the top clean; slack, routing and drc pass ``signoff``; 70 slew
       misses leave electrical open
   * - `r48 <r48_top_repair_in_route_session.rst>`_
     - top
     - threshold voltage ECO and GDS (``signoff`` not run)
     - -0.19 (after the ECO, flow's report)
     - not recorded
     - +13.37 (FF, after the ECO, flow's report)
     - 15 (after the tree); 10 (after repair)
     - 0
     - n/a
     - 1775734
     - repair in the global router's session; two full legalizations route half the nets again,
       and 53 slew misses and a 0.19 ps setup miss stay
   * - `r49 <r49_top_incremental_legalization.rst>`_
     - top
     - sign-off (top SIGNOFF OPEN, 28 checks pass; electrical open on 5 slew pins)
     - +0.12 (after the ECO, flow's report)
     - not recorded
     - +16.68 (FF, after the ECO, flow's report)
     - 15 (after the tree); 50 (after repair)
     - 0
     - n/a
     - d8fe1ec
     - incremental legalization keeps all but about 1,600 nets on their first routes; 5 slew pins
       left after the ECO, against 70 in r47

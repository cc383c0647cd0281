r41: both levels rebuilt from an empty build folder; the top meets timing, routes clean at the notch corner, and misses slew, one corner's drop and three spacing rules
=========================================================================================================================================================================

r41 rebuilt both levels from an empty build folder at ``THREADS=8`` and ``ALLOW_CONGESTION=1`` in
the checkout's own build folder, not a clean clone, and ran ``signoff`` on both. The tile was built
at 91abbdb (``make views-tile final-tile``), whose tile flow later commits leave unchanged. The top
was synthesized at 91abbdb, whose top RTL is unchanged too, and placed with the flow of 2afec28:

- the grid leaves the M5 stripe pair nearest the notch's west edge out of spine C (r40's 16 shorts
  and spacing violations at the notch corner lay on that pair's stacks);
- the clamp enable's upper tree levels are split by location into groups of 6 (r40's worst slews
  were the inputs of its second-level buffers, 677 ps);
- in the odd group bus driver's own column, the spine A repeater hangs on the driver's net.

Its first tree clocked tile 5's registers 700 ps after the pin on the global route, against 534 to
549 ps for the other tiles and 542 ps for the top's, and the repair on that global route left setup
at -13.6 ps. Tile 5's branch had its middle buffer in spine A, which drove 101 um across tile 3 that
the global route made about 170 um. The flow at 91abbdb gave 671 ps for tile 5 on the same global
placement, so this came from the branch, not from the changes above. That first detailed route was
stopped after 15 minutes. Commit 059d61d lets tile 5's branch cross first, beside tile 7's, and run
along the spine C band. The tree, global route and repair stages of that flow ran in a scratch
folder on this build's placement at 6 threads, with 059d61d's scripts (its tile clock script then
differed only in a comment), and their databases were taken into this build; the detailed route and
everything after it ran here at 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - r40 (e640795)
     - r41 (059d61d)
   * - tile: ``signoff``
     - r31's views
     - SIGNOFF PASS, 26 checks; setup +8.8 ps, hold +1.6 ps, as in r10
   * - tile registers after the pin on the global route (slow)
     - not kept
     - 535 to 567 ps; top registers 542 ps
   * - global route after the tree: overflow
     - 37
     - 42
   * - repair on the global route
     - not kept
     - 627 buffers on 399 nets for slew; setup +40.0 ps, hold +20.0 ps (308 buffers)
   * - global route of the routing stage: overflow
     - 48
     - 45
   * - detailed route
     - 16 violations after 40 iterations (170 min)
     - 3 violations after 40 iterations (87 min)
   * - ECO
     - not kept
     - 139 drivers swapped for slew, 464 cells for setup; 75 pins still over the slew limit
   * - setup at SS, hold at FF (``signoff``)
     - -24.9 ps (setup)
     - +0.17 ps, +6.9 ps, in every mode
   * - pins over the slew limit (SS, TT, FF)
     - 70, 49, 41; worst 677 ps
     - 75, 51, 43; worst 597.5 ps at ``group_bus_1008_column1_spine_a/A``
   * - static drop VDD, VSS, VDD_CMP
     - 1.65%, 1.80%, 1.70%
     - 1.98%, 1.81%, 1.70%

The detailed router's violation count after its iterations read 13,602, 3,430, 2,883, 264, 98, 95,
93, 93, 25, 25, 25, then 6 from the twelfth, 4 from the twenty-first and 3 from the twenty-seventh
on. After the eighth, about 40 of the 93 lay at the notch corner between ``in_data`` wires alone,
no longer on the grid; all of those were mended.

``signoff`` on the top read SIGNOFF FAIL with 25 checks passed; structure, sdc, clocks, lvs and drc
pass, with 3,664.6 um2 of top cells and 154.9 mW. The misses:

- routing: three M2 spacing violations at tile edges: ``group_bus_876_column1_y`` against tile 4's
  west edge at (114.041, 110.313) and (114.041, 150.741) um, and ``net4263`` against tile 6's west
  edge at (226.361, 122.895) um. The notch corner routed clean.
- ir: VDD 1.98% (13.9 mV) at ``input241_repeater``, (225.61, 189.27) um, on the spine C band's top
  VDD rail at the notch corner, where the stripe pair left out now leaves 5.4 um between stacks.
  The 26 points over the limit all lie at x 224.7 to 227.0 um and y 188.7 to 189.3 um; away from the
  corner VDD's worst point reads 11.7 mV (1.66%). 280 of the top's 294 block input repeaters stand
  in the band between x 218.5 and 233.7 um, since each is placed below its pin, and every pin of the
  notch's west edge lies at the same x: they crowd the corner, where they both draw the current and
  bring the wires. VSS 1.81% (12.7 mV), also at the corner, and VDD_CMP 1.70% meet the limit.
- electrical: 75 pins over the slew limit at SS (51 at TT, 43 at FF), worst 597.5 ps at
  ``group_bus_1008_column1_spine_a/A`` and 558.1 ps at ``group_bus_159_column1/A``. The clamp
  enable's tree is no longer the worst.
- slack: setup and hold are met in every mode; the check fails only because its pending row,
  written for r39, matched nothing. With that row removed and the others rewritten for this run,
  ``signoff run --only slack,routing,electrical`` on the same files read slack PASS and routing and
  electrical OPEN; ir was not run again.

The own checks ran on this build's final files (``make signoff``, after ``signoff``): the clamp
check (4,144 clamps, up to 6 repeaters on the clamp enable), the UPF check, the power-off simulation
(8 of 8), the reset simulations of both levels, the scan shift simulations of both levels, the SLVT
share (0.2% of the tile, 0.7% of both levels) and the utilization check (tile 58.6%; spine A 50.3%,
spine C band 54.8%, control strip 52.5%) pass. Flat timing fails 7 of its 10 runs: setup -24.9 ps
at SS in func and bypass, boundary paths into tiles 1 and 3 at ``blk_data[340]`` -23.1 ps at SS
(-48.1 ps with the tile at FF), hold -3.1 ps into tile 2 with the tile at SS and the top at FF, and
the top's parts over the 540 ps budget (624 to 807 ps into six tiles). It reads the tiles' mean
register arrivals at SS from 518 to 598 ps, tiles 1 and 3 the latest, where the tree stage's estimate
put them within 535 to 567 ps.
The clock level script reads the clock latency over both levels at 431.4 to 666.1 ps at SS and
266.8 to 412.8 ps at FF and passes. The IR maps of VDD and VDD_CMP were drawn from ``signoff``'s ir
results with the bump map (VDD's worst point 13.85 mV at ``input241_repeater``; the script draws the
maps and leaves the limit to ``signoff``).

A metal ECO that repairs slew alone (``TOP_METAL_ECO=1 TOP_METAL_ECO_REPAIR=slew``) ran on a copy of
this build's routed database in a scratch folder. On the extracted wires it found 102 slew
violations and inserted 35 buffers on 100 nets; with 37 cells added, resized or moved, 73 nets were
routed again. Its detailed route read 2,993 violations after the first iteration, 22 after the
fourth and 2 from the eighth to the fortieth (the two on tile 4's edge), in 51 minutes. The
threshold voltage ECO after it then left 81 pins over the slew limit on the extracted database,
where this build's left 75, so it was stopped there and the stage stays out of the flow.

.. image:: img/r41_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

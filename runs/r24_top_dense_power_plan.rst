r24: a denser power plan (scratch build, signed off, branch dense-power-plan)
=============================================================================

The top's static drop was 7.8% on VDD in r21 and 8.3% in r23, against the specification's 1.9%. An
analysis of the power grid alone, with r21's placement and instance powers, found four causes.

- The east end of spine C lies under the notch, which cuts the pad of its bump site, so its current
  ran up to 180 um along two M8 straps.
- Below M9, spine A costs 12 to 14 mV even when every M9 strap is fed. Each M2 to M5 stack on an
  18 nm rail has one cut per level, so the number of M5 stripes sets the drop.
- No VSS M8 strap lay over the spine C band's rows.
- VDD_CMP drops half in the tile grid's sparse M6 and half in spreading from one site per tile.

The same analysis showed that the 1.6 um M8 and M9 straps with 0.8 um gaps break the 1.0 um spacing
that the technology LEF asks beside shapes wider than 1.0 um (764 pairs). ``signoff`` drc does not
report it.

The power plan of this run, on the branch ``dense-power-plan`` (cfa7ea6, r23's flow otherwise):

- VDD_CMP takes the bump site nearest each tile's centre, the two tiles under the notch swap, and
  top logic carries VSS on every third column: 7 VDD, 11 VSS and 8 VDD_CMP sites for 5, 13 and 8.
- Every M9 strap under a pad takes the pad's net, so that a bump feeds about seven straps.
- Over tile 6, the power straps outside its VDD_CMP pad carry VDD from spine A to spine C's east end.
- M8 and M9 straps are 1.4 um at 4.8 um pitch. Spine A carries seven M8 straps, four of them VDD,
  and the spine C band a 0.696 um VDD and VSS pair on its rows.
- M5 stripes stand every 2.7 um in the spines and none in the channels, and the tile grid's M6
  every 5.4 um. M5 in the spines goes from about 6% to 12% of the tracks, M6 over the tiles from
  about 7% to 13%.

The run was built in a scratch folder from the grid stage on, at 8 threads, with
``ALLOW_CONGESTION=1`` and 40 detailed route iterations, and ``signoff`` was run on it in full.

.. list-table::
   :header-rows: 1

   * - Stage
     - r23
     - r24
   * - global route after the tree
     - 12 overflow, -155.4 ps
     - 7 overflow, -155.1 ps
   * - repair on that route (setup, hold)
     - +43.2 ps, +20.0 ps
     - +40.3 ps, +20.0 ps
   * - routing stage's global route
     - 8 overflow, -56.7 ps, hold +10.0 ps
     - 14 overflow, -144.3 ps, hold +17.1 ps
   * - detailed route, iterations 0 to 7
     - 10,567, 2,116, 1,857, 171, 51, 51, 2, 2
     - 12,747, 3,290, 2,862, 375, 158, 108, 105, 95
   * - detailed route at its end
     - 1 violation
     - 1 violation (from iteration 29 on)
   * - setup at SS, extracted, before and after the swaps
     - -190.6 ps, -25.9 ps (1,097 swaps)
     - -220.1 ps, +0.7 ps (1,926 swaps)
   * - hold at FF, extracted
     - +12.0 ps
     - +14.7 ps
   * - pins over the slew limit at SS (``signoff``)
     - 76
     - 140
   * - static drop, VDD, VSS, VDD_CMP (``signoff``)
     - 8.28%, 2.83%, 3.41%
     - 2.30%, 3.24%, 2.05%

``signoff`` passes setup and hold in every mode and at every corner, and the slack check's pending
row has nothing left to cover. Four checks fail or stay open.

- drc: V8.AUX.1, 48 markers in the 185 of 924 windows that the deck ran on. Where a pad's M9
  piece only grazes an M8 strap of its net, the grid generator puts one row of V8 cuts 32 nm tall
  there, and the cuts stick out of the metal (8 such vias in this grid).
- ir: VDD 2.30% (16.1 mV) and VSS 3.24% (22.7 mV), both worst among the block input repeaters that
  r23 put at the notch corner of the spine C band, and VDD_CMP 2.05% (14.4 mV at tile 6). The
  grid's own analysis had read 2.13%, 2.38% and 1.86% on r21's placement, which has no such cluster.
- electrical: 140 pins over the slew limit, 71 of them group bus repeater inputs. The denser M5 and
  M6 make the detours of those nets longer.
- routing: one M2 spacing violation between ``pair_result[354]`` and tile 4's west edge at
  (114.04, 132.49) um, as in r21.

The power plan was built on a branch because the routing cost of the denser M5 and M6 was not known
before this run. The next runs take it over.

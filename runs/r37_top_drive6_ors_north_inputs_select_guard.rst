r37: drive-6 result ORs, north edge input buffers in the band and a select register guard (scratch build)
=========================================================================================================

r34 left 62 pins over the slew limit at SS, 21 of them at the far ends of the pair and column ORs'
result nets, which OR2x2 gates drove some 110 um along spine A, and six on ring inputs, whose port
buffers the legalizer had carried from the north edge down to spine A, 180 um from their pins, with
no repeater. Its clocks check missed on one select register, 50.9 ps before the mean against
47.2 ps. This run adds to main as of b097eb4 (the notch west edge strip in, no slew margin on the
repair on the global route):

- the placement stage gives every two-input AND or OR of drive 2 whose net spans more than 100 um,
  the clamps aside, the same function at drive 6 (897 gates);
- the placement stage moves the port buffer of each of the north edge's 36 buffered inputs to the
  spine C band below its pin;
- the ECO stage, after the tiles' clock groups have moved, moves the clock buffer of any select
  register that lies within 3 ps of the port register limit at SS or FF to the next slower threshold
  voltage (``clock_skew::select_port_skew``).

It is a scratch build at ``THREADS=8 ALLOW_CONGESTION=1`` with the flow of commit c954f9d, from r35's
global placement, which has the same synthesis, floorplan and global placement scripts as main, on
the same tile files and views as r33 to r35. Its detailed route ran alone on the machine: the
release run r36, which had reached its own detailed route six minutes earlier, was held stopped
meanwhile. Then ``signoff run signoff/dcc_top.toml`` ran on it. The own checks were not run on this
build, apart from the utilization check on its placed database.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - placement
     - 897 gates to drive 6, 36 north edge port buffers to the band, 284 input repeaters and one for
       ``scan_mode``, 38 north edge output port buffers to the band; setup +13.9 ps on the estimate
       (r35: +7.3 ps); 67,188 um2
   * - tree stage
     - after repair, tile registers 550 to 556 ps and top registers 509 ps on the estimate
   * - global route after the tree
     - overflow 3 (r34: 14); tile registers 550 to 586 ps, top registers 532 ps
   * - repair on the global route
     - 426 buffers on 248 nets for slew, 1,182 cells resized (1,155 of them to another threshold
       voltage), 305 hold buffers; setup and hold TNS 0 on this route
   * - detailed route
     - 6 violations after 40 iterations (7 from the 21st on), 73.5 minutes
   * - extracted, before the ECO
     - tile registers 552 to 597 ps (tile 5 the latest), top registers 518 ps; setup -148.5 ps (r34:
       -188.6 ps), hold +0.4 ps
   * - ECO, clock skew
     - tiles 1 and 3: three buffers to RVT; tiles 0 and 4: nine to SLVT; tile 5: three to SLVT; tiles
       2 and 6: five to SLVT; tile 7: six to SLVT
   * - ECO, select registers
     - ``clk_select_1``, ``clk_select_3`` and ``clk_select_4`` to RVT, which put their registers 37.0
       to 37.7 ps before the mean
   * - ECO, swaps
     - 619 cells on a faster threshold voltage in all; setup -40.6 ps (``u_tile_2/scan_in[0]``),
       TNS -116.0 ps
   * - area
     - 67,455 um2 with the tiles after the tree stage

The top's results in ``signoff``:

- slack: setup -40.4 ps at SS in func and bypass from ``scan_in[9]`` to ``u_tile_2/scan_in[0]``, the
  only endpoint that misses, and output setup -36.6 ps from ``u_tile_5/scan_out[0]`` to
  ``scan_out[15]``, 3 endpoints, -75.8 ps in all. No path on the group buses misses (r34: -5.2 ps on
  the odd bus). Hold +9.8 ps at FF.
- clocks: every item passes; the worst port skew is 37.0 ps. The check fails only because the
  pending row for the select register's port skew now matches nothing.
- lvs: every item passes, and again the check fails only on its pending row, since the notch corner
  shorts of r34 are gone.
- routing: 6 M2 spacing violations, all between ``group_bus_1009_column1_y`` and tile 4's edge at
  x = 114.041 um (y from 163.7 to 173.5 um); none at the notch, whose west edge strip this run routed
  through for the first time.
- electrical: 163 pins over the 320 ps slew limit at SS (r34: 62), 96 at TT and 64 at FF, worst
  511.5 ps at ``_12554_/C``. No result OR's net is among them (r34: 21). Of the 87 violators that a
  probe on the final database traced to their nets, 36 hang on even group bus driver nets, 26 on
  odd group bus repeater nets, and 15 on north edge inputs whose port buffers now sit in the band
  and drive 90 um and more down to their loads in spine A.
- ir: VDD 2.46% at ``group_bus__771___driver``, VSS 3.10% at ``input471_repeater``, VDD_CMP 2.05% at
  tile 6, against 1.9%.
- drc passes; equiv, gatesim, mutants, power (154.9 mW), levels and the rest pass; record fails on
  the cell area, setup slack and wire length, which differ from the release run's figures in
  ``runs/signoff.csv``.
- summary: SIGNOFF FAIL, 22 checks passed; failed: lvs, clocks, record; open: routing, ir, slack,
  electrical.

The placed top's utilization (own check on ``place.odb``): spine A 50.2%, spine C band 70.3% (r34:
64.4%), control strip 81.6%, against 61%. The odd pair's 512 ORs sit in the band, and at drive 6
they added about 45 um2 to it.

Two of the changes did what they were for: the select register guard took the port skew from
50.9 ps to 37.0 ps, and the drive-6 ORs took every result OR's net off the slew list. Moving every
north edge input's port buffer to the band made things worse where the loads lie in spine A: the
ring inputs' gates read up to 512 ps of slew, and ``scan_in[9]``, which serves tile 2 in spine A,
missed setup by 40.4 ps. The flow after this run therefore moves only the port buffers whose loads
lie nearer the band, and puts the others in spine A beside their loads, where the distance rule
gives their port nets a band repeater (checked through the global route only, in the trial that
the floorplan sizing record names). The notch strip removed the notch corner shorts and spacing
violations, and the remaining routing violations lie along tile 4's west edge.

.. image:: img/r37_top_routed.png
   :width: 600

The picture is the routed top of this run, drawn by ``make images-top-routed IMAGE_STAGE=final``.

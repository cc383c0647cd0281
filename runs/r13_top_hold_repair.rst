r13: the top's hold buffers, and a repair stage on the global route
===================================================================

The top was rebuilt from its floorplan on the constraints of 86aa87b (the flow drops the hold check
from ``scan_en`` into ring_clk), in the main build with ``THREADS=8``, on the routed tile of r10.
Three passes went as far as the routing stage's global route. Each change below was judged there,
and none of the three passes was routed in detail. Figures are at SS for setup and FF for hold.

The tree stage's hold buffers
-----------------------------

With the impossible ring_clk check gone, the tree stage still inserted 2,591 hold buffers, as in r07
and r12. They are needed: the hold repair found 1,493 misses at ``u_input`` (``IN_REG`` and the hold
register), -29.0 ps worst and -5,731 ps TNS. A block input's minimum delay of 0 counts from the
register whose clock arrives nearest the mean (at FF 20 ps before the mean), and the path from a
notch pin through its port buffer to ``IN_REG`` is shorter than the 58 ps or so that this, the 8 ps
of hold uncertainty and the flop's hold time ask for (58.8 ps at ``in_reg[590]``). The clock at
``IN_REG`` is not late: its mean arrival equals the mean of every top register (247.4 against 247.0
ps at FF, 414.2 against 412.3 ps at SS, placement estimate), so a useful-skew move of its leaf
buffers up one level of the tree was probed and dropped (the mean moved by 1 ps).

Where the buffers went decided the global route. 1,164 of them sat in the spine C band below the
notch, on the nets from the notch pins to their port buffers, since the band holds the rows nearest
those pins. The band there also holds the odd group bus's column-2 repeaters, and its density rose
from 0.41 to 0.96 (10 um bins, seven rows). The routing stage's global route (ten rounds) ended with
the overflow of r12, 1,561, of which 647 lay at the band's west end above column 2 (x 226 to 235 um)
and most of the rest next to it: 333 in the top 8 um of tile 6 below the band, and 183 at the notch
edge above it.

.. list-table:: Passes up to the routing stage's global route
   :header-rows: 1

   * - Pass
     - Change
     - Hold cells of the tree stage
     - Band above column 2
     - Global route before repair
     - After repair (own session)
     - Routing stage's global route
   * - 1
     - none (the flow of c64392c)
     - 2,591 buffers, 1,164 in the band
     - 0.96
     - 1,561 overflow, -486.7 ps, hold -22.4 ps
     - -17.4 ps (4 endpoints), hold +20.0 ps with 1,721 more hold buffers, 621 s
     - not run
   * - 2
     - block input port nets held (don't-touch) in the tree stage
     - 2,773 buffers, none in the band, 2,298 in spine A above column 2
     - 0.41
     - stopped
     - not run
     - not run
   * - 3
     - pass 2, hold repaired with the RVT delay cells, constraints read again after parasitics,
       three rip-up rounds in the global route that feeds the repair (a5a8684)
     - 1,491 cells (1,490 HB4xp67), 50 um2 less
     - 0.41
     - 4,768 overflow (three rounds), -275.0 ps, hold -23.4 ps (TNS -98 ps)
     - +9.6 ps, hold +20.0 ps with 650 hold cells, 280 s
     - 403 overflow, -238.9 ps (TNS -21.4 ns), hold -3.6 ps (TNS -30 ps)

Findings
--------

- **Repair on the global route belongs in a session of its own.** On the saved global route of pass
  1, ``repair_design`` and ``repair_timing`` took 621 s in all and met setup to -17.4 ps, where in
  r12 the same repair inside the routing session showed no progress in 15 minutes. The flow now has
  a global route stage after the tree, a repair stage that reads its database, and a routing stage
  that routes globally again.
- **The reference register of the port budgets is chosen when the constraints are read.** Chosen
  before the global route's parasitics, it left hold at FF 4.6 ps worse than a choice made with
  them (-22.4 against -17.8 ps, TNS -1,272 against -840 ps). Every top stage after the tree reads the
  constraints again once its parasitics are in.
- **Holding the block input nets moved the hold buffers out of the band.** The band above column 2
  is back at the placement's 0.41. Spine A above column 2 rose to 0.73 to 0.85, and with the delay
  cells the count fell from 2,773 to 1,491.
- **The global route's overflow fell from 1,561 to 403** on the routing stage's ten rounds. The
  floorplan stage's own global route (30 rounds on the placement) had left 82; the tree, its hold
  cells and repair add the rest.
- **A three-round global route is not a good enough base for repair.** Repair on pass 3's
  three-round route met setup (+9.6 ps), but the routing stage's ten-round route found -238.9 ps
  on the output stage's bypass inputs (``u_output.hold_data[273]``, ``out_data[785]``), whose nets
  it routed round the remaining overflow. In pass 1 the repair on a ten-round route had left
  -17.4 ps. The detailed route of pass 3 is run r14.

The figures come from build/dcc_top/logs/cts.log, route_global.log, route_repair.log and route.log
of each pass, and from scratch sessions that read the stages' databases (density in 10 um bins of
cell area over row area, hold cell locations by region, and the two choices of reference
register).

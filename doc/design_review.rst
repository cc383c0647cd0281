==========================
Mimetite-DCC design review
==========================

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a render back-end, built from eight
hardened encoder tiles on the switchable rail VDD_CMP and an always-on top level. Its architecture plan
was checked against the requirements before design work, by working concrete cases through it and
recomputing its budgets. Each fault below has a failing case. The plan was then fixed, and the
specification carries the fixes. A second review of the changed architecture added rows R7 to R10.

Bench runs are named by their ``+test=`` argument. Model tests are the reference model's pytest
functions. Flow runs are named by their run record.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single ring write of bypass and clamp under sustained traffic reached ``clk`` with the clamp
       one cycle after the bypass request, inside the drain. One block left with beat 1 zeroed and up
       to 17 never raised ``out_valid``. A ring reset alone, a tile reset written in compression and a
       bouncing power good did the same.
     - serious
     - One ``clk`` mode controller owns ``in_ready``, bypass, clamps and tile reset and runs fixed
       sequences with drains. Power good must hold 64 cycles before compression. A power-good fall
       clamps at once and sets a sticky bit.
     - ``+test=mode_switch``, ``+test=power``, ``+test=ring_reset``, ``+test=stress``, four-state
       power-off simulation of the final netlist, model test
       ``test_mode_switch_under_traffic_loses_no_block``
   * - R2
     - After PD_CMP was restored, a flat first block packed into one sector and the pack-buffer bits
       above it were unknown since power-up, so ``out_data`` went unknown. In normal traffic they held
       an older block. In bypass, ``out_data`` followed ``IN_REG`` in idle cycles.
     - serious
     - Each pixel write clears every bit above its field and the first write starts at bit 0.
       ``OUT_REG`` loads zeros in disabled sectors and in cycles without a result. Padding is zero in
       the format.
     - every bench run (all output bits compared in every cycle), four-state power-off simulation with a
       flat block first, model test ``test_zero_above_packed_length``
   * - R3
     - With two raw buffers the finish stage read a block's raw data 15 cycles after the write, one
       cycle before block ``n + 16`` overwrote it. Any added stage made every raw fallback mix two
       blocks. Stage registers were overwritten by block ``n + 8`` while block ``n`` still packed.
     - serious
     - Every per-block store has ``ceil(lifetime / 8)`` copies and ``RAW_BUFFERS = ceil(W / 8)`` is the
       tile's default. An assertion checks that no copy is written before its last read.
     - ``+test=workload`` (every block raw), ``+test=mixed``, the tile's store assertion in every run,
       sign-off's gate-level simulation of both netlists (tile: run r10)
   * - R4
     - ``rst_n`` fell with ``in_valid`` high and a block was taken in the first reset cycle while
       ``IN_REG`` cleared. A ring packet in the first cycle after ``ring_rst_n`` rose was neither
       answered nor forwarded.
     - serious
     - ``in_ready`` is its register ANDed with the synchronized core reset. ``ring_rst_n`` is
       synchronous to ``ring_clk`` and timed as a ring input.
     - ``+test=core_reset``, ``+test=ring_reset`` (each with a transfer in the first cycle after the
       release), model tests ``test_core_reset_mid_traffic_then_first_cycle_transfer`` and
       ``test_ring_reset_drops_packets_then_answers_first_cycle``
   * - R5
     - The 50 um bump grid over thin top strips left the input hub, the output hub and spine C without a
       VDD site. Fed through channel straps they dropped about 10% and 9% against 1.9%.
     - serious
     - Top logic is gathered in spine A (about 16 um) with a bump row on its centerline. Channel straps
       join spine C and the control strip. The floorplan script draws the bump map, with VDD_CMP and
       VSS sites over every tile.
     - top IR-drop run record, IR maps of both rails, floorplan check of the sites per rail and tile
   * - R6
     - Counting the M7 ends of every M6 run over tiles, column 1 carried about 2,060 crossings on 2,380
       tracks (98% after the platform's layer adjustment). The output stage in a 5 um strip needed
       1,032 lateral wires on about 240 tracks.
     - serious
     - The output stage moved into spine A above columns 1 and 2 with the output pins below it. Results
       of tiles 5 and 7 use the column 0 and 1 channel. The cut table counts M7 ends.
     - top global route, runs r03 to r16: met at r16. The overflow fell from 493,526 (r03) to 82 (r11,
       with the tile typed PAD for the global router, whose BLOCK class withholds five of nine M6
       tracks over every tile), and to 0 once the output stage moved over column 0 and ``IN_REG``
       over the foot of the column 1/2 channel (r16, every cut at or under 56%). The first detailed
       route (r14) left 39,105 violations in spine A above columns 1 and 2, at 0.73 to 0.86 cell
       density; on the r16 floorplan 27,881 are left after iteration 1, 20,704 of them above column
       1. The detailed route is open
   * - m1
     - Pixel 0 inside the width select forced width 8, so a flat block took two sectors.
     - minor
     - 32-bit raw anchor outside the width select
     - model test ``test_flat_block_is_one_sector``, ``+test=vectors``
   * - m2
     - The packed length reaches 1,088 bits, so a 10-bit total wrapped and reported one sector for the
       worst block.
     - minor
     - 11-bit length, raw above 768 bits
     - model test ``test_worst_block_falls_back_to_raw``, ``+test=vectors``
   * - m3
     - The pack buffer and the result register are not written once in 8 cycles, so block-rate clock
       gates do not fit them.
     - minor
     - word-gated pack buffer, result register cleared after beat 1
     - ``+test=workload`` and ``+test=mixed`` (a result left in a tile corrupts the group OR)
   * - m4
     - Buses are 516 wires, and spine C carries a bus and a result.
     - minor
     - cut table redone
     - run r03 (cut loads measured, floorplan not yet accepted)
   * - m5
     - Two-beat capture makes the compression latency 19, not 18.
     - minor
     - latency table corrected, both latencies stated
     - ``+test=workload`` (``FIGURE latency_cycles``), ``+test=bypass``
   * - m6
     - Case analysis on clamp and bypass in the func mode left the mode switch untimed.
     - minor
     - clamp and bypass are live in func and held only in the bypass mode
     - top timing run record (func and bypass)
   * - m7
     - Control flops in the top chains could unclamp floating tile outputs while shifting.
     - minor
     - in scan mode the clamp enable no longer depends on the controller (see R8)
     - scan shift simulation through every chain with tile outputs unknown
   * - m8
     - Selecting the output group from ``res_valid`` put clamp, OR, 300 um of wire and a 1,032-load
       select tree in one cycle.
     - minor
     - select from the top-side record, ``res_valid`` checked by assertion
     - the record assertion in every bench run
   * - m9
     - Input bits ``k`` and ``k + 512`` on different notch edges turned 1,024 wires round the corner.
     - minor
     - pin order keeps both on one edge
     - floorplan pin-side check, run r03
   * - m10
     - The top holds about 2,850 um2 and tile flip-flops are about 27% of cells, more than the first
       site sizes allowed.
     - minor
     - sites and regions resized in the plan
     - runs r01 and r04, utilization check per region
   * - m11
     - One or two VDD_CMP bumps per tile give a rail pitch of 71 to 100 um.
     - minor
     - IR budget moved toward the top (tile 0.5%, top 1.9%)
     - tile and top IR-drop run records
   * - m12
     - A hardened block is instantiated without parameter overrides, so a ``RAW_BUFFERS`` override in
       the top would not reach the tile.
     - minor
     - ``RAW_BUFFERS`` is the tile module's default
     - top synthesis run record (tiles read from their abstract)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - Power good falls under full compression traffic. The plan clamped at once but did not say what
       the output port shows for the blocks then in flight, so neither the receiver nor the bench could
       tell how many results to expect.
     - serious
     - Every block in flight leaves in its own slot as a lost block (``out_valid`` 1, count 0, enables
       and data 0), so each accepted block still gives one result.
     - ``+test=power``, model test ``test_power_good_fall_gives_lost_blocks_in_order``
   * - R8
     - In scan mode ``scan_mode`` forced every tile clamp on, so the tile chains read 0 at
       ``scan_out`` even with PD_CMP powered and could not be tested.
     - serious
     - In scan mode the clamp enable follows ``~pwr_cmp_good`` at the port, so the tile chains pass
       when PD_CMP is on and are clamped when it is off.
     - scan shift simulation of the top with every tile output unknown (PD_CMP off). Tile chains through
       the top with PD_CMP on are not simulated yet.
   * - R9
     - With a toggle crossing, a ring reset alone cleared the ring-side toggle while the ``clk`` side
       kept its copy. The next MODE write then matched the old toggle and was never seen, or a phantom
       request appeared. A core reset alone did the same from the other side.
     - serious
     - Level crossings only. The MODE bit crosses through its own 2-flop synchronizer and each STATUS
       bit through its own, so both sides agree again a few cycles after either reset.
     - ``+test=ring_reset``, ``+test=core_reset``, ``+test=stress``, the clock-domain crossing check of
       the top
   * - R10
     - Timing between top and tile was only checked with both rails at the same voltage. With VDD_CMP
       at its low limit and VDD nominal, the tile's clock insertion and data paths slow against the
       top's. That costs setup on the result path and hold on the group bus path.
     - serious
     - Flat timing runs of both levels with one rail's cells 1.23 times slower or faster than the
       other's (0.63 V against 0.77 V), each rail in turn, at SS and at FF.
     - ``make flat-timing`` (four opposite-rail runs)


Third review
============

The floorplan moved the output stage above column 0 and the west of column 1 and spread ``IN_REG``
over the foot of the column 1/2 channel, after the first detailed route (run r14) failed in spine A.
The changed floorplan section was reviewed in the same way, against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - With only the odd bits' registers at the channel's foot, the even bits stayed at their tile
       pins above column 2, so the west third of column 2 held both. Its cell area per um came out
       1.11 times that of the old column 2, and the placement measured 0.72 to 0.74 in those 10 um
       bins before the tree, against 0.29 to 0.44 in the east of column 2.
     - serious
     - Every bit of ``IN_REG`` and the hold register is spread in bit order from 65% of column 1 to
       95% of column 2. The densest bin of spine A is then 0.69 before the tree, above column 1.
     - run r16 (density by 10 um bin, global route)
   * - m13
     - The routing cut table still gave the first plan's loads, and some rows did not follow from it:
       512 data inputs enter on the notch's west edge, not 470, and the odd group bus climbing over
       tile 6 was left out of that cut.
     - minor
     - The table is marked as the first plan's estimate. The present floorplan is judged by its
       global route.
     - run r16 (global route)
   * - m14
     - The plan did not say where the odd group bus climbs to spine C once its drivers sit over the
       channel's foot. Climbing in the channel itself, it would share 749 vertical tracks with the 512
       odd inputs coming down.
     - minor
     - It climbs to the band repeater at the bit's tile pins in the driver's column, over tile 4 or
       tile 6.
     - run r16 (global route)
   * - m15
     - Slew repeaters on the block input nets, now allowed outside hold repair, were not in the plan,
       nor where they land.
     - minor
     - The floorplan section states the rule, its reason and the spine C band as their place.
     - run r16 (tree stage)
   * - m16
     - The floorplan text gave the spine C band nine rows, the derived sizes 1.890 um (seven).
     - minor
     - seven rows in both
     - specification


Fourth review
=============

The top's clock and reset crossings were worked through with concrete cases after the top had been
laid out (run r44), against the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - ``rst_n`` falls 50 ps before the ``clk`` edge at which ``OUT_REG`` loads a block. The reset
       synchronizer cleared asynchronously, so the core reset reached the reset registers through its
       buffer tree with up to 943 ps of spread and no hold check. Some registers took the reset at
       that edge and others the block, so ``out_valid`` could leave with part of ``out_data`` zeroed,
       and ``in_ready``, ANDed with the core reset, fell in mid-cycle.
     - serious
     - Both edges of ``rst_n`` pass through the 2-flop synchronizer, so the core reset is a ``clk``
       register and a timed path. The core takes its reset at the third edge after the fall, and
       ``in_ready`` falls at the edge before.
     - ``+test=core_reset`` (eight falls at edge instants, near them and at random phases),
       ``+test=stress``, ``+test=meetings``, the four-state reset simulation
   * - R13
     - At the change from TILE_RESET to COMPRESS, bits 0 and 2 of STATUS fall on one ``clk`` edge but
       cross through their own synchronizers. A ring edge between their arrivals, or a first stage
       that resolves late, gave one read of 0x09: bit 2 at 0 with bypass still shown. CMP_DRAIN to
       BYPASS, entry to COMPRESS after a loss and entry to LOSS gave the same kind of read.
     - serious
     - The node reads bit 2 as 1 in a ring cycle in which bit 0, 1 or 2 changes at its synchronizer
       output, in the cycle after it and in the three cycles after a ring reset. The wire bound of the
       crossing constraints keeps the bits of one change within two ring cycles of each other.
     - STATUS crossing bench (late first stages), STATUS checks of ``+test=ring_reset``,
       ``+test=mode_switch`` and ``+test=stress``

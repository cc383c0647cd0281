r12: make signoff from a clean checkout, and the top's first routing pass
==========================================================================

``make signoff THREADS=8 ALLOW_CONGESTION=1`` was started in a fresh clone of 5612a61 with an empty
build folder. It rebuilt both levels from synthesis. Four flow faults showed on the way, each was
fixed by a commit, and the clone was fast-forwarded to that commit before make was started again in
the same build folder. The stamps redo every stage whose inputs changed, so the result is what a
clean run of the last commit gives, except that the tile's sign-off ran once for each start.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Where it stopped
     - Fix
   * - 1
     - 5612a61, then 4c42500 and 0428d74 before the top's stages
     - top routing stage, killed to take the commits below
     - the tile typed PAD for the global router (r11), ten rip-up rounds in the routing stage
   * - 2
     - 0428d74
     - at once: under ``make -j2`` the own checks started ahead of the final views
     - 149b748, the own checks run after both sign-off runs
   * - 3
     - 149b748
     - top synthesis, whose stamp had changed because the tile's views now existed
     - ec4cd5e, the top is synthesized with the tile as a black box in every case
   * - 4
     - ec4cd5e, then 3dcfcd5
     - top routing stage: the global router started its rip-up rounds again for each of the
       clock tree's 14 non-default-rule nets (three times in 35 minutes)
     - 3dcfcd5, the rules are taken off before the global route
   * - 5
     - 3dcfcd5
     - top routing stage: ``repair_design`` under incremental global routing printed no second
       row in 15 minutes
     - 4df047a, ``ROUTE_REPAIR=0`` skips that repair
   * - 6
     - 4df047a, with ``ROUTE_REPAIR=0``
     - top detailed route, stopped by hand when the session's time ran out (see below)
     - none

The tile
--------

The tile rebuilt from synthesis is the tile of r10: its ``final.def``, ``final.v``, abstract and
slow and fast Liberty views are byte for byte the same (the GDS differs in its time stamp only).
Its ``signoff run --record signoff/dcc_tile.toml`` ended in SIGNOFF PASS (26 passed) in the clean
tree, and the figures it wrote to runs/signoff.csv are those of r10, unchanged.

The top
-------

The clock tree stage ended at +9.0 ps of setup slack at SS and +17.3 ps of hold slack at FF on
clk, as in r08, with 75% utilization of the core with the tiles. It inserted 2,591 hold buffers.
In the flow, ``scan_en`` is free and its input delay counts from clk, while the ring node's flops
are on ring_clk. The two clocks have no common period, so the hold check of ``scan_en`` into those
flops read -3.69 ns, which no buffer could mend. Sign-off holds ``scan_en`` by case analysis in
every mode, so the path does not exist there. The flow's constraints drop that hold check since
86aa87b, which leaves ring_clk's worst hold at +23 ps on this placement.

Correction: this record first said that the 2,591 buffers mended nothing. They mend the block
inputs' hold at ``IN_REG``, as in r07: the hold repair's TNS fell by the 5.7 ns of those inputs,
and only the -3.69 ns check stayed. The tree stage rebuilt at 86aa87b (run r13) finds 1,493 hold
misses at ``u_input`` (-29.0 ps worst, -5,731 ps TNS) and inserts the same 2,591 buffers.

The routing stage's global route, after the tree and without the clock rules, ended with an
overflow of 1,561 (259 on the placement alone, r11). Setup slack at SS fell from +9.0 ps to
-486.7 ps (TNS -233 ns) with the global route's parasitics, and hold at FF from +17.3 ps to
-22.4 ps. The repair was skipped in this pass.

The detailed route started at 07:36 with 18,823 fill cells placed. Pin access took 6 minutes.
Iteration 0 left 43,393 violations after 21 minutes (2.6 hours of CPU on 8 threads, 19 GB peak),
where the tile's left 17,398, and iteration 1 left 38,168 after another 31 minutes. At that rate the
route would not end within a session, so it was stopped in iteration 2. The top has no route
database, GDS or sign-off run from this pass, and the make signoff record is not complete.

Paths after the global route
----------------------------

The placement of this run was routed globally once more in a scratch session (the same stage up to
its repair) and timed. The worst setup paths at SS run from ``u_input.beat0_select[1]`` through
the odd group bus and its column repeaters to the output stage's bypass gates:

.. code-block:: text

   u_input.beat0_select[1]/QN          621.3
   _08229_ (OAI22x1, bus driver)       972.0   slew 381 ps into 35 fF
   group_bus_764_column2               1133.2
   group_bus_764_column1               1239.0
   group_bus_764_column0               1356.0
   _08230_ (AOI211x1, bypass gate)     1676.6   slew 236 ps
   u_output.out_data[764]/D            1801.6   required 1314.9, slack -486.7

The odd bus climbs to spine C above column 2, runs west and comes back to spine A over column 0,
and the output stage then takes it back east to column 1 for bypass. With the estimate of r08 (M6
resistance) that path met timing, but on the global route's layers it is 490 ps late. The output
stage's other bypass inputs and the odd bus into tiles 1, 3 and 5 (``blk_data``, -349 ps) follow.
Hold at FF misses by up to 22 ps at ``u_input.in_reg`` from the block inputs, and ring_clk's hold
reads -3.68 ns at the ring node's scan enables, as at the tree stage.

On that global route's database, in a scratch session without incremental global routing,
``repair_design`` took 33 s (694 buffers on 391 nets with slew misses) and left -276.0 ps, and
``repair_timing -setup`` took 163 s and left -17.4 ps with four endpoints and 50 ps of TNS, for
158 um2 more area. The same repair run in the routing stage's own session, right after its global
route and without incremental routing, was still in ``repair_design`` after 9 minutes. Repair
therefore needs a stage of its own that reads the saved global route, and the route stage then
routes globally again. That stage is not written yet.

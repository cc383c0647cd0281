r07: top global route, placement and clock tree
===============================================

Run r05 left the top with 131,086 global route overflow, most of it on M6 over tiles 0, 2, 4 and 6,
and -426 ps at SS after placement. The top went through placement and global route eight times,
each change judged at global route, then through the clock tree on the routed tile's views. The
stages ran with five threads.

Diagnosis
---------

The per-layer map and a count of M6 guide length over tiles 0 and 4 by driver gave six causes, in
order of their share:

- The output pins sat below columns 1 and 2, so every output bit gathered both group results in two
  places. That is five wires per bit across the column 1/2 boundary, where three suffice.
- The placer spread the cells of one bus bit along spine A. Output flops, ``IN_REG`` and the hold
  register ended up far from their pins, and ``IN_REG`` partly in the notch.
- ``repair_design`` strung five or six small buffers along each group bus bit (driven by an OAI22x1),
  6,191 buffers in all. Spine A above column 1 reached 91% utilization, with 700 um2 of repeaters.
  Along the clamp enable (4,144 loads) it built a chain of about 90 buffers, 3 ns.
- The global router takes five of the nine M6 tracks of every gcell over a hard macro for itself,
  whatever the macro's obstructions (a test with the tile's obstructions and pins removed gave the
  same). With the 0.10 derating, three tracks per gcell were left for the buses over a tile.
- The M5 to M8 via stacks of the top grid were as tall as the M8 straps. In the spines they cut
  every M6 track under an M8 strap every 2.7 um, which the congestion map shows as stripes at the
  M5 strap pitch.
- The odd group bus ran the whole length of spine A to reach column 0 and spine C.

.. image:: img/r07_top_congestion_strips.png
   :width: 600

Fixes
-----

- Output pins all lie below column 1 and the column 1/2 channel, bits k and k+512 side by side, on
  M7 tracks clear of the tile grid's M7 straps.
- Before global placement, a Tetris pass places the clamps at their tile pins, the column ORs between
  their clamps, ``IN_REG`` and the hold register above column 2 at the bit's tile pins, the output
  and beat 0 hold flops at their output pins, and the port buffers beside them. They are held fixed
  while the placer fills in the rest.
- Global placement runs on wirelength only. Its timing-driven mode doubled the free cells' area with
  repeaters around the fixed cells and diverged.
- The clamp enable and ``scan_en`` (3,199 loads) get a buffer tree by location (24 loads, then 12
  buffers a level).
- Each group bus bit gets one repeater per column at its tile pins. The even bus stays in spine A.
  The odd bus is repeated in the spine C band, which now spans all three columns, so it climbs to
  spine C above column 2 and never runs along spine A.
- Repair estimates signal wires with M6's resistance, and leaves out pin swaps and clones, which
  would move a don't-touch tile output net.
- M6 and M7 are not derated over the tiles and keep 0.10 elsewhere.
- The M5 to M8 via stacks keep two cut rows.
- The clamp enable has two core cycles (a multicycle path with its reason in the functional
  constraints). The clamp register changes only while the clamp cells pass zeros or while the
  output stage discards the blocks in flight with the clamp register itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Overflow
   * - r05b
     - before
     - 11,278
     - 2,415
     - 16,179
     - 3,882
     - 89,753
     - 7,579
     - 131,086
   * - r07a
     - pins, anchors, fanout trees
     - 16,238
     - 5,196
     - 17,311
     - 7,187
     - 68,563
     - 13,040
     - 127,535
   * - r07b
     - M6 wire estimate
     - 15,292
     - 4,847
     - 16,160
     - 7,305
     - 61,508
     - 12,595
     - 117,707
   * - r07c
     - group bus repeaters in spine A
     - 7,587
     - 342
     - 9,177
     - 1,753
     - 38,442
     - 5,124
     - 62,425
   * - r07e
     - odd bus through spine C
     - 3,305
     - 71
     - 3,692
     - 687
     - 17,703
     - 844
     - 26,302
   * - r07f
     - M6 and M7 not derated over tiles
     - 1,635
     - 156
     - 2,332
     - 436
     - 8,496
     - 2,809
     - 15,864
   * - r07g
     - routed tile's views
     - 1,684
     - 161
     - 2,611
     - 427
     - 8,358
     - 2,750
     - 15,991
   * - r07h
     - via stacks of two cut rows
     - 1,526
     - 133
     - 2,057
     - 342
     - 5,017
     - 2,756
     - 11,831

Runs r07a to r07f read the placed tile's views, r07g and r07h the routed tile's views, with the top
resynthesized against them. A further run with the top grid's M5 straps 10.8 um apart instead of
5.4 um gave 11,365 (M6 4,889, M7 2,783, M4 1,972). The 5.4 um pitch stays, since 4% less overflow does not pay
for the longer rail runs to a strap. Run r07d (the odd bus repeated in the band over columns 0 and 1 only)
was stopped at placement, because repair put 1,345 buffers on the leg from column 2 to column 1 in
spine A above column 1.

Placed timing at SS (placement parasitics, ideal clocks) was +11.9 ps in r07a, +15.9 ps in r07e and
+21.5 ps in r07g, with no failing endpoint. Before timing repair it was -138 ps, to the beat 0 hold register. Spine A utilization by column in r07e was 16%, 74% and 64% (columns 0, 1
and 2), against 20%, 91% and 70% in r07a.

Global placement took 90 s, detailed placement with repair 130 s and global routing 21 to 26
minutes a run, nearly all of it in the ten rounds of rip-up. The cut
loads of r07h against r05b (usable tracks now count M6 and M7 over the tiles without derating):

.. code-block:: text

   Cut                                                      Layers    Usable  Wires  Load  r05b
   notch south edge across tile 6                           M7          1404   1036   74%   59%
   notch west edge down the column 1/2 channel and tile 4   M3,M5,M7    2001    870   43%   75%
   spine A between columns 0 and 1                          M2,M4,M6    3361    615   18%   27%
   spine A between columns 1 and 2                          M2,M4,M6    3361    766   23%   44%
   spine A to spine C, column 0/1 channel and tile 3        M3,M5,M7    2001   1115   56%   67%
   output stage to the south edge across tiles 0 and 2      M3,M5,M7    3409   1347   40%   53%

.. image:: img/r07_top_floorplan.png
   :width: 600

.. image:: img/r07_top_congestion.png
   :width: 600

The floorplan check passes on the placement of r07h (15 passed): spine A at 51.7%, the spine C band
at 58.4% and the control strip at 55.8%.

Clock tree
----------

The clock tree stage ran on the placement of r07h with the routed tile's views. The tree builder
reads the tile's insertion delay from its Liberty view (259 ps at SS, 148 ps at FF, the mean of the
rising and falling clock-tree paths) and builds the tiles' clock pins as a tree of their own, which
it balances against the register tree.

.. code-block:: text

   TILE CLOCK slow: top registers 412 ps, tile insertion 259 ps, tile registers 434 465 442 464 433 475 441 453
   TILE CLOCK fast: top registers 247 ps, tile insertion 148 ps, tile registers 257 285 266 284 255 295 265 273

After repair (placement parasitics, both corners in one session, 140 s for the stage):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - Setup, clk
     - +9.0 ps, TNS 0
     - +191.7 ps
   * - Hold, clk
     - +35.7 ps
     - +17.3 ps
   * - Hold, ring_clk
     - -3,473 ps
     - -3,689 ps

Repair added 2,591 hold buffers, about two on each ``in_data`` input (its minimum delay of 0 counts
from the mean clock arrival, and ``IN_REG`` is clocked 35 ps after the mean at FF) and the rest on
scan paths. The ring_clk hold figures are the flow's own: with ``scan_en`` free, its clk-based input
delay reaches the ring chain's enables across two asynchronous clocks without a common period.
Sign-off holds ``scan_en`` by case analysis in every mode, so the path does not exist there.

The clamp check passes on the netlist after the clock tree (9 passed, 4,144 clamps on
``clamp_pass``, up to six repeaters on the enable).

Capacity underflow
------------------

From r07f on, the global route stage added a region adjustment of 0.10 on M6 and M7 outside the
tiles, with no layer adjustment on them. The router then warned more than 1,000 times (the message
limit) that a reduction underflowed, and its resource table gave M6 and M7 36 and 30 times their
tracks:

.. code-block:: text

   [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65527
   M6         Horizontal    1193750      43684654          -3559.45%
   M7         Vertical      2026525      61618120          -2940.58%

Gcells that the grid already fills had their capacity wrapped to about 65,530 tracks, so the figures
of r07f to r07h are not a true count. Run r08 repeats the global route of the same placement without
the region adjustment.

Open
----

- Global route still overflows (11,831 as reported here, 6,365 without the region adjustment in r08),
  so the floorplan is not accepted and the top was not routed in detail. No final database, DEF or GDS of the top exists. The rest lies in a cloud at the
  west edge of column 2, where the odd input bits turn east from the column 1/2 channel towards
  ``IN_REG`` while the column 2 result and the even bus run west, and in M4 and M7 at the M5 straps
  in spine A above column 1.
- The stages after the clock tree (route, finish, views, GDS with the tile's GDS merged) are written
  and parse, but have not run to the end. The views stage ran once on an unrouted copy.
- Hold on ring_clk in the flow's free ``scan_en`` analysis, as above.

The next step for the global route is to take the input bits of the notch's west edge off spine A
above column 2. With their ``IN_REG`` and hold register bits and both group bus drivers in the spine
C band above column 2, those pins would run east along spine C, the odd group bus would leave west
along spine C at once, and the even group bus would come down across tile 6 in place of the odd
bus's climb. The band above column 2 would need about 600 um2 more.

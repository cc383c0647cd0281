r07: top global route, placement and clock tree
===============================================

Run r05 left the top with 131,086 global route overflow, most of it on M6 over tiles 0, 2, 4 and 6,
and -426 ps at SS after placement. We took the top through placement and global route eight times,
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
  Along the clamp enable it built a chain of about 90 buffers (3 ns), and the same on ``scan_en``.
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
- The clamp enable and ``scan_en`` get a buffer tree by location (24 loads, then 12 buffers a level).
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

Runs r07a to r07f read the placed tile's views, r07g on the routed tile's views and the top
resynthesized against them. Run r07d (the odd bus repeated in the band over columns 0 and 1 only)
was stopped at placement, because repair put 1,345 buffers on the leg from column 2 to column 1 in
spine A above column 1.

Placed timing at SS (placement parasitics, ideal clocks) was +11.9 ps in r07a, +15.9 ps in r07e and
+21.5 ps in r07g, with no failing endpoint. Before repair it was -138 ps, from the clamp register
through the enable tree. Spine A utilization by column in r07e was 16%, 74% and 64% (columns 0, 1
and 2), against 20%, 91% and 70% in r07a.

==========================
Mimetite-DCC specification
==========================

Mimetite-DCC is the lossless color delta encoder of one GPU render back-end. It takes one 128-byte
block of 4x MSAA color per cycle from the color cache, codes it into one to four 32-byte sectors and
passes it on to the L2 crossbar with a fixed latency. Blocks are coded independently, so memory stays
random-access and no context crosses blocks.

The design has two levels in ASAP7. Eight copies of the hardened encoder tile ``dcc_tile`` sit on the
switchable rail VDD_CMP. The always-on top level ``dcc_top`` sits on VDD, hands blocks round-robin to
the tiles, merges their results in order, passes blocks through raw while compression is off and holds
a register ring node on its own clock. The core clock is 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C.

The ports, registers and the outcome of every event at the ports are given in the Mimetite-DCC
interface specification. The Python reference model in ``model/`` is the bit-exact definition of the
block format described below.


Block format and coding
=======================

Input block
-----------

A block is 4x2 pixels with four RGBA8 samples each, 1,024 bits in all. Pixel ``p = 4y + x`` (x 0 to 3,
y 0 to 1) occupies ``in_data[128p +: 128]``, sample ``s`` of it is ``[128p + 32s +: 32]`` and channel
``c`` (0 R, 1 G, 2 B, 3 A) is bits ``[8c +: 8]`` of the sample. Beat 0 of a block is ``in_data[511:0]``
(row y = 0, pixels 0 to 3) and beat 1 is ``in_data[1023:512]`` (row y = 1, pixels 4 to 7).

Coding steps
------------

All arithmetic is per channel and modulo 256.

* **Dedup.** Each pixel's samples are reduced to a list of unique fragments in sample order. The list
  starts with ``F0 = S0``. For ``s = 1..3``, a sample equal to an existing fragment ``Fj`` gets pointer
  ``ptr_s = j``, and a new one is appended and gets the next index. A pixel therefore has ``n_p`` = 1 to
  4 fragments, and a pointer never exceeds the number of fragments found before it. ``ptr_0`` is always
  0 and is not sent.
* **Prediction.** The first fragment ``P_p`` of pixel 0 is the anchor, sent as 32 raw bits. Every other
  first fragment is predicted from first fragments of the same block, as in the table below.
  The residual is ``e_p = (P_p - pred) mod 256``, read as a signed 8-bit value.
* **Differences.** Fragment ``j >= 1`` of every pixel (pixel 0 included) is coded as
  ``d(p,j) = (F_j - F_0) mod 256``, read as signed.
* **Width select.** The width of a signed value is 0 for 0, otherwise the least ``w`` in 1 to 8 with
  ``-2^(w-1) <= v <= 2^(w-1) - 1``. So width(-1) = 1, width(1) = 2 and width(-128) = width(127) = 8.
  Channel width ``W_c`` is the largest width over every residual and every difference of that channel
  in the block. The anchor takes no part. ``W = W_R + W_G + W_B + W_A`` (0 to 32) is the length of one
  coded fragment.
* **Packing.** Fields are laid out LSB first from bit 0, as in the layout table.
* **Raw fallback.** If the packed length ``T`` exceeds 768 bits (three sectors), the raw block is sent
  instead.

.. list-table:: Predictor for the first fragment of pixel p
   :header-rows: 1
   :widths: 25 20 55

   * - Pixel
     - Position
     - Prediction
   * - 0
     - x = 0, y = 0
     - none, anchor sent raw
   * - 1, 2, 3
     - y = 0, x > 0
     - left, ``P_(p-1)``
   * - 4
     - y = 1, x = 0
     - upper, ``P_(p-4)``
   * - 5, 6, 7
     - y = 1, x > 0
     - median edge rule on ``a = P_(p-1)``, ``b = P_(p-4)``, ``c = P_(p-5)``

The median edge rule compares unsigned channel values. If ``c >= max(a, b)`` the prediction is
``min(a, b)``, else if ``c <= min(a, b)`` it is ``max(a, b)``, else it is ``a + b - c``. The last case
lies between ``a`` and ``b`` and needs no wrap.

Packed layout
-------------

.. list-table:: Packed block, positions from bit 0 of ``out_data``
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Content
   * - Header
     - [15:0]
     - ``W_R`` in [3:0], ``W_G`` in [7:4], ``W_B`` in [11:8], ``W_A`` in [15:12]
   * - Anchor
     - [47:16]
     - ``P_0``, R in the low byte
   * - Pixel 0 to 7, in order
     - ``L_p`` each
     - pointer bits, then the residual fragment (pixels 1 to 7 only), then the difference fragments
       ``j = 1 .. n_p - 1``
   * - Pointer bits
     - 6 at the start of each pixel
     - ``ptr_1`` at +0, ``ptr_2`` at +2, ``ptr_3`` at +4, two bits each
   * - One fragment
     - ``W`` bits
     - R field (``W_R`` bits), then G, B and A, each the low ``W_c`` bits of the two's complement value
   * - Padding
     - [1023:T]
     - zero

The pixel length is ``L_p = 6 + W`` for pixels 1 to 7 and ``6`` for pixel 0, plus ``(n_p - 1) W`` for
the differences. With ``K`` the number of difference fragments in the block (0 to 24), the total is

   ``T = 96 + W (7 + K)``

so a flat block (every sample equal) gives ``T = 96`` and one sector, and the largest length is
``96 + 32 x 31 = 1,088`` bits, which an 11-bit length holds. A decoder reads the widths first, and each
pixel's pointers give its fragment count (largest pointer plus one), so every field boundary is known.

Sector count and enables
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 15 20 30

   * - Case
     - Count
     - ``out_sector_en``
     - ``out_data``
   * - Packed, ``T`` <= 256
     - 1
     - 0001
     - packed bits, zero above ``T``
   * - Packed, 256 < ``T`` <= 512
     - 2
     - 0011
     - packed bits, zero above ``T``
   * - Packed, 512 < ``T`` <= 768
     - 3
     - 0111
     - packed bits, zero above ``T``
   * - Raw fallback, ``T`` > 768
     - 4
     - 1111
     - the input block unchanged
   * - Bypass
     - 4
     - 1111
     - the input block unchanged
   * - Lost block
     - 0
     - 0000
     - zero

The count alone tells a decoder whether a block is packed or raw. Sector ``k`` is
``out_data[256k +: 256]``. Note that lengths of 769 and 770 bits cannot occur, because 673 is prime and
674 has no factor pair within the ranges of ``W`` and ``7 + K``. The first length above the raw limit
is 771 (for example ``W = 27`` with ``K = 18``), and the limit itself is reached exactly by
``W = 32, K = 14``, ``W = 28, K = 17`` and ``W = 24, K = 21``. Our vectors cover 768 and 771.

A lost block is the result of a block that was in flight when VDD_CMP power good fell. It leaves in its
own place in the order with ``out_valid`` high and every other output zero.


Top microarchitecture
=====================

Timing of one block
-------------------

.. list-table:: Cycles of a block accepted in cycle 0
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - 0
     - ``in_valid`` and ``in_ready`` high at the port
   * - 1
     - ``IN_REG`` holds the block. Group bus ``n mod 2`` carries beat 0 and ``blk_valid`` of tile
       ``n mod 8`` is high (compression only). The hold register takes ``IN_REG[1023:512]``.
   * - 2
     - the group bus carries beat 1 from the hold register
   * - 2, bypass
     - beat 1 on the group result bus, beat 0 in the output-stage hold register
   * - 3, bypass
     - ``OUT_REG`` drives the result at the port
   * - 17
     - tile result beat 0 with ``res_valid`` and ``res_count`` at the tile pins, clamped and ORed onto
       the group result bus, taken by the output-stage hold register
   * - 18
     - tile result beat 1 on the group result bus
   * - 19
     - ``OUT_REG`` drives the result at the port

.. list-table:: Latency from acceptance at the input port to ``out_valid``
   :header-rows: 1
   :widths: 55 20 25

   * - Stage
     - Compression
     - Bypass
   * - Port to ``IN_REG``
     - 1
     - 1
   * - Beat 0 at the tile pins to result beat 0 at the tile pins
     - 16
     - 0
   * - Result beat 1
     - 1
     - 1
   * - Into ``OUT_REG``
     - 1
     - 1
   * - Total
     - 19
     - 3

Both latencies are fixed and well inside the specification's bound of 28 cycles, so results leave in
acceptance order and carry no tag.

Input stage
-----------

``IN_REG`` loads ``in_data`` in every cycle without reset. Only the bus selects, which are reset, decide
whether it reaches a bus, so stale data never leaves. Block numbers count accepted blocks from 0 after
each core reset and each entry to compression (the counter is cleared during the tile reset sequence).
Block ``n`` goes to tile ``n mod 8`` and group ``n mod 2``, so the even group holds tiles 0, 2, 4 and 6
and the odd group tiles 1, 3, 5 and 7. Bypassed blocks are numbered the same way, which only decides the
group bus they use.

Each group has a 512-bit input bus. Beat 0 of a block is driven from ``IN_REG[511:0]`` and beat 1, one
cycle later, from the 512-bit hold register. Consecutive blocks alternate groups, so in any cycle one
group bus carries a beat 0 and the other a beat 1, and a single hold register serves both groups. A
group bus is zero in every cycle in which it carries no beat. A tile receives a block at most once in
8 cycles.

Group result buses and bypass gates
-----------------------------------

Every tile output bit passes a clamp cell (``dcc_clamp``, an AND2 to 0) in the top, placed at the
tile's pin. The clamped results are ORed in pairs where two tiles face each other: tiles 1 and 3, 0
and 4, and 2 and 6 across spine A, and tiles 5 and 7 in spine C. The even group result bus is the OR
of the column 1 and column 2 pairs, and the odd one the OR of the column 0 pair and the spine C pair.
Each is then ORed with its group input bus ANDed with the bypass select. The bypass gate sits at the
spine, so bypass needs no separate 1,024-bit path. Only one result bus per pair runs along a spine,
which the routing of the top needs (runs r03 and r05).

.. list-table:: Clamp enable (1 = outputs forced to 0)
   :header-rows: 1
   :widths: 30 70

   * - ``scan_mode``
     - Clamp enable
   * - 0
     - the clamp register of the mode controller
   * - 1
     - ``~pwr_cmp_good`` taken straight from the port

Record and output stage
-----------------------

A top-side record of accepted blocks holds ``{valid, group, bypass}``. It is a shift register that
delays a compressed block by 16 cycles and a bypassed one by none, so it tells the output stage which
group carries a beat 0 in the next cycle. The output stage never uses ``res_valid`` for this. An SVA
assertion checks that ``res_valid`` of the group equals the record's prediction whenever the clamps are
off.

The output stage holds beat 0 (512 bits, the count and the derived sector enables) for one cycle and
then loads ``OUT_REG`` with both beats, the count, the enables and ``out_valid``. Data of disabled
sectors is zero, and ``OUT_REG`` loads zeros in every cycle without a result. A bypassed block takes
count 4. A compressed block whose beat 0 or beat 1 met the clamp register is lost and takes count 0 with
zero data, whatever the clamp cells passed in the cycle they closed.

Mode controller
---------------

One state machine on ``clk`` owns ``in_ready``, the bypass select, the clamp register and the tile reset
(``rst_n`` of every tile). Its inputs are the MODE request bit and ``pwr_cmp_good``, each through its own
2-flop synchronizer, and a busy flag that is high while any block is in flight. A block is in flight
from the cycle after its acceptance to the cycle before its result is at the output port. The outputs
are registered and decoded from the next state, so they change together with the state.

.. list-table:: Controller states and outputs
   :header-rows: 1
   :widths: 14 9 9 8 9 51

   * - State
     - ``in_ready``
     - Bypass
     - Clamp
     - Tile reset
     - Leaves for
   * - BYPASS
     - 1
     - 1
     - 1
     - 1
     - PG_WAIT when the request is compress and power good is 1
   * - PG_WAIT
     - 1
     - 1
     - 1
     - 1
     - BYPASS on a bypass request, BYP_DRAIN after 64 consecutive cycles of power good (a 0 restarts
       the count)
   * - BYP_DRAIN
     - 0
     - 1
     - 1
     - 1
     - BYPASS on a bypass request or power good 0, TILE_RESET when no block is in flight
   * - TILE_RESET
     - 0
     - 1
     - 1
     - 1
     - BYPASS on a bypass request or power good 0, COMPRESS after 8 cycles
   * - COMPRESS
     - 1
     - 0
     - 0
     - 0
     - LOSS on power good 0, CMP_DRAIN on a bypass request
   * - CMP_DRAIN
     - 0
     - 0
     - 0
     - 0
     - LOSS on power good 0, BYPASS when no block is in flight
   * - LOSS
     - 0
     - 0
     - 1
     - 1
     - BYPASS when no block is in flight

Conditions are tested in the order given in each row. The sequences are:

* **To compression.** From BYPASS the controller waits in PG_WAIT until power good has been high for 64
  cycles, while bypass traffic still flows. It then lowers ``in_ready``, drains the bypassed blocks in
  BYP_DRAIN, holds the tiles in reset for 8 cycles with their clock gates open, and enters COMPRESS
  with the block number at 0 and the clamps off.
* **To bypass.** From COMPRESS a bypass request lowers ``in_ready``, and CMP_DRAIN waits until every
  compressed block has left. BYPASS then turns the clamps on, selects bypass and asserts tile reset in
  the same cycle.
* **Power loss.** A fall of power good in COMPRESS or CMP_DRAIN is the only event that skips the drain.
  LOSS clamps from its first cycle, asserts tile reset and sets the sticky power-loss bit. Every block
  still in flight leaves as a lost block in its own slot. The controller then returns to BYPASS. The
  sticky bit clears when the controller next enters COMPRESS.

The applied state is reported in STATUS, never the requested one. STATUS bit 0 is the clamp register,
bit 1 the sticky power-loss bit, bit 2 is high in every state other than BYPASS and COMPRESS, and bit 3
is the synchronized power good.

Ring node and crossings
-----------------------

The ring node is one register stage on ``ring_clk`` (5 ns, asynchronous to ``clk``). It forwards or
answers every 16-bit packet one cycle after it enters and holds the MODE register, whose bit 0 requests
bypass (1) or compression (0). The packet format and register table are in the interface specification
(section Ring).

Every crossing carries a level. The MODE bit crosses to ``clk`` through a 2-flop synchronizer, and each
STATUS bit crosses to ``ring_clk`` through its own 2-flop synchronizer. There is no toggle or handshake,
so a reset of either domain alone leaves the two sides agreeing again after a few cycles. A MODE value
holds for at least one ring cycle, longer than the two core cycles the synchronizer needs, so the
controller sees every value written.

The STATUS bits are synchronized one by one, so the bits of one controller change can reach the node
up to two ring cycles apart (one from the sampling edge, since the wires are bounded to one core cycle,
and one from a late first stage). The node holds bit 2 high in each cycle in which bit 0, 1 or 2
changes at its synchronizer output, in the cycle after it and in the three cycles after a ring reset.
A read with bit 2 at 0 therefore carries one controller state and never a mix. Software polls until bit
2 is 0, from the fifth ring cycle after its MODE write on.

Resets
------

.. list-table:: Reset of each domain alone
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Mechanism
     - Effect
   * - Core (``rst_n``)
     - asynchronous at the port, both edges passed to ``clk`` through a 2-flop synchronizer
     - The synchronized reset falls two or three cycles after ``rst_n``, and ``in_ready`` with it (the
       ``in_ready`` register is ANDed with the synchronized reset). At the next edge every ``clk``
       register resets synchronously, the controller enters BYPASS with clamps on and tile
       reset asserted, and blocks in flight are dropped without ``out_valid``. MODE and the ring are
       untouched, so a compress request re-runs the sequence to compression after release.
   * - Ring (``ring_rst_n``)
     - synchronous to ``ring_clk``, timed like a ring input
     - MODE returns to bypass and the node and its STATUS synchronizers reset. The controller sees a
       bypass request and drains into BYPASS, so no block is lost. No packet is taken while the reset is
       low.
   * - Tiles
     - the controller's tile reset register, synchronous
     - asserted in every state but COMPRESS and CMP_DRAIN, so a tile is only reset while its outputs
       are clamped. All tile clock gates are open in reset, so gated state is reset or overwritten.

No flop has an asynchronous reset, because the ASAP7 scan flip-flops have none. The core reset is a
``clk`` register, so its assertion reaches every register and ``in_ready`` on a ``clk`` edge and is timed
like any other path. Every flop resets synchronously or, in the data path, has no reset.


Tile microarchitecture
======================

Units
-----

The tile codes one block every 8 cycles with a fixed latency. Its units are, in data-flow order:

* the beat register and the raw buffers, which store the block for the raw fallback;
* the dedup unit, which finds each pixel's fragments and pointers as the beats arrive;
* the predictor and residual unit, with the median edge rule, and the difference unit;
* the width select, which takes the per-channel maximum width over the block;
* the offset unit, which forms every pixel's length and the prefix sum of bit offsets, and the total
  length with its sector count;
* the packer, which writes one pixel per cycle at its offset into the 768-bit pack buffer;
* the result stage, which sends the pack buffer or the raw block in two beats.

Storage is flip-flops only and every array holds fewer than 2,000 bits. The raw buffers and the
per-block stage registers are written through clock gates (``dcc_clock_gate``), since each is written
once in 8 cycles. The pack buffer is gated by word. The result register is loaded twice and then
cleared, so the tile drives zeros outside its two result cycles. Each pixel write into the pack buffer
clears every bit above its own field, and the first write of a block (header, anchor and pixel 0)
starts at bit 0. No output can carry an older block or power-up state.

Latency and per-block copies
----------------------------

``blk_valid`` at the tile pins in cycle ``t`` gives ``res_valid`` at the tile pins in cycle ``t + 16``,
with result beat 1 in ``t + 17``. The latency never depends on the data.

A per-block store is written once per block and read until its last use, so it needs
``ceil(lifetime / 8)`` copies when blocks arrive 8 cycles apart. For the raw buffers the lifetime is the
raw window ``W``, from the write of beat 0 to the last raw read, so ``RAW_BUFFERS = ceil(W / 8)``. The
current tile has ``W = 15``, so ``RAW_BUFFERS`` is 2, which is the module's default value. A hardened
tile is instantiated without parameter overrides, so a change of ``W`` past 16 must change that
default. An SVA assertion in the tile checks that no per-block store copy is written before its last
read.

Pipeline stages
---------------

Cycle 0 is the cycle in which ``blk_valid`` is high at the tile pins. Pixel ``p`` passes read (cycle
``2 + p``), fetch (``3 + p``), compress (``4 + p``), place (``5 + p``), align (``6 + p``) and merge
(``7 + p``), so the packer takes one pixel per cycle and no stage holds two blocks.

.. list-table:: Tile pipeline
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - Beat 0 is captured in the 512-bit beat register through a clock gate.
   * - 1
     - Row 0: raw buffer low half written, dedup (pointers and new-fragment flags), difference width
       data, left residuals of pixels 1 to 3. The row 0 store takes the first fragments for the
       predictor.
   * - 2
     - Row 1 on the same hardware: raw high half, dedup, difference width data, the upper residual of
       pixel 4 and the median residuals of pixels 5 to 7. Pixel 0 is read from the raw buffer.
   * - 3
     - Width select (per-channel widths 0 to 8, ``W`` and the fragment prefix sums). Fetch of pixel 0.
   * - 4
     - Products ``W`` times the prefix sums, and ``W``, ``2W`` and ``3W`` for the place stage.
   * - 5
     - Offsets ``48 + 6p + W M_p``, the total length and the sector count are stored.
   * - 6 to 13
     - Align, one pixel per cycle: shift within a 64-bit word and decode the word selects. Pixel 0
       also carries the header and the anchor.
   * - 7 to 14
     - Merge: pixel ``p`` is written into the pack buffer at the end of cycle ``7 + p``.
   * - 15
     - The result register loads beat 0 (pack buffer, or the raw low half for a count of 4). A 256-bit
       hold register keeps pack buffer bits 767 to 512, because the next block's first write clears
       the buffer at the same clock edge.
   * - 16
     - ``res_valid`` and ``res_count`` at the pins, and the result register loads beat 1.
   * - 17
     - Beat 1 at the pins, and the result register is cleared.

The raw window runs from the beat 0 write at the end of cycle 1 to the last raw read in cycle 16, so
``W = 15`` and two raw buffers suffice. Every other per-block store lives 8 cycles or less and has one
copy. Difference fragments are computed again from the raw buffer at fetch rather than stored, which
keeps the tile at about 5,700 flip-flops instead of the planned 6,500.

The tile reset ``rst_n`` is registered at the pin like the block beats, so its fan-out to the clock
gates and control flops starts a cycle. The controller holds it for 8 cycles, so the extra cycle costs
nothing.


Floorplan
=========

The RTL is frozen, and with it the outline below. Both follow from the synthesized netlists at 58%
utilization in the tile and 56% in the top-logic regions, as the floorplan script computes them. A
later RTL change needs a reason from a report, a review finding or a failing test.

The spine C band and the control strip inside that outline were sized again after run r37, for a
reason from the own utilization check: sized from the synthesized cells alone, with the band's rows
rounded down to seven, the placed band held 64.4% and the strip 80.9% of their rows in run r34, and
70.3% and 81.6% in run r37, against the check's 61%. Each now takes what placement added to it in
r37 as an allowance (20% and 60%), and the band's rows are rounded up, which gives nine rows and a
6.480 um wide strip. The bounding box, the L area, the tile sites, the channels and spine A keep their
sizes. On the placed top of the global route trial r38 the band held 54.7% and the strip 52.5%.

The outline is an L, three tile sites across and three up, with the north-east site notched for the
color cache. From south to north the rows are tile row 0, spine A, tile row 1, spine C, tile row 2 and
a control strip. Sites are given as (column, row) from the south-west corner.

.. list-table:: Tile sites
   :header-rows: 1
   :widths: 25 15 15 45

   * - Site
     - Tile
     - Group
     - Orientation (pin edge)
   * - (1,0), (2,0)
     - 0, 2
     - even
     - R0 (north, to spine A)
   * - (1,1), (2,1)
     - 4, 6
     - even
     - MX (south, to spine A)
   * - (0,0)
     - 1
     - odd
     - R0 (north, to spine A)
   * - (0,1)
     - 3
     - odd
     - MX (south, to spine A)
   * - (0,2), (1,2)
     - 5, 7
     - odd
     - MX (south, to spine C)

Every tile has its signal pins on one edge, so one abstract serves every site. A tile has 518 input
pins (``blk_data``, ``blk_valid``, ``rst_n``, ``scan_en``, ``scan_in``) and 518 output pins plus the
clock, alternating on M3 and M5.

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure and derivation
   * - Tile flip-flops
     - 5,723 of 27,783 cells (r04)
   * - Tile cell area
     - 4,477 um2 after the scan swap
   * - Tile site
     - 4,477 um2 / 0.58 = 7,719 um2, so a core of 99.8 x 77.8 um and a die of 100.656 x 79.380 um
       with the pin band
   * - Top logic
     - 3,192 flip-flops, 4,144 clamps (518 per tile) and 13,802 logic cells in all before placement.
       Spine A takes 13,904 cells and 2,141 port buffers plus 30% for repeaters, 3,108 um2; the
       spine C band 1,552 cells and the odd bus repeaters, 360 um2, plus 20% for what placement
       adds, 432 um2; the control strip 26 cells, 9.5 um2, plus 60%, 15.2 um2
   * - Spine A
     - 18.360 um tall across the whole outline: rows of 325.296 x 17.280 um (5,621 um2, of which 56%
       holds the 3,108 um2) and a 0.54 um halo on each side, with one row of bump sites on its
       centerline
   * - Spine C band and channels
     - spine C 11.880 um, whose band of nine rows, 2.430 um (791 um2, of which 56% holds the
       432 um2), holds the clamps and the pair OR of tiles 5 and 7; plain channels 11.664 um
   * - Control strip
     - 16 rows, 6.480 x 4.320 um (28.0 um2 for 15.2 um2 at 56%), at the west end of the north edge
   * - Outline
     - bounding box 327.888 x 275.400 um (90,300 um2) with the notch of 101.952 x 85.320 um blocked,
       81,602 um2 of L

Spine A holds the input stage in its east half near the notch, the output stage above column 0 and
the west 60% of column 1, and the clamps, group ORs and bypass gates of the six tiles that face it.
The clamps and column OR of a bus bit sit at that bit's tile pins. ``IN_REG`` and the hold register
are spread in bit order from 65% of column 1's width to 95% of column 2's, over the foot of the
column 1/2 channel, where the odd bits come down from the notch's west edge. The even bits come down
across tile 6 from the notch's south edge and reach their registers within about 47 um of their
pins. An output flop sits above its pin. The pair and column ORs whose result bit runs more than 100 um
to its output stage gate, those of tiles 2 and 6 and of the odd pair, are OR2x6: as OR2x2 their
routed nets carried about 50 fF and gave 21 of the 62 pins over the slew limit in run r34. Each group bus bit gets one repeater per column, and each
group bus mux or bypass gate whose net spans more than 60 um drives it through a BUFx6f beside it,
where chains of small repeaters filled spine A above column 1 (run r20). A band
along spine C, nine rows across all three columns, holds the clamps and OR of tiles 5 and 7 and the
odd group bus. That bus climbs from its driver to the band at the bit's tile pins in the driver's
column, over tile 4 or tile 6, runs west along spine C, and comes down to column 0 across tile 3.
In each column, the bit's loads in spine A (tiles 1 and 3 and the output stage) hang on a BUFx4f of
their own in spine A below the band repeater. Driven from the band, their far ends saw over 400 ps of
slew, and one output stage gate took 230 ps on the worst path (run r22). In the driver's own column
that BUFx4f hangs on the driver's net in spine A instead, since the band repeater's net there ran
from the band to column 0 and back down to spine A, 260 um with about 100 um of M2, and its spine A
BUFx4f's input read the worst slew of run r39 (614 ps). The clamp enable, ``scan_en`` and the
input stage's select registers reach their loads through trees built by location: groups of 24
loads along 20 um strips of the die behind a BUFx4f each, and those buffers in groups of 12 behind a
BUFx12f. The clamp enable's upper levels are split instead by halving each set across its longer
side down to 6 buffers, since its second-level nets spanned half the die and their far ends read the
worst slews of run r40 (677 ps); the select trees keep their groups, which are a level shallower.
Block input pins sit on both notch edges with bits ``k`` and ``k + 512`` on the same edge. A 0.1 um
strip along the notch's west edge keeps M2, M3 and M5 off it, because the detailed router put via
enclosures on M2 within 13 nm of the notch obstruction at those pins' ends and could not mend them
(runs r31 and r33). The tile's abstract leaves a 0.432 um margin free of obstructions inside its
outline at both side edges, and the router ran M3 wires along it with vias down to M2 whose line
ends came within 13 nm of the tile's obstruction at the west edges (runs r42 to r46), so the
floorplan closes these margins on M2 and M3. At the west edges the closure starts 18 nm outside
the outline, since a via on the M3 track just outside would otherwise end its M2 line 13 nm from
it. Output
pins sit on the south edge under column 0 and the west 60% of column 1, bits ``k`` and ``k + 512``
side by side, in the order of the tile's result pins. Ring, test and power-control pins sit on the
north edge next to the control strip, and ``clk`` and ``rst_n`` enter at the notch corner.
``in_ready`` leaves there too, and its port buffer, its gate, the control stage's ready register and
both stages of the core reset synchronizer sit at the east end of the spine C band below the pin,
with the gate on its registers' own nets, since in spine A the port path missed setup (runs r29 and
r30).

The block input nets run up to about 270 um from the notch edges to their port buffers beside
``IN_REG``. A net longer than 150 um gets one BUFx4f where it crosses the spine C band, because the
port's driving cell alone gave up to 670 ps of slew at the port buffer (run r22). Placed below its
pin, every repeater of the notch's west edge had the same x, and 280 of them stood in the band
between x 218.5 and 233.7 um, at the notch corner, whose VDD then dropped 1.98% (run r41). A
repeater whose loads lie more than 55 um east of its pin now stands halfway between the pin and its
loads in x, which lengthens no path, since the band lies between the pins and spine A; any other
stands below its pin, and one of the notch's west edge 6 um west of it, in the column 1/2 channel.
In a first placement of run r43 all of them stood halfway, over x 235 to 274 um, but every net then
turned east along spine C under the notch, and the global route after the tree overflowed there (116
in all, 62 of it in x 228 to 239 um and y 177 to 190 um, against 42 in run r41). Split so, 133 stand
in the channel between x 215 and 225 um and 147 between x 250 and 274 um, and that global route
overflowed by 37, none of it at the notch corner, with 9,000 um less wire than r41's. The placer left
the port buffers of the north edge's inputs near their pins, and the legalizer then carried them
down to spine A, 180 um from the pin with no repeater, where six ring inputs read up to 407 ps of
slew and four scan inputs of tiles 5 and 7 ran down and back up again (run r34). A port buffer whose
loads lie nearer the spine C band than spine A (tiles 5 and 7, the band, the control strip) now sits
in the band below its pin, about 88 um from it, and any other sits in spine A's middle row at the
centre of its loads, where the 150 um rule gives its port net the band repeater. Moved to the band
all of them, those with loads in spine A drove 90 um and more down to them, the ring inputs' gates
read up to 512 ps of slew and ``scan_in[9]`` missed setup into tile 2 by 40.4 ps (run r37). Scan
inputs that go straight to a scan flop, with no port buffer, get the repeater when their flop lies
more than 150 um away (run r25).
``scan_mode``, which the flow's constraints hold by case analysis and so leave without a port buffer,
gets one there too: its port's driving cell drove two gates in spine A with 430 ps of slew (run r33).
The ring and scan outputs' port buffers sit in the spine C band below their north edge pins, about
88 um from them, since the control strip has room for the ring node alone; placed beside their
drivers in spine A, a port buffer drove about 180 um of wire, and a scan output's net took 146 ps
with 441 ps of slew (run r33). Hold on these
inputs is repaired after the port buffer, in spine A, because hold buffers at the pin end packed the
band below the notch to 96% (run r13). Cells that the placement stage adds join the fence of the
spine C band or the control strip when they lie nearer to it than to spine A, since the legalizer
otherwise carries them into spine A, up to 91 um from their loads (run r22).

The first floorplan put the output stage above column 1 and the column 1/2 channel and every
``IN_REG`` bit above column 2, at its tile pins. Spine A there then held the output stage, the input
stage and the input hold buffers at 0.73 to 0.86 cell density after the tree, while column 0 held
under 0.2, and the detailed route left 39,105 violations in it (run r14). The odd inputs also turned
east along spine A at the channel's foot, where most of the remaining global route overflow lay
(run r15). The layout above spreads spine A's cells over all three columns and ends the odd inputs
near where they reach spine A.

Tiles route on M1 to M5. The top routes on M1 to M7 in its own regions and on M6 and M7 over the tiles,
where the global route takes no derating on M6 and M7. After the tree, the global route also takes
half of M2 and M4 inside spine A, so that wires along the spine run on M6 and the lower layers stay
with the cells' own wiring (run r18). The same in spine C, to keep the odd group bus off M2 along
the band, raised the global route's overflow after the tree from 37 to 284, most of it at the notch
corner, and is not used (run r40). M8 and M9 carry power only, and the M5 to M8 via stacks in the spines keep four cut
rows, so M6 runs under the M8 straps. Their V6 cuts keep one column at an 80 nm
row pitch, because the grid generator's 66 nm pitch breaks V6 spacing. The tile grid keeps 0.54 um
beside the tiles and half a row above and below them, because the outer VSS rails of both spines lie
on the edge of a full halo, and the grid generator drops every via stack that reaches into it. Those
rails then read up to 335 mV of drop (run r20).

Over the tiles and spines, M8 and M9 straps are 2.0 um wide, the layers' maximum, at a 6.0 um pitch,
which keeps the 1.0 um gap that the rule deck asks between long M8 and M9 edges. The channels have
room for only one such pair, and each must carry a VDD and a VDD_CMP strap, so their straps stay
1.4 um wide at a 4.8 um pitch. Spine A carries six M8 straps, three VDD and three VSS, and the spine C
band a 0.696 um VDD and VSS pair on its rows. M5 stripes of each rail stand every 2.7 um in the
spines and the control strip, and the channels keep their M5 for signals. The obstructions that keep
the grid's M5 out of the channels reach no further than the tiles, because with a halo they cut the
stripes short of the spines' outer rails, and the top rail of the spine C band then had no stack for
16 um beside the notch corner (run r36, VSS 3.25%). The stripe pair nearest the notch's west edge,
0.08 to 0.40 um from it, is left out of spine C, because every input wire of that edge comes down
the column 1/2 channel past the notch corner, where that pair's stacks on the band's rails and under
its top M8 strap left 16 shorts and spacing violations (run r40). Without that pair, the corner
routed clean, but VDD there read 1.98% against the 1.9% limit, where 280 of the 294 block input
repeaters stand in the band below the notch's west edge (run r41). The tile grid's M6 stands every 5.4 um. A bump site over a tile carries VDD_CMP on the site nearest the tile's centre
and VSS on the other, except under the notch, where the two swap so that VSS sites lie above and
below the east end of spine A. Over top logic every third column carries VSS and the others VDD,
which gives 7 VDD, 11 VSS and 8 VDD_CMP sites. Pads are 24 um wide, about half the pitch, and every
M9 strap under a pad takes the pad's net, so that a bump feeds about eight straps. The east end of spine C lies under the notch and has no site,
so over tile 6 the power straps outside its VDD_CMP pad carry VDD up from spine A (run r24).

.. list-table:: Routing cuts (first plan, M7 ends of M6 runs counted)
   :header-rows: 1
   :widths: 46 14 12 14 14

   * - Cut
     - Layers
     - Usable
     - Wires
     - Load
   * - Notch south edge across tile 6 to spine A
     - M7
     - 1,260
     - 560
     - 44%
   * - Notch west edge down the column 1 and 2 channel
     - M3, M5, M7
     - 1,300
     - 470
     - 36%
   * - Spine A between columns 0 and 1
     - M6, spine
     - 2,300
     - 1,550
     - 67%
   * - Spine A between columns 1 and 2
     - M6, spine
     - 2,300
     - 1,550
     - 67%
   * - Spine A to spine C
     - M3, M5, M7
     - 1,900
     - 1,032
     - 54%
   * - Output stage to the south edge
     - M7
     - 2,520
     - 1,032
     - 41%

The table is the first plan's estimate, before the output stage and ``IN_REG`` moved. The floorplan
is judged by a global route of the top on the tile abstracts, and is accepted only with no overflow.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Mode
     - Clocks
     - Held by case analysis
     - Use
   * - func
     - clk 0.943 ns, ring_clk 5 ns
     - ``scan_en`` 0, ``scan_mode`` 0
     - compression, with the controller's outputs live and timed
   * - bypass
     - clk 0.943 ns, ring_clk 5 ns
     - ``scan_en`` 0, ``scan_mode`` 0, bypass 1, clamp 1
     - PD_CMP off, raw pass-through
   * - shift
     - clk 10 ns, ring_clk 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1
     - scan shift

The tile has the func and shift modes. Setup uncertainty is 30 ps and hold uncertainty 8 ps. The port
budgets are 380 ps on ``in_valid`` and ``in_data``, 520 ps on ``in_ready`` and the ``out_*`` ports, and
2.2 ns on the ring ports, ``ring_rst_n`` included. ``clk`` and ``ring_clk`` are asynchronous, and the
only paths between them are the level synchronizers.

The tiles' clock pins hang on a branch of the top's tree of their own. The tree builder's branch
drove tiles 1, 3, 5 and 7 from one buffer over about 320 um of M6 and M7, which clocked tile 1's pin
108 ps after tile 4's once routed and extracted, with 387 ps of slew, where the tree stage's estimate
read 32 ps (run r29). The tree stage therefore builds the branch again below its root. Tile pins
within 40 um of each other form a group: tiles 1 and 3, 0 and 4, and 2 and 6 across spine A, and
tiles 5 and 7 each on its own at the spine C band. Each group gets a trunk buffer beside the root, a
middle buffer halfway along its path, in the nearest row, and a driver beside each pin; the trunk
and middle buffers are BUFx16f. The path runs first along the root's row region and then across,
except for a group more than 40 um away both ways, tile 5's, whose path crosses first, beside tile
7's branch, and then runs along the spine C band: by the other path its middle buffer sat in spine A
and drove 101 um across tile 3, which the global route made about 170 um, and tile 5's registers
were clocked 700 ps after the pin against 534 to 549 ps for the others (run r41's first tree). The groups are balanced on the estimate by delay buffers beside the
root, ahead of the trunk buffer, whose count and size bring each group's pins nearest the latest
group's, and buffers ahead of the register tree's root then bring the mean clock arrival at the top's
registers 30 ps before that at the tiles' registers on the estimate, since the top's register tree
grows more than the tiles' branch from the estimate to the global route (48 against 8 ps in run r31).
The tiles' registers are clocked at the tile pin's arrival plus the mean clock arrival at the tile's
registers after its pin, which the tile's views stage writes beside each timing view (255 ps at SS
for r29's routed tile). Up to run r32 the top took the view's insertion delay instead (303 ps),
which is the latest register's arrival: flat timing of run r31 then read the top's registers 54 to
97 ps after the tiles', and the paths into the tiles paid for it, since the tile's port budgets
count from its mean. Up to run r33 the groups were balanced by the sizes of their trunk and middle
buffers and by BUFx4 delay buffers that drove the long net to the middle buffer; the groups slowed
with small buffers on long nets grew most from the estimate to the global route, to a spread of
57 ps there in run r33, against 37 ps with the delay buffers at the root on the same placement.
Balanced again by size on the global route after the tree, the branch spread more once extracted
than without that step (50 ps in run r32 against 42 ps in run r31), so it is balanced on the tree
stage's estimate alone. On the routed and extracted top, the ECO stage then shifts each group's clock
by threshold voltage alone, which moves no wire: its buffers move to RVT (later) or SLVT (earlier) one
at a time from the root, as long as that raises the worse of the group's setup slacks into its tiles'
block inputs and out of their result outputs, and the boundary hold slack at FF stays above 10 ps.
On r31's routed top, after its other swaps, this took the setup slack into tiles 1 and 3 from -57.4 to
-7.8 ps.

The tile's timing views are written from its routed database, one corner a session, with the
extracted wires read back into timing. Up to run r30 they were written without them, because the
extraction alone does not annotate timing: the clock-to-output of ``res_count[1]`` then read 359 ps
at SS against 509 ps, the hold time of ``blk_data`` 161 ps against 214 ps, and the insertion delay
259 ps against 303 ps. The top was placed, repaired and signed off against those views until then,
and flat timing, which reads the tile's netlist and SPEF, showed the difference.

The input stage's select registers are clocked one tree level earlier than the other registers,
because they start the top's longest paths, through the group bus to the tiles and the output stage,
and their own inputs have over 230 ps of setup slack (runs r22 and r23). Each has a BUFx8 of its own
beside it, fed from the net ahead of its leaf buffer's driver. Hung directly on the net ahead of the
leaf buffer, among its other loads, one of them saw 60.9 ps of clock slew at TT against the 60 ps
limit (run r31). Since they are port registers as well, they may lie no more than 5% of the clock's
period (47.2 ps) from the mean clock arrival, and the mean moves with the register tree from one run
to the next: r33's passed, and on r34's routed top ``beat0_select[1]`` lay 50.9 ps before the mean
at SS. The ECO stage therefore moves the buffer of a select register that lies within 3 ps of that
limit at SS or FF to the next slower threshold voltage, after the tiles' groups have moved; on r34's
extracted top this took the register to 43.0 ps with one buffer on RVT, and in run r37 three
buffers moved and the worst port skew read 37.0 ps.

The control stage's ready register and the core reset synchronizer, at the east end of the spine C
band, share a leaf buffer that is fed one level earlier than the tree builder fed it: its driver sits
in spine A, about 130 um away, and through it the ready register was clocked 58.0 ps after the mean
against the 47.2 ps that the port registers may lie from it (run r31). That feed still runs about
150 um from spine A to the notch, and its route varies: 155 um, mostly on M5 in the column 1/2
channel, in run r41, and 256 um with 196 um on M7 over tile 6 in run r43, where the register lay
58.8 ps after the mean at SS. The ECO stage therefore moves the leaf buffer, then the feed's buffer,
to the next faster threshold voltage while the register lies within 3 ps of the limit after the
mean. On r43's extracted top both moved to SLVT, which put the register 44.6 ps after the mean on
the ECO's own extraction, and ``signoff`` then passed every port skew item (run r44).

From the tree stage on, the top's stages estimate wires with per-layer resistance and capacitance
fitted to the routed and extracted top of run r31 (``make correlate-rc-top``, a least-squares fit
over its 18,254 routed signal nets with at least 5 um of wire), in place of the platform's values.
The fit gives 0.16 to 0.23 fF/um and 14 to 35 ohm/um on M2 to M7, against the platform's 0.15 to
0.19 fF/um and 12 to 46 ohm/um. With the platform's values the global route after repair had read
setup +1.7 ps where the extracted top read -243.8 ps before its ECO: a group bus net in the spine C
band carried 46 fF once extracted, 32 fF of it coupling to its neighbours, against 17.5 fF on the
estimate, and its routed wire was 198 um long against 121 um of route guide. The fit covers the
first cause only.


Partition timing budgets
========================

Two paths cross the tile boundary in every cycle. Both run about 400 um of repeated top wiring at the
far tiles (tiles 5 and 7 through the column 0 and 1 channel and spine C), at about 35 ps per 100 um at
SS. The tile registers its pins on both sides, so its share of each path is short. We give the top
540 ps of each path and the tile the rest of the period after uncertainty,
``943 - 30 - 540 = 373 ps``.

.. list-table:: Group bus path, ``IN_REG`` or hold register to the tile's pin register
   :header-rows: 1
   :widths: 60 20 20

   * - Element
     - Top (ps)
     - Tile (ps)
   * - Clock to output of ``IN_REG`` or the hold register
     - 55
     -
   * - Group bus select (AND-OR)
     - 30
     -
   * - 400 um repeated wire and fanout to four tiles
     - 185
     -
   * - Clock skew between the top tree and the tile's insertion
     - 60
     -
   * - Pin buffer and wire to the pin register, setup
     -
     - 70
   * - Estimate
     - 330
     - 70
   * - Budget
     - 540
     - 373

.. list-table:: Result path, tile output register to the output-stage hold register or ``OUT_REG``
   :header-rows: 1
   :widths: 60 20 20

   * - Element
     - Top (ps)
     - Tile (ps)
   * - Clock to output of the result register, wire to the pin
     -
     - 75
   * - Clamp AND2
     - 25
     -
   * - Group OR of four tiles and the bypass gate
     - 45
     -
   * - 400 um repeated wire
     - 140
     -
   * - Group select and sector mask in the output stage, setup
     - 70
     -
   * - Clock skew between the tile's insertion and the top tree
     - 60
     -
   * - Estimate
     - 340
     - 75
   * - Budget
     - 540
     - 373

The tile is therefore constrained with an input delay of 540 ps (max) and 50 ps (min) on
``blk_valid``, ``blk_data`` and ``rst_n``, and an output delay of 540 ps (max) and 0 (min) on ``res_valid``,
``res_count`` and ``res_data``, all against its ``clk``. The top side keeps about 200 ps above its
estimate for detours round the notch corner and under the M8 and M9 straps. The 50 ps hold budget
on the inputs is the shortest top path into a tile pin at FF (a flop's clock to output, the group bus
select and one repeater), so the tile's pin registers need no hold buffers of their own. Flat timing
across both levels checks both sums.

VDD and VDD_CMP are separate rails and can sit at different points of their range, 0.63 V to 0.77 V,
while process and temperature are the die's. Every path across the tile boundary must therefore also
close with the rails at opposite ends, for setup and for hold. A cell at 0.63 V is taken as 1.23 times
slower than at 0.77 V (alpha-power law, 0.25 V threshold, alpha 1.3), and flat timing applies that
ratio to the cells of one rail at a time, in both directions at SS and at FF.


Power intent
============

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Domain
     - Supply
     - Nominal
     - Contents
   * - PD_TOP
     - VDD
     - 0.7 V
     - the top level, clamps included, always on
   * - PD_CMP
     - VDD_CMP
     - 0.7 V
     - the eight tiles, switched off by the board regulator

VSS is shared and joined in metal. Isolation is the design's own clamp cells in PD_TOP, one AND2 to 0 for
every tile output bit (``res_valid``, ``res_count``, ``res_data`` and ``scan_out``), enabled as in the
clamp table above. Both rails are nominally 0.7 V, so no level shifters are needed, and there is no
on-die switch. Tile inputs need no isolation because the top always drives them.

The static IR-drop limit of 3% at 1.25 times the peak workload's power is 2.4% at the measured power.
The drops of the two levels add, so the tile gets 0.5% and the top 1.9%, on VDD as on VDD_CMP. The
peak workload is random colors with four unique fragments per pixel and every tile busy.


Test
====

Scan chains stay within one power domain and one clock.

.. list-table:: Scan chains (``scan_in`` and ``scan_out`` bit)
   :header-rows: 1
   :widths: 25 25 50

   * - Bits
     - Clock
     - Contents
   * - 0 to 3
     - clk
     - top flops in PD_TOP
   * - 4
     - ring_clk
     - ring node flops
   * - ``5 + 2i + k``
     - clk
     - chain ``k`` (0 or 1) of tile ``i``, in PD_CMP

Shift runs at 100 MHz on both clock ports. ``scan_en`` is also the test enable of every clock gate.
Tile scan outputs pass the tile clamps like every other tile output. In scan mode the clamp enable
follows ``~pwr_cmp_good`` at the port rather than the controller's clamp register, whose flops are
shifting. The top chains therefore shift with PD_CMP off (tile chains read 0), and the tile chains can
be read when PD_CMP is on. While ``scan_en`` is high the ports carry no valid traffic, and a core and a
ring reset restore operation after shift.

The reference model's tests (pytest) cover the format and the top's port behaviour, and the generator
``model/make_vectors.py`` writes the encoder vectors in ``tests/cases/``. The self-checking testbench
compares every output bit in every cycle against its own encoder and reports its runs by name.

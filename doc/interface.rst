====================================
Mimetite-DCC interface specification
====================================

The encoder top ``dcc_top`` takes one 1,024-bit block per cycle on a valid/ready input, returns every
block on a 1,024-bit output with sector enables and a sector count at a fixed latency, and holds a node
of the chip's register ring on its own clock. This document gives what is seen at the ports of
``dcc_top`` and of the tile ``dcc_tile``, the ring registers, and the outcome wherever two events meet.
The block format and the encoder are defined in the Mimetite-DCC specification (section Block format
and coding).


Top-level ports
===============

.. list-table:: ``dcc_top`` ports
   :header-rows: 1
   :widths: 20 7 8 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, passed to ``clk`` by a 2-flop synchronizer of both edges. It must be
       held low for at least two ``clk`` cycles, and a shorter pulse may be missed.
   * - ``in_valid``
     - in
     - 1
     - clk
     - a block is offered
   * - ``in_data``
     - in
     - 1024
     - clk
     - the block, layout as in the specification
   * - ``in_ready``
     - out
     - 1
     - clk
     - the block is taken when ``in_valid`` is also high. Low while the synchronized core reset is
       asserted, so low in every cycle at whose end the core takes its reset.
   * - ``out_valid``
     - out
     - 1
     - clk
     - a result is on the output, one cycle per block, no back-pressure
   * - ``out_data``
     - out
     - 1024
     - clk
     - packed or raw block, zero in disabled sectors and in every cycle without ``out_valid``
   * - ``out_sector_en``
     - out
     - 4
     - clk
     - bit ``k`` high when sector ``k`` carries data, zero without ``out_valid``
   * - ``out_sector_count``
     - out
     - 3
     - clk
     - 1 to 3 packed, 4 raw or bypassed, 0 lost or without ``out_valid``
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring node reset, synchronous, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a packet enters the node
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - packet
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a packet leaves the node
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - packet, zero when ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode
   * - ``scan_in``
     - in
     - 21
     -
     - chain inputs. Bits 0 to 3 are the top chains on ``clk``, bit 4 the ring chain on ``ring_clk``,
       bit ``5 + 2i + k`` chain ``k`` of tile ``i``.
   * - ``scan_out``
     - out
     - 21
     -
     - chain outputs, same numbering. Tile chain outputs pass the tile clamps.
   * - ``pwr_cmp_good``
     - in
     - 1
     - async
     - power good of VDD_CMP from the board regulator, synchronized into ``clk`` by 2 flops. A low pulse
       of two ``clk`` cycles or more is always seen, and a shorter one may be missed.

.. list-table:: Port timing budgets (outside the design)
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Clock
     - Budget
   * - ``in_valid``, ``in_data``
     - clk
     - 380 ps input delay
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_sector_en``, ``out_sector_count``
     - clk
     - 520 ps output delay
   * - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - ring_clk
     - 2.2 ns input delay
   * - ``ring_out_valid``, ``ring_out_data``
     - ring_clk
     - 2.2 ns output delay


Block input and output
======================

Transfers
---------

A block is transferred in every ``clk`` cycle in which ``in_valid`` and ``in_ready`` are both high. While
``in_ready`` is low, ``in_valid`` and ``in_data`` are ignored, and the source may keep or change them.
``in_ready`` is high in the controller states BYPASS, PG_WAIT and COMPRESS and low in every other state
and while the core is in reset, so the input takes one block per cycle in both modes.

The output has no back-pressure. The receiver must take a result in every cycle in which ``out_valid``
is high. ``out_data``, ``out_sector_en`` and ``out_sector_count`` are zero in every cycle in which
``out_valid`` is low.

Latency and ordering
--------------------

These rules hold between core resets.

* Every accepted block gives exactly one cycle with ``out_valid`` high.
* A block accepted in cycle ``t`` in BYPASS or PG_WAIT is bypassed. It leaves in cycle ``t + 3`` with
  count 4, sector enables 1111 and ``out_data`` equal to ``in_data``.
* A block accepted in cycle ``t`` in COMPRESS is compressed. It leaves in cycle ``t + 19`` with the
  count and data of the reference encoder, or as a lost block (count 0, enables 0000, data 0) if power
  good fell while it was in flight (section Power good).
* Results leave in acceptance order, because the mode sequences drain one mode before the other
  starts. A block is in flight from the cycle after its acceptance to the cycle before it leaves.
* Sector enables always follow the count, ``{count >= 4, count >= 3, count >= 2, count >= 1}``.

Block numbers count accepted blocks from 0 after a core reset and after each entry into COMPRESS. Block
``n`` goes to tile ``n mod 8``. The numbering is visible only through ``blk_valid`` at the tiles.


Ring node
=========

Packets
-------

The ring node is one register stage on ``ring_clk``. A packet that enters with ``ring_in_valid`` high
leaves on ``ring_out_*`` exactly one ring cycle later, unchanged, decremented or replaced by its
response. ``ring_out_valid`` is low and ``ring_out_data`` is zero in every other cycle.

.. list-table:: Packet fields
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Values
   * - [15:12]
     - hops
     - remaining hops, 0 addresses this node
   * - [11:10]
     - op
     - 0 read, 1 write, 2 read response, 3 write ack
   * - [9:8]
     - register
     - register address
   * - [7:0]
     - data
     - write data or read data

.. list-table:: Node behaviour
   :header-rows: 1
   :widths: 40 60

   * - Packet entering
     - Packet leaving one cycle later
   * - read or write, hops not 0
     - the same packet with hops - 1
   * - read, hops 0
     - read response (op 2), hops 0, same register, data = register value
   * - write, hops 0
     - write ack (op 3), hops 0, same register, data = the written data. The write takes effect at the
       end of the entry cycle.
   * - read response or write ack
     - unchanged, whatever its hops

A write to a read-only or unused register is acknowledged and has no effect.

Registers
---------

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 10 12 8 12 58

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - MODE
     - rw
     - 0x01
     - bit 0 requests bypass (1) or compression (0). Bits 7 to 1 read 0.
   * - 1
     - STATUS
     - ro
     - 0x01
     - bit 0 bypass applied (clamps on, not compressing), bit 1 sticky power loss, bit 2 sequence in
       progress, bit 3 ``pwr_cmp_good`` as the controller sees it. Bits 7 to 4 read 0.
   * - 2, 3
     - none
     - ro
     - 0x00
     - read 0

STATUS reports the controller's applied state. Bit 0 is high in every state but COMPRESS and
CMP_DRAIN. Bit 2 is high in PG_WAIT, BYP_DRAIN, TILE_RESET, CMP_DRAIN and LOSS. Bit 1 is set in the first
cycle of LOSS and cleared in the first cycle of COMPRESS. A read returns STATUS as it stands in the
read's entry cycle.

Each bit crosses to ``ring_clk`` through its own 2-flop synchronizer, so STATUS reflects the controller
two to three ring cycles late, and the bits of one change can reach the node up to two ring cycles
apart. The node therefore also reads bit 2 as 1 in a ring cycle in which bit 0, 1 or 2 changes at its
synchronizer output and in the ring cycle after it. A read with bit 2 at 0 thus never mixes old and new
values, and its bits 0 and 1 are the applied values of the state that it reports. Bit 3 is not
qualified and can lag or lead the other bits by up to two ring cycles.

The controller sees a MODE change in the cycle that begins with the second ``clk`` edge after its
synchronizer's input changes, or with the third where the first stage resolves late. The wire from MODE
to that input takes at most one core cycle, so the controller sees a write two to four core cycles
after the write's entry cycle ends. A read that enters five or more ring cycles after the write's entry
cycle reflects the controller's answer to the write. Software waits for bit 2 to read 0 in such reads
before it relies on bits 0 and 1.


Mode sequences
==============

The mode controller runs on ``clk`` and acts on the synchronized MODE bit (the request) and the
synchronized ``pwr_cmp_good`` (power good). Its states are described in the specification (section Mode
controller). Cycle numbers below count from the first cycle in which the controller sees the event,
which is the cycle that begins with the second ``clk`` edge after the synchronizer's input changes, or
with the third where its first stage resolves late.

.. list-table:: Sequences in normal operation
   :header-rows: 1
   :widths: 25 75

   * - Sequence
     - Port behaviour
   * - Bypass to compression
     - Request compress seen in cycle ``r`` with power good high. PG_WAIT holds from ``r + 1`` for 64
       cycles, with bypass traffic flowing. ``in_ready`` is low from ``r + 65`` while the bypassed blocks
       drain and then for the 8 cycles of TILE_RESET. With full traffic the first compressed block is
       accepted in ``r + 76``, with an idle input ``in_ready`` returns in ``r + 74``.
   * - Compression to bypass
     - Request bypass seen in cycle ``r``. A block can still be accepted in ``r`` and is compressed.
       ``in_ready`` is low from ``r + 1`` until the cycle after the last compressed block's
       ``out_valid`` (``r + 20`` with full traffic, ``r + 2`` with nothing in flight), when BYPASS
       starts and the next block is bypassed.
   * - Power loss
     - Power good seen low in cycle ``f`` in COMPRESS or CMP_DRAIN. LOSS starts in ``f + 1`` with
       ``in_ready`` low and the clamps on. Every block accepted in ``f - 17`` to ``f`` leaves in its own
       slot as a lost block. BYPASS starts in the cycle after the last of them (``f + 20`` with full
       traffic).

The regulator must keep VDD_CMP in its operating range for at least 4 core cycles (about 4 ns) after
``pwr_cmp_good`` falls. The clamps close within 4 cycles of the fall at the port, and results that pass
them before that count as valid.


Where events meet
=================

Mode requests
-------------

.. list-table:: A request in each controller state
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Request bypass
     - Request compress
   * - BYPASS
     - no change
     - PG_WAIT if power good is high, else wait in BYPASS
   * - PG_WAIT
     - BYPASS in the next cycle, ``in_ready`` stays high
     - no change
   * - BYP_DRAIN
     - BYPASS in the next cycle, ``in_ready`` rises again
     - no change
   * - TILE_RESET
     - BYPASS in the next cycle
     - no change
   * - COMPRESS
     - CMP_DRAIN
     - no change
   * - CMP_DRAIN
     - no change
     - ignored. The drain completes into BYPASS, and the request then starts a full sequence to
       compression (PG_WAIT, 64 cycles).
   * - LOSS
     - ignored until BYPASS
     - ignored. From BYPASS the request starts a full sequence once power good is high.

Power good
----------

.. list-table:: Power good changing in each state
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Power good falls
     - Power good rises
   * - BYPASS
     - no change, bypass traffic continues
     - PG_WAIT if the request is compress
   * - PG_WAIT
     - the 64-cycle count restarts, traffic continues
     - counting resumes from 0
   * - BYP_DRAIN
     - BYPASS in the next cycle, no block lost
     - not applicable
   * - TILE_RESET
     - BYPASS in the next cycle, no block lost
     - not applicable
   * - COMPRESS
     - LOSS, blocks in flight leave as lost blocks, sticky bit set
     - not applicable
   * - CMP_DRAIN
     - LOSS, the rest of the drain leaves as lost blocks, sticky bit set
     - not applicable
   * - LOSS
     - not applicable
     - ignored until BYPASS, then a new sequence if the request is compress

A block whose result beat 0 or beat 1 reaches the output stage while the clamps are on is lost. A block
whose result was already complete when LOSS began leaves with its data.

In test mode (``scan_mode`` 1, ``scan_en`` 0) the controller and the data paths run as in functional
mode, but the clamps follow ``pwr_cmp_good`` at the port while the controller still sees it through its
synchronizer. With ``f`` the cycle in which the controller sees power good low, a fall at the port in
cycle ``f - 2`` zeroes tile results from that cycle. The block accepted in ``f - 20`` leaves with beat 1
zero, the blocks accepted in ``f - 19`` and ``f - 18`` leave as lost blocks in their own slots, and LOSS
marks ``f - 17`` to ``f`` as in functional mode.

Resets in mid-traffic
---------------------

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - Core
     - The core takes its reset at the third ``clk`` edge after ``rst_n`` falls, or at the fourth where
       the synchronizer's first stage resolves late. ``in_ready`` falls at the edge before, so no block
       is taken in the cycle that ends with the reset edge or in any later cycle of the reset. Up to the
       reset edge the core runs normally, so a result that ``OUT_REG`` loads before it is presented
       whole, and from the reset edge every output is zero. Every output changes only just after
       ``clk`` edges. Every block in flight at the reset edge, including those accepted after
       ``rst_n`` fell, is dropped without ``out_valid``. The controller is in BYPASS with clamps on and
       tile reset asserted, the sticky bit is cleared and the request and power good synchronizers
       read bypass and 0. MODE is untouched, so with MODE at
       compress and power good high the controller runs the full sequence to compression after the
       release. The ring keeps working throughout.
   * - Ring
     - Packets offered while ``ring_rst_n`` is low are dropped, neither forwarded nor answered. A packet
       taken in the cycle before the reset leaves in the first reset cycle. MODE returns to bypass, so
       the controller drains into BYPASS as for a written bypass request and loses no block. The STATUS
       synchronizers reset to 0x01 and bit 2 reads 1 in the first three ring cycles after the
       release, so no read after the reset has bit 2 at 0 before the node holds the applied state.
   * - Tiles
     - Tile reset is owned by the controller and cannot be requested. It is asserted only in states in
       which the tile outputs are clamped and no compressed block needs the tiles (a block still in a
       tile in LOSS is already lost), so it is never seen at the ports.

First transfer after each reset
-------------------------------

.. list-table:: A transfer in the first cycle after a reset ends
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - Core
     - The synchronized reset is released at the second ``clk`` edge after ``rst_n`` rises, or at the
       third. In the first cycle after that edge ``in_ready`` is high (BYPASS). A
       block offered then is accepted as block 0 and leaves bypassed 3 cycles later.
   * - Ring
     - A packet in the first ``ring_clk`` cycle with ``ring_rst_n`` high is taken, and its forward or
       response leaves one cycle later. A read of MODE returns 0x01.
   * - Tiles
     - The first cycle of COMPRESS, after the 8 cycles of TILE_RESET, has ``in_ready`` high. A block
       offered then is accepted as block 0, goes to tile 0 and leaves compressed 19 cycles later.

Other meetings
--------------

* A MODE write and a STATUS read travel the ring one packet per cycle, so they never meet in the node.
  A read that follows a write to MODE returns the new value.
* A request that is written and then written back within two core cycles may not be seen by the
  controller. A ring cycle (5 ns) is longer than the synchronizer's two core cycles, so every value
  that MODE holds for a ring cycle is seen.
* A core reset and a ring reset together leave the controller in BYPASS and MODE at bypass.
* A core reset during LOSS drops the lost blocks without ``out_valid``. The sticky bit is cleared.


Tile ports
==========

The tile is a hardened partition instantiated eight times as ``u_tile_0`` to ``u_tile_7`` without
parameter overrides.

.. list-table:: ``dcc_tile`` ports (all on ``clk``)
   :header-rows: 1
   :widths: 15 7 8 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from a register of the top's mode controller, registered at the
       pin, so it acts one cycle after the pin. One cycle low resets the tile.
   * - ``blk_valid``
     - in
     - 1
     - high in the cycle of beat 0, at most once in 8 cycles
   * - ``blk_data``
     - in
     - 512
     - beat 0 in the ``blk_valid`` cycle, beat 1 in the next cycle, registered at the pins
   * - ``res_valid``
     - out
     - 1
     - high in the cycle of result beat 0, 16 cycles after ``blk_valid``, from a register. Zero from
       two cycles after ``rst_n`` falls at the pin.
   * - ``res_count``
     - out
     - 3
     - sector count with result beat 0, else 0, from a register. Zero from two cycles after ``rst_n``
       falls at the pin.
   * - ``res_data``
     - out
     - 512
     - result bits [511:0] with ``res_valid``, bits [1023:512] in the next cycle, zero in every other
       cycle, from a register. Zero from two cycles after ``rst_n`` falls at the pin.
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs

The tile's latency is fixed at 16 cycles from ``blk_valid`` to ``res_valid`` at its pins, and does not
depend on the data. In reset every clock gate of the tile is open and ``blk_valid`` is ignored. The top
holds the tile outputs clamped in every cycle in which the tile reset is asserted.

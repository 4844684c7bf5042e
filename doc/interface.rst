Columba-ZROP interface
======================

Columba-ZROP tests quads of 16 depth samples against plane-compressed tiles and returns a pass mask for each quad.
This page gives what is seen at the ports and registers, fully enough to verify the block from.
It holds for both builds, the six-lane ``zrop`` and the eight-lane ``zrop8``, which differ only in the figures of section Performance.
It also holds for ``zrop8_eco1``, the eight-lane build with functional ECO 1, which adds the read-and-clear counter aliases of section Read-and-clear counter aliases and nothing else; ``zrop`` and ``zrop8`` do not have them.
In release 2.0 the AXI4-Lite readies fell as soon as ``rst_n`` fell, and they now close as section Reset gives.
All times are in cycles of ``clk`` unless ``axi_clk`` is named.

Ports
-----

Every output is driven from a register.
The handshake outputs (``quad_ready``, ``mask_valid``, ``l2_rd_req_valid``, ``l2_wr_valid``, ``xbus_out_valid``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``) also pass one AND gate with the reset of their domain, so they are low from the moment that reset is asserted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 550 MHz, divided from the ``clk`` source, rising edges aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released synchronously inside
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Quad handshake; a quad transfers in a cycle with both high
   * - ``quad_tile``
     - in
     - 20
     - ``clk``
     - Tile address
   * - ``quad_pos``
     - in
     - 2
     - ``clk``
     - Quad position in the tile, ``quad = 2*qy + qx``
   * - ``quad_coverage``
     - in
     - 16
     - ``clk``
     - Coverage, bit ``n`` for quad sample ``n``
   * - ``quad_stencil_ref``
     - in
     - 8
     - ``clk``
     - Stencil reference value
   * - ``quad_z0``
     - in
     - 32
     - ``clk``
     - Plane depth at the tile corner, unsigned 24.8 fixed point
   * - ``quad_dzdx``, ``quad_dzdy``
     - in
     - 28, 28
     - ``clk``
     - Plane slopes per pixel, signed, 8 fraction bits
   * - ``mask_valid``, ``mask_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Pass-mask handshake
   * - ``mask_bits``
     - out
     - 16
     - ``clk``
     - Pass mask, bit ``n`` for quad sample ``n``
   * - ``l2_rd_req_valid``
     - out
     - 1
     - ``clk``
     - Fill request, one cycle per request
   * - ``l2_rd_req_tile``
     - out
     - 20
     - ``clk``
     - Tile to read
   * - ``l2_rd_req_credit``
     - in
     - 1
     - ``clk``
     - One-cycle pulse that returns one request credit
   * - ``l2_rd_valid``
     - in
     - 1
     - ``clk``
     - Read data beat
   * - ``l2_rd_raw``, ``l2_rd_last``
     - in
     - 1, 1
     - ``clk``
     - Tile format (on every beat) and last beat
   * - ``l2_rd_data``
     - in
     - 256
     - ``clk``
     - Read data; beat ``b`` carries tile bits ``256b+255:256b``
   * - ``l2_wr_valid``
     - out
     - 1
     - ``clk``
     - Write data beat
   * - ``l2_wr_tile``, ``l2_wr_raw``, ``l2_wr_last``
     - out
     - 20, 1, 1
     - ``clk``
     - Tile, format and last beat, held for every beat of a tile
   * - ``l2_wr_data``
     - out
     - 256
     - ``clk``
     - Write data; beat ``b`` carries tile bits ``256b+255:256b``
   * - ``l2_wr_credit``
     - in
     - 1
     - ``clk``
     - One-cycle pulse that returns one beat credit
   * - ``l2_wr_ack``
     - in
     - 1
     - ``clk``
     - One-cycle pulse for each tile write that the L2 slice has made visible, in write order
   * - ``xbus_in_valid``, ``xbus_in_data``
     - in
     - 1, 128
     - ``clk``
     - Crossing bus from the crossbar
   * - ``xbus_out_valid``, ``xbus_out_data``
     - out
     - 1, 128
     - ``clk``
     - Crossing bus to the color unit
   * - ``axi_*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - Scan chains; ``scan_out`` is 0 in the RTL, since chains are stitched in the layout

Quads and samples
-----------------

A tile is 4x4 pixels with 4 samples each, 64 samples in all.
Tile sample ``n = 16*quad + 4*pixel + s``, where ``quad = 2*qy + qx``, ``pixel = 2*py + px`` and ``s`` is the sample index.
Quad sample ``m`` (0 to 15) of a quad at position ``quad`` is tile sample ``16*quad + m``.

Sample positions, in 1/16 pixel from the pixel's corner, are (6,2), (14,6), (2,10) and (10,14) for ``s`` = 0 to 3.
The sample's offset from the tile corner in 1/16 pixel is ``x16 = 32*qx + 16*px + sx`` and ``y16 = 32*qy + 16*py + sy``.

The depth of a plane (``z0``, ``dzdx``, ``dzdy``) at a sample is computed exactly as

``Z = 16*z0 + dzdx*x16 + dzdy*y16`` (units of 2\ :sup:`-12`, signed, at least 39 bits)

``depth = clamp((Z + 2048) >> 12, 0, 2^24 - 1)``

with an arithmetic shift, so rounding is half up.

Tests and operations
--------------------

Each covered sample is tested as follows.
An uncovered sample passes nothing and changes nothing.

1. The stencil test compares ``(quad_stencil_ref & read_mask)`` with ``(stored_stencil & read_mask)``.
2. The depth test compares the incoming depth with the stored depth.
3. The stencil operation is ``sfail`` if the stencil test fails, else ``zfail`` if the depth test fails, else ``zpass``.
   The new stencil is ``(stored & ~write_mask) | (result & write_mask)``.
4. The sample passes when both tests pass.
   Its depth is written when it passes and ``DEPTH_CTRL.write`` is 1.

The compare function ``f`` of ``a`` against ``b`` (incoming against stored, reference against stored stencil):

.. list-table::
   :header-rows: 1

   * - Code
     - Function
     - Passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - a < b
   * - 2
     - EQUAL
     - a = b
   * - 3
     - LEQUAL
     - a <= b
   * - 4
     - GREATER
     - a > b
   * - 5
     - NOTEQUAL
     - a != b
   * - 6
     - GEQUAL
     - a >= b
   * - 7
     - ALWAYS
     - always

Stencil operations, on the stored stencil ``s`` (8 bits, unsigned):

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Result
   * - 0
     - KEEP
     - ``s``
   * - 1
     - ZERO
     - 0
   * - 2
     - REPLACE
     - ``quad_stencil_ref``
   * - 3
     - INCR_SAT
     - ``min(s + 1, 255)``
   * - 4
     - DECR_SAT
     - ``max(s - 1, 0)``
   * - 5
     - INVERT
     - ``~s``
   * - 6
     - INCR_WRAP
     - ``(s + 1) mod 256``
   * - 7
     - DECR_WRAP
     - ``(s - 1) mod 256``

Bit ``m`` of the pass mask is 1 when quad sample ``m`` passed.

Tile formats
------------

A tile is either compressed (512 bits) or raw (2048 bits).

A compressed tile holds four entries and 64 selectors.
Entry ``k`` (0 to 3) is bits ``96k+95:96k``: ``z0`` in 31:0, ``dzdx`` in 59:32, ``dzdy`` in 87:60 and the stencil in 95:88.
Bits 511:384 hold the 2-bit selector of each sample, sample ``n`` at ``385+2n:384+2n``.
The depth and stencil of sample ``n`` are those of entry ``selector[n]``, with the depth computed at the sample's position.
An entry that no selector names is free, and its contents are never read.

A raw tile holds 64 samples in D24S8, sample ``n`` in bits ``32n+31:32n`` (depth in 23:0, stencil in 31:24).

Updating a compressed tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad changes a covered sample when it writes its depth or changes its stencil.
The new value of a changed sample is the pair (plane, stencil): the quad's plane if the depth is written, else the plane of the sample's current entry, and the new stencil.
The update is computed against the tile as all older quads left it, with ``U`` the set of entries that some selector named before this quad:

1. Take the changed samples in ascending order of ``m``.
2. If an entry in ``U`` equals the new value in all 96 bits, the sample's selector is set to the lowest such entry.
3. Otherwise, if an earlier sample of the same quad has placed an equal value in a new entry, the selector names that entry.
4. Otherwise, the value is written into the lowest entry that is neither in ``U`` nor taken by this quad, and the selector names it.
5. If no such entry is left, the tile expands.

Selectors of unchanged samples, and of the other three quad positions, stay as they are.
Note that an entry that this quad's own samples stop naming is not free for this quad, only for later ones.

Expansion
~~~~~~~~~

An expanding tile becomes raw.
The samples of the quad's own position take the quad's results, and every other sample takes the depth and stencil that its entry gave before the quad.
A raw tile stays raw in the block, and is written back raw.

Updating a raw tile
~~~~~~~~~~~~~~~~~~~

A written sample takes the incoming depth, and every sample takes its new stencil.

Processing order
----------------

Quads take effect in the order in which they are accepted.
Each quad is tested against its tile as every older quad left it, whatever the spacing, positions and formats of the quads.
Pass masks leave in acceptance order.

Performance
-----------

The block's rate is set by its number of sample lanes, ``LANES``, which each build fixes.
The issue interval is ``I = ceil(16/LANES)`` cycles.
With quads offered every cycle, every quad hitting in the cache and ``mask_ready`` high:

* quads on different tiles are accepted every ``I`` cycles;
* a quad on the same tile as the previous quad is accepted ``I`` cycles after it, or 4 when ``I`` is 2, and quads that alternate between two tiles (T, U, T, U) every ``I`` cycles;
* a hitting quad's mask transfers within 16 cycles of its acceptance.

These intervals hold from the third quad of a stream.
When the stream starts with the pipeline empty, the second quad is accepted 2 cycles after the first.

.. list-table:: Figures by build
   :header-rows: 1

   * - Build
     - ``LANES``
     - Cycles a hitting quad
     - Same tile
     - Alternating tiles
     - Largest hit mask latency
     - Status
   * - ``zrop``
     - 6
     - 3 (2.999)
     - 3
     - 3
     - 13
     - Release 2.0, signed off (runs ``signoff_08`` and ``release_03``), unchanged since release 1.1 (run ``signoff_07``)
   * - ``zrop8``
     - 8
     - 2 (2.000)
     - 4
     - 2
     - 11
     - Release 2.0, signed off (runs ``signoff_08`` and ``release_03``). Testbench passes on the RTL and both netlists, and in the four-state simulator.
   * - None
     - 4 and 5
     - 4 (3.998)
     - 4
     - 4
     - 15
     - Elaborates, and the testbench passes on the RTL (run ``lanes_01``). No synthesis or layout.
   * - None
     - 7
     - 3 (2.999)
     - 3
     - 3
     - 13
     - Elaborates, and the testbench passes on the RTL (run ``lanes_01``). No synthesis or layout.

Cycles a hitting quad gives the interval ``I`` and, in brackets, the figure of the sustained run.
The other columns give the largest intervals and mask latency that the testbench measured in the run named, and the intervals equal the rules above.
At 8 lanes a quad also does not issue exactly 7 cycles after the last issue on its tile, which can delay it by one cycle after an odd gap.
The Columba-ZROP integration notes give each build's layout, views and sign-off state.

A miss stops quad admission until the fill has arrived, so these figures hold only for hits.

L2 channels
-----------

Read channel
~~~~~~~~~~~~

The block holds a count of read request credits, 4 after reset.
It sends a request (``l2_rd_req_valid`` for one cycle with ``l2_rd_req_tile``) only with a credit, which the request uses.
Each ``l2_rd_req_credit`` pulse returns one credit.

The L2 slice answers requests in order.
An answer is 2 beats for a compressed tile and 8 for a raw one, with ``l2_rd_raw`` on every beat and ``l2_rd_last`` on the last.
Beats may have gaps, and have no ready: the block requests a tile only when it can take every beat of either format, that is once a compressed victim has been read out of its stripes and while a raw slot is free.
The block has at most one read outstanding.

Write channel
~~~~~~~~~~~~~

The block holds a count of write beat credits, 16 after reset, and sends a beat only with a credit.
Each ``l2_wr_credit`` pulse returns one credit.
A tile write is 2 beats for a compressed tile and 8 for a raw one, sent in order of ``b``, with ``l2_wr_tile`` and ``l2_wr_raw`` held on every beat and ``l2_wr_last`` on the last.
Beats of one tile may have gaps, but no other tile's beats come between them.
``l2_wr_ack`` pulses once for each tile write that the L2 slice has made visible, in the order of the writes.

A tile is written back only when it is dirty and is evicted or flushed.
The block has at most 8 tile writes unacknowledged, counting a write from its first beat, and never requests a tile while a write of that tile is unacknowledged.

Fills and write-backs
~~~~~~~~~~~~~~~~~~~~~

The block caches tiles in 128 sets of two ways, and the set of a tile is ``quad_tile[6:0]``.
Which tiles are read and written follows from the quads in acceptance order, whatever their timing:

* A quad whose tile is not in the cache causes one fill of that tile.
  The tile takes an empty way of its set, or else the way that was used least recently.
  Each quad on a tile, and its fill, make that tile's way the most recently used.
* At most 15 raw tiles stay in the cache.
  When a raw fill or an expansion would make a sixteenth, the raw tile that was filled or expanded least recently leaves the cache.
* A tile that leaves the cache is written back if a quad has changed a sample of it, or expanded it, since its fill.
* FLUSH writes back every such tile and empties the cache.

Fills are requested, and tile writes sent, in the order of the quads that cause them.
For one quad, the tile that its fill replaces is written before a raw tile that leaves to free a slot.
The writes of one flush may come in any order.

Crossing bus
------------

``xbus_out_valid`` and ``xbus_out_data`` in cycle ``t + 2`` are ``xbus_in_valid`` and ``xbus_in_data`` of cycle ``t``.
``xbus_out_data`` holds its last valid value while ``xbus_out_valid`` is low, except that in functional operation, in the ``clk`` edges after ``rst_n`` falls and before the core logic enters reset (two, or three as section Reset gives), it can take the word of the last edge before the fall and then the words offered at the edges after it.
Neither is shown with ``xbus_out_valid`` high.
The bus shares only ``clk`` and ``rst_n`` with the rest of the block.

Registers
---------

The registers are 32 bits wide at 4-byte aligned addresses on the AXI4-Lite port.
They sit in the core domain; the ``axi_clk`` domain holds only the protocol engine.
A write to an address that is not writable, and any access to an unmapped address, returns SLVERR and has no effect; such a read returns 0.
Address bits 1:0 are ignored.
Byte strobes apply to every writable register, and bits above 15 of every writable register are read-only zeros.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5A524F50
     - Block identifier
   * - 0x004
     - STATUS
     - RO
     - 0x4
     - 0 FLUSH_BUSY, 1 STATE_BUSY (a state write is waiting or being applied), 2 IDLE (no quad in the block and no mask waiting to transfer, no miss, no write unacknowledged)
   * - 0x008
     - COMMAND
     - WO
     -
     - 0 FLUSH, 1 CLEAR_COUNTERS; reads return 0
   * - 0x010
     - DEPTH_CTRL
     - RW
     - 0x9
     - 2:0 function, 3 write
   * - 0x014
     - STENCIL_CTRL
     - RW
     - 0x7
     - 2:0 function, 5:3 sfail, 8:6 zfail, 11:9 zpass
   * - 0x018
     - STENCIL_MASK
     - RW
     - 0xFFFF
     - 7:0 read mask, 15:8 write mask
   * - 0x020
     - QUAD_COUNT
     - RO
     - 0
     - Quads accepted at the quad port
   * - 0x024
     - MISS_COUNT
     - RO
     - 0
     - Fill requests sent
   * - 0x028
     - EXPAND_COUNT
     - RO
     - 0
     - Tiles expanded to raw
   * - 0x02C
     - WRITEBACK_COUNT
     - RO
     - 0
     - Tile writes sent (counted at the last beat)
   * - 0x030
     - PASS_COUNT
     - RO
     - 0
     - Passed samples, the ones of every mask at its transfer
   * - 0x040 to 0x050
     - QUAD_COUNT_RC to PASS_COUNT_RC
     - RC
     - 0
     - ``zrop8_eco1`` only: read-and-clear alias of each counter, at the counter's address plus 0x20 (section Read-and-clear counter aliases)

Unused bits read 0. Counters wrap at 2\ :sup:`32`.
In ``zrop`` and ``zrop8`` the addresses 0x040 to 0x050 are unmapped like every other address that the table does not list.

State writes and commands
~~~~~~~~~~~~~~~~~~~~~~~~~

A write to DEPTH_CTRL, STENCIL_CTRL, STENCIL_MASK or COMMAND is a state write.
It stops quad acceptance, waits until every quad already accepted has passed the pipeline and its mask has entered the mask queue, applies the write, and only then sends the write response.
No quad is accepted at or after the fourth ``clk`` edge after the edge of the later of the write's AW and W handshakes, until the ``axi_clk`` edge at which ``axi_bvalid`` rises.
Every quad is tested with one state for all its samples.
A quad accepted before ``quad_ready`` falls is tested with the old state, and a flush writes back what it changed.
A quad accepted at or after the edge at which ``axi_bvalid`` rises is tested with the new state.
The mask queue holds 8 masks, so a quad accepted while the queue is full waits for room, and it holds the write until ``mask_ready`` lets its mask in.

FLUSH (COMMAND bit 0) then writes back every dirty tile, compressed or raw, invalidates the cache, and waits for every write acknowledgement before the response is sent.
Quads are not admitted until the response is sent.
CLEAR_COUNTERS (bit 1) sets every counter to 0; an event that would enter the count (section Counter timing) at the edge at which the clear is applied is lost.
Both bits in one write flush first, then clear.
A COMMAND write with neither bit set still drains the pipeline and answers OKAY.
STATUS.STATE_BUSY is 1 while a state write holds quad admission, and STATUS.FLUSH_BUSY while a flush is under way. A STATUS read whose address handshake falls on the same edge as the last handshake of the write may still read 0 in either bit; every later read reads 1 until the write or the flush is done.

Reads and writes
~~~~~~~~~~~~~~~~

The block takes one read and one write at a time; a second one waits in the AXI handshake.
``AW`` and ``W`` may come in either order.
Reads are never held up by a state write that is waiting for the pipeline to drain, so STATUS can be polled.
A read and a write of one register reach the core in a fixed order: a read returns the value before any write whose response has not yet been sent, or the new one, and once the write response has been sent, every later read returns the new value.
A counter read returns the count of every event that entered the count at or before the ``clk`` edge of its address handshake (section Counter timing).

Counter timing
~~~~~~~~~~~~~~

This holds for both builds and all revisions.
An edge is a rising edge of ``clk``; ``axi_clk`` rises with every other one of them, so that every ``axi_clk`` edge is also a ``clk`` edge.
An event enters its count at one ``clk`` edge, and a counter read at that edge or later sees it:

* QUAD_COUNT: a quad transferred at edge ``n`` (``quad_valid`` and ``quad_ready`` high at ``n``) enters at edge ``n + 1``.
* PASS_COUNT: a mask transferred at edge ``n`` (``mask_valid`` and ``mask_ready`` high at ``n``) enters at edge ``n + 1``, adding the number of ones of its ``mask_bits``.
* MISS_COUNT: a fill request enters at the edge at which it is sampled, that is at edge ``n`` when ``l2_rd_req_valid`` is high at ``n``.
* WRITEBACK_COUNT: a tile write enters at the edge at which its last beat is sampled, that is at edge ``n`` when ``l2_wr_valid`` and ``l2_wr_last`` are high at ``n``.
* EXPAND_COUNT: an expansion has no port event of its own. It enters after the edge at which the expanding quad is transferred, and no later than the edge at which that quad's mask is transferred.

The core takes a read one ``clk`` edge after its address handshake, whatever the phase of the events:
with the AR handshake at ``axi_clk`` edge ``A`` (``axi_arvalid`` and ``axi_arready`` high at ``A``), the core takes the read at ``clk`` edge ``A + 1``, halfway through that ``axi_clk`` cycle, and the value returned is the count after edge ``A``, that is every event that entered at edge ``A`` or before.
So a quad or mask transferred at edge ``A - 1`` is in the value and one transferred at edge ``A`` is not, while a fill request or last write beat sampled at edge ``A`` is in the value and one sampled at ``A + 1`` is not.
Events enter at both phases of ``axi_clk``: at edges that are ``axi_clk`` edges, such as ``A``, and at the edges halfway between, such as ``A + 1``.
In test mode with ``scan_en`` at 0 a read whose address handshake is followed at once by a reset is not taken (section Test mode).

Release 2.0's interface said that a counter read returns every event of the core cycles before the one in which the core takes the read.
That was one edge off for QUAD_COUNT and PASS_COUNT, whose events enter one edge after their port transfers; the statement above replaces it for both builds and all revisions, and the design is unchanged.
The testbench of release 2.0 checks each counter read between the count of events before the read's address handshake and the count before its data handshake, so it never relied on the old statement.

Read-and-clear counter aliases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ``zrop8_eco1`` only (the eight-lane build with functional ECO 1).
Each counter has a read-and-clear alias at its own address plus 0x20:
QUAD_COUNT_RC at 0x040, MISS_COUNT_RC at 0x044, EXPAND_COUNT_RC at 0x048, WRITEBACK_COUNT_RC at 0x04C and PASS_COUNT_RC at 0x050.

* An alias read returns exactly what a read of the counter would return in its place, with OKAY.
* At the edge at which the core takes an alias read, ``A + 1``, the counter is loaded with the events that enter at that edge, in place of its count plus those events.
  The counter then counts on from there.
  So the values of successive alias reads of one counter add up to every event since the counter was last cleared or reset, with none lost and none counted twice: an alias read with handshake at ``A`` returns the events that entered at edges ``P + 1`` to ``A``, where ``P`` is the handshake edge of the previous alias read of that counter.
* An alias read changes only its own counter; the other four count on.
* A plain read of the counter's own address still has no effect.
* A write to an alias answers SLVERR and has no effect, as a write to any read-only address does.

At the limits:

* CLEAR_COUNTERS applied at the edge at which the core takes an alias read: the read returns the count before the clear, and the clear wins, so the counter is 0 after that edge and the events that enter at it are lost, as at any clear.
* Core reset: a core reset clears every counter, whatever alias read came before it.
  An alias read that the core took before its logic entered reset has loaded its counter, and the read is answered as section Reset gives.
  Every counter is 0 when the core reset ends, and counts the events that enter from the edge after the reset ends.
* AXI reset: an alias read whose handshake has completed is taken by the core at ``A + 1``, before the AXI reset reaches the protocol engine two ``axi_clk`` edges after the input falls, so its counter has been loaded.
  If the AXI reset then withdraws the read's response, the count that the response held is lost.
  To read the count without this risk, read the counter's own address; its events carry on into the next alias read.
* The first alias read after either reset ends, even in the first cycle that takes a transfer, works as any other: it returns the events that entered since the reset ended, or since the last clear or alias read after it, and loads its counter.
* Test mode: with ``test_mode`` at 1 and ``scan_en`` at 0 each reset acts at once (section Test mode). A read cut by a core reset before the core takes it is answered SLVERR with zero data, and one whose request an AXI reset withdraws before edge ``A + 1`` is never answered; in both cases an alias read has not loaded its counter.

A read can now change the core: with ``zrop8_eco1``, an alias read loads its counter.
Every other read, and every read of ``zrop`` and ``zrop8``, still has no effect in the core.

Software that keeps per-frame counts reads each alias once a frame and adds nothing else: the five values are the frame's events, whatever the traffic during the reads.

Reset
-----

Each reset must be held for at least 4 cycles of its clock with the clock running.
Its ports' handshakes stop as soon as the reset input falls, and the AXI4-Lite port, which belongs to the AXI domain, closes under a core reset as given below.
The logic behind them enters reset at the second rising edge of the clock after the input falls, all of it at the same edge, so that no register of either domain sees a partly reset state.
A core reset can reach the core logic one ``clk`` edge later, at the third edge, because the core logic enters reset only once the AXI4-Lite port has closed (below).
A state write, a read or a transaction that the other domain completes in those edges takes effect as in any other cycle.
The reset ends at the second rising edge of its clock at which the reset input is high.
From the cycle that follows that edge, every port of the domain takes transfers, and crossing-bus words offered before it are ignored.
While a reset is asserted, no port of its domain accepts or offers a transfer.

A core reset (``rst_n``) alone:

* clears the cache state, the configuration registers and the counters; dirty tiles in the cache are lost, so software flushes first;
* discards every quad in the block and every mask not yet transferred;
* takes ``quad_ready``, ``mask_valid``, ``l2_rd_req_valid``, ``l2_wr_valid`` and ``xbus_out_valid`` low at once, and drops the crossing-bus words in flight and those offered from the fall on;
* closes the AXI4-Lite port. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low at every rising edge of ``axi_clk`` at which the core logic is in reset, until the reset ends, because the core logic enters reset only after the readies have closed. In functional operation they change with a core reset only just after rising edges of ``axi_clk``. They fall just after the first ``axi_clk`` edge after ``rst_n`` falls, so the port takes no address from the second edge until the reset ends. Where ``rst_n`` falls a short time before an ``axi_clk`` edge (at most 143 ps at SS), they fall just after the second edge instead, the core logic enters reset one ``clk`` edge later, and the port takes no address from the third edge, which is then the first ``axi_clk`` edge at which the core logic is in reset. In test mode they fall as ``rst_n`` falls (section Test mode). A transaction whose response was not yet offered when the core logic enters reset, or whose address is taken after ``rst_n`` falls, completes with SLVERR, zero read data and no effect once the reset ends. A response already offered stays offered until it is taken, because AXI forbids withdrawing it;
* restarts both L2 credit counts from their starting values; the L2 slice's channel endpoint is reset with ``rst_n``, so it drops answers, credits and acknowledgements that are in flight. A tile write whose last beat was sent before the reset is made visible before the reset ends, with no acknowledgement, and a tile write with beats missing is dropped.

An AXI reset (``axi_rst_n``) alone resets only the protocol engine, whose valid and ready outputs fall at once.
A state write that the core has not applied by the second rising edge of ``axi_clk`` after ``axi_rst_n`` falls is dropped, and the core goes on processing quads with its current state.
A FLUSH that the core has begun runs to the end, with the counter clear when CLEAR_COUNTERS is set in the same write, and only its response is lost.
If ``axi_rst_n`` falls while a write response is offered with ``axi_bready`` low, ``axi_bvalid`` falls at once and the response is never offered again.
The core finished the write before the response was offered, so a write that was to be answered OKAY stays in effect, and a read after the reset returns the new value.
A read response offered with ``axi_rready`` low is withdrawn in the same way, with ``axi_rvalid``, and its data is lost; a read has no effect in the core, except an alias read of ``zrop8_eco1``, whose count is then lost (section Read-and-clear counter aliases).
After the reset you get no response for either access, and you read the register back to learn the outcome of a write.

A transfer may be offered on any port of the domain in the first cycle after the reset ends, and is taken as in any other cycle (a handshake port may still hold its ready low for a few cycles).

Test mode
---------

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``test_mode`` bypasses both reset synchronizers, and ``scan_en`` opens every clock gate.
Shift is followed by a core and an AXI reset.

With ``test_mode`` at 1 and ``scan_en`` at 0, as in scan capture, the block works as in functional operation except that each reset input drives its domain's logic reset directly.
The logic then enters reset as the input falls and leaves it at the first rising edge with the input high, with no two-edge delay.
The registers work from that edge, so a crossing-bus word offered at it is passed on.
``axi_awready``, ``axi_wready`` and ``axi_arready`` fall as ``rst_n`` falls, so the AXI4-Lite port takes no transfer once the core logic is in reset.
They rise again at the first ``axi_clk`` edge after the core synchronizer, which still samples ``rst_n`` in this mode, has seen it high at two ``clk`` edges, one or two ``axi_clk`` cycles after the logic leaves reset.
In functional operation the core answers an AXI read at the first ``axi_clk`` edge after its address handshake, inside the two edges before a core reset reaches the logic, so a read accepted before ``rst_n`` falls is answered OKAY, and in this mode a read in flight can be cut and answered with SLVERR (section Reset).

Columba-ZROP specification
==========================

Columba-ZROP is the depth and stencil output unit of one GPU memory partition.
It takes quads of 16 samples from the rasterizer, tests them against a cache of plane-compressed 4x4-pixel tiles, updates the tiles and sends a 16-bit pass mask for each quad to the color unit.
Tiles that miss in the cache are read from the partition's L2 slice, and dirty tiles are written back to it.
A 128-bit bus from the crossbar to the color unit also passes through the block on two dedicated register stages.
The block is hardened as one flat macro on ASAP7 at 1.1 GHz, in two builds from one RTL (section Builds).

What you see at the ports and registers is defined in the Columba-ZROP interface.
This document describes how the block is built to meet it, and derives the sizes and margins of its layout.
Figures marked as estimates rest on planned cell counts or on typical-only SRAM views.
Figures taken from a run name that run, and they change as the RTL and the layout move on.

Names and parameters
--------------------

======================  =====================================================================================
Item                    Value
======================  =====================================================================================
Level and top module    ``zrop``, with the module prefix ``zrop_``
Core clock              ``clk``, 1.1 GHz (909 ps)
AXI4-Lite clock         ``axi_clk``, 550 MHz (1818 ps), divided from the ``clk`` source and synchronous to it
Resets                  ``rst_n`` for the core domain and ``axi_rst_n`` for the AXI domain, both active low
Modes                   ``func``, and ``shift`` for scan shift with both clocks at 100 MHz
Constraints             ``constraints/zrop_func.sdc`` and ``constraints/zrop_shift.sdc``
Sample lanes            ``LANES``, a parameter of ``zrop`` from the build define ``ZROP_LANES``, 6 by default
Issue interval          ``I = ceil(16/LANES)`` cycles
======================  =====================================================================================

``LANES`` was set after trial synthesis to the size that comes nearest 50,000 cells.
Trial synthesis in run ``size_01`` gave 56,419 cells at 8 lanes, 53,405 at 6 and 45,388 at 4, so the block released in 1.0 and 1.1 has 6 lanes.
A hitting quad then occupies the lanes for 3 cycles, and hitting quads are accepted every 3 cycles, on one tile or on different tiles.
A hitting quad every two cycles, which meets the chip's depth-fill rate, needs 8 lanes, and that rate is given up for size, as the sizing rule asks.

The RTL builds ``LANES`` from 4 to 8 and stops at elaboration with a message for any other value.
The eight-lane build ``zrop8`` accepts a hitting quad every 2 cycles and so meets the chip's depth-fill rate.
At an issue interval of 2 the pipeline needs a second copy register for the merge base, lane results of three quads and two more issue rules (section Eight-lane schedule).
That logic exists only when ``I`` is 2, so the six-lane block synthesizes to the netlist of release 1.1.

Builds
~~~~~~

The repository holds two builds of the same RTL, and make chooses one with ``BUILD=zrop`` (the default) or ``BUILD=zrop8``.
Their top module, ports, clocks, resets, modes, scan ports, SRAMs and constraints are the same.

.. list-table::
   :header-rows: 1

   * - Item
     - ``zrop``, the six-lane block (releases 1.0 to 2.0)
     - ``zrop8``, the eight-lane block (release 2.0)
   * - ``LANES`` and ``I``
     - 6 and 3
     - 8 and 2
   * - Sign-off configuration
     - ``signoff/zrop.toml``, which includes the locked ``signoff/zrop.limits.toml``
     - ``signoff/zrop8.toml``, which includes the locked ``signoff/zrop8.limits.toml``
   * - Design description
     - ``design.json``
     - ``design_zrop8.json``, with ``ZROP_LANES`` at 8 for the RTL, synthesis and testbench
   * - Layout settings
     - ``flow/config.mk``
     - ``flow/zrop8.mk``, which takes ``flow/config.mk`` and sets its own outline and the tag SRAM's straps
   * - Build folder
     - ``build``
     - ``build/zrop8``

The eight-lane limits are those of ``zrop`` with a ceiling of 113,000 cells and a throughput goal of 2.0 cycles a hitting quad.
They also hold a die-area goal of 36,390.4 to 36,390.7 um\ :sup:`2`, from the frozen outline of section Eight-lane outline.
``make signoff`` builds and signs off both builds and the ECO below in one call, each layout at a fixed thread count (6 for ``zrop``, 8 for ``zrop8`` and its ECO), since the layout repeats exactly only at the same count.

Functional ECO 1 of zrop8
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ``zrop8_eco1`` is the eight-lane build with one functional ECO, the read-and-clear counter aliases of the interface's section Read-and-clear counter aliases.
It is laid out from its patched sources with the layout settings of ``zrop8``, and the chip takes it in place of ``zrop8``.
The six-lane build and ``zrop8`` have no aliases.

.. list-table::
   :header-rows: 1

   * - Item
     - ``zrop8_eco1``
   * - Sources
     - The sources with two patches in ``eco/zrop8_eco1``: ``testbench.patch`` (testbench and reference model) and ``rtl.patch`` (the register unit), applied by make to a copy in ``build/zrop8_eco1/checkout``
   * - Sign-off configuration
     - ``signoff/zrop8_eco1.toml``, which includes the locked ``signoff/zrop8_eco1.limits.toml`` (the limits of ``zrop8``)
   * - Design description
     - ``eco/zrop8_eco1/design.json``, naming the patched copy and a twelfth testbench run, ``counter_alias``
   * - Layout
     - The flow with ``flow/zrop8.mk``, at the outline and thread count of ``zrop8``
   * - Build folder and views
     - ``build/zrop8_eco1``, and ``views/zrop8_eco1`` with the cell name ``zrop``

RTL change.
Each counter of the register unit gets its own always block, with an alias read term between the clear and the count: the clear or a core reset still wins, an alias read taken by the core loads the cycle's events, and otherwise the counter counts.
The read decode takes the five alias words 0x10 to 0x14 (byte addresses 0x040 to 0x050) and returns the counter's value, and the counters' clock gate also opens for an alias read.
No register, port, clock or scan path is added.

Layout.
The patched sources go through the same synthesis, floorplan, scan insertion, placement, clock trees, routing and repairs as ``zrop8``, in ``build/zrop8_eco1``.
The die, core, macro places and pin sides are those of ``zrop8``, and the cells and the pins within each side are placed anew.

Memories
--------

The block holds seven single-port SRAMs from the kit.
Each sits behind a wrapper (``zrop_sram_tag``, ``zrop_sram_stripe``, ``zrop_sram_raw``) with a separate simulation model, because the kit's models are either empty or OR the write data into the array.
A chip enable is low in a cycle in which nothing is read or written.

================  ===================  =====  ============  =================  ==========================================================================
Memory            Macro                Count  Words x bits  Address            Contents
================  ===================  =====  ============  =================  ==========================================================================
Tags              ``fakeram7_128x64``  1      128 x 64      set                Tag of way ``w`` (``quad_tile[19:7]``) in bits ``32w+12:32w``
Line stripes      ``fakeram_256x128``  4      256 x 128     ``{set, way}``     Stripe ``k`` holds bits ``128k+127:128k`` of a compressed line
Raw-tile buffers  ``fakeram7_64x256``  2      64 x 256      ``4*slot + quad``  Buffer 0 holds samples 0 to 7 of a quad position, buffer 1 samples 8 to 15
================  ===================  =====  ============  =================  ==========================================================================

The cache is two-way set associative over 128 sets, and the set is ``quad_tile[6:0]``.
The compressed line and the raw D24S8 layout are given in the Columba-ZROP interface, section Tile formats.
The valid, dirty and LRU bits and the raw-slot map are held in registers.
A reset clears them at once, and a hit writes no tag.
The tag SRAM is written only when a line is filled.

The raw-tile buffers hold 16 slots of one raw tile each.
One slot is always kept free, which allows 15 resident raw tiles.
A line is raw while the slot map names a slot for it.
A compressed line moves to and from L2 as two beats (stripes 0 and 1, then stripes 2 and 3).
A raw tile moves as eight beats, and beat ``b`` lies in buffer ``b % 2`` at address ``4*slot + b/2``.

Units
-----

===============================================================  ==================================================================  ================
Unit                                                             Module                                                              Cells (estimate)
===============================================================  ==================================================================  ================
Quad input, quad buffer, admission and replay                    ``zrop_quad_in``                                                    1,500
Tag lookup, state bits, line register, forwarding, sequencer     ``zrop_tile_cache``                                                 4,000
Sample lanes, 8 copies at 3,700 each                             ``zrop_lane``                                                       29,600
Merge and recompress                                             ``zrop_merge``                                                      5,000
Raw-tile buffers and slot allocation                             ``zrop_raw_store``                                                  1,500
Fill and evict, L2 channels                                      ``zrop_fill_evict``                                                 3,500
Pass-mask queue                                                  ``zrop_mask_out``                                                   300
Crossing bus, two stages                                         ``zrop_xbus``                                                       400
AXI4-Lite engine, configuration, counters                        ``zrop_csr_axi``, ``zrop_csr``                                      2,500
Wrappers for SRAMs, clock gates and reset synchronizers          ``zrop_sram_*``, ``zrop_clock_gate``, ``zrop_reset_sync``           200
Total                                                                                                                                48,500
===============================================================  ==================================================================  ================

These are the planned counts at 8 lanes, kept for comparison with the trial synthesis above, which counts the SRAMs.
Two lanes fewer save only about 3,000 cells, because each lane then takes three samples of a quad and keeps results for each of its sample groups, while the tile cache and the merge unit do not depend on the lane count.
The release synthesizes 52,042 cells, and the routed block holds 62,249 (run ``signoff_06``), of which the clock trees and the hold repair after routing add most of the difference (1,196 hold buffers, run ``route_08``).
The eight-lane build synthesizes 60,336 standard cells and the seven SRAMs, with 12,996 registers, and its placed design holds 72,736 components (run ``zrop8_place_01``).

Quad pipeline
-------------

An accepted quad is written into the quad buffer, a ring of 8 entries that holds every quad from its acceptance until its merge.
The buffer also serves as the replay queue, because a discard moves the issue pointer back to the oldest discarded quad.
``quad_ready`` comes from a register and is high only while no accepted quad is waiting to issue, the ring has room and no state write holds acceptance.
A quad therefore issues no earlier than the cycle after its acceptance.

With quads offered back to back, a quad is therefore accepted in the cycle after the previous quad issues, and the gaps between acceptances follow the gaps between issues.

A quad issues from the buffer when all of these hold:

* no quad issued in the last ``I - 1`` cycles
* no quad issued exactly ``WB - 1`` cycles earlier (see below)
* at 8 lanes only, no quad on the same tile issued in the last 3 cycles, and the last issue on the same tile not exactly 7 cycles earlier (section Eight-lane schedule)
* no miss, expansion or flush is being handled
* the mask queue has room for it and for every quad admitted before it

A replay was admitted once, so it skips the last check.
The tag SRAM and the raw-slot map are read in the issue cycle.
The tag compare then gives the way and the format, and the stripes are read at ``{set, way}``, or both raw buffers at ``4*slot + pos``.
The 512-bit line register takes that data, or a forwarded merged line, and each lane's selectors are picked from it in the same cycle.

Lane ``i`` takes quad sample ``i + LANES*h`` in sample group ``h``, for ``h`` from 0 to ``I - 1``, and idles where that sample number reaches 16.
Each group passes four lane stages, one cycle apart, and a new group enters every cycle.
SEL selects the stored entry by the sample's one-hot selector and registers it, so that S1 starts from a registered plane.
S1 reduces the x and y terms of the stored and incoming planes to carry-save words.
S2 adds their upper bits, clamps both depths and takes a forwarded lane result in place of the stored value.
S3 applies the depth test, the stencil test and the stencil operation and registers the results.

Each lane keeps its own registered copy of the rendering state, to keep the load of the state registers inside the lane.
The copy is safe because a state write is applied only while the pipeline is empty, and the lane clock runs for at least 3 cycles before a quad reaches S3.

The tile cache copies the line register at cycle ``2 + I``, the last cycle in which it still holds the quad's line, and keeps the copy as the quad's own line.
One cycle before MG1 the merge unit takes its base line, which is the newest matching merged line or else the quad's own line.
While the base is loaded it also compares the quad's plane with the entries and picks the used entries, the current selectors and the one-hot position, so that MG1 and MG2 start from registers.
MG1 compares the changed samples' planes and stencils with the base line's entries and with each other, and finds each value's first occurrence.
MG2 allocates free entries, rewrites the selectors, builds the merged line and queues the pass mask, or finds that the tile must expand.
At WB the merged line is written to the stripes, or the quad's 16 samples to the raw buffers.
A quad that changes no sample writes nothing.

The stripes and raw buffers are single-port, and the pipeline reads them one cycle after issue.
WB is therefore placed so that ``WB - 1`` is not a multiple of ``I``, and the second issue check above removes the one issue slot in which a read would still meet a write.
At a steady rate of one quad every ``I`` cycles that slot is never wanted.
When gaps of ``I`` and ``I + 1`` cycles mix, for example after an idle cycle at the input, it can delay a quad by one cycle.
Fills and write-backs use the SRAMs only while admission is stopped and the pipeline is empty.

Pass masks
~~~~~~~~~~

Each quad's mask enters the mask queue at MG2, in acceptance order.
A quad is admitted only when the queue has room for it and for all quads admitted before it, including those waiting for replay.
The pipeline between the tag lookup and the write-back therefore does not stall on ``mask_ready``.

Same-tile hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is not changed while a selector names it, and a merge allocates only free slots.
A younger quad at another position of a compressed tile therefore reads correct stored planes even from a stale line.
Two forwarding paths cover the remaining cases, and each takes the youngest match:

* The two youngest merged lines are held in registers, tagged by tile and format, and for a raw tile also by quad position.
  Each MG2 pushes a new line and displaces the older one.
  The line register at RD takes a matching line in place of the SRAM data, and the merge base is the newest matching compressed line, at all positions.
* Each lane keeps its results (24-bit depth and stencil) for each sample group of the last ``(4 + I)/I`` quads, rounded down, which is 2 from 4 to 7 lanes and 3 at 8 lanes.
  Their tags (tile and position) are kept beside them and shift only when the results they name shift.
  At S2 a younger quad at the same position of the same tile takes the youngest matching result in place of the stored value.

Raw rows are not forwarded between quad positions, because they hold different samples.
A merged line keeps its tag until two younger merges displace it, and is not cleared at its write-back.
A younger quad on the same tile can read the stripes before the older quad's write-back and reach MG1 after it, so clearing the tag at write-back would make the merge work against a stale line.
All tags, of merged lines and of lane results, are cleared when the pipeline has drained for a miss, an expansion or a flush, and at a core reset.
This also clears the results that discarded quads left behind, whatever their tile, so a replayed quad does not test against its own first result.

A quad picks its merge base ``5 + I`` cycles after its issue, and the previous quad on the same tile registers its merged line at its MG2, ``7 + I`` cycles after its own issue.
A gap of 3 cycles or more between the two issues lets the base take that line, and at ``I`` of 3 or more the issue interval already gives that gap.
Quads on one tile and quads that alternate between two tiles therefore both issue every ``I`` cycles from 4 to 7 lanes.
At 8 lanes quads on one tile must issue at least 4 cycles apart, which is the same-tile interval of the requirements, while quads that alternate between two tiles still issue every 2 cycles.

At 8 lanes two younger merges fit between two quads on one tile, and one spacing loses an update.
Take X on tile T at position 0, issued at cycle 0, quads on two other tiles at 2 and 4, and B on T at position 1 at 7.
B reads the stripes at 8, before X's write-back at 10, and fills its line register at 9, before X's merged line is registered.
The merges of the quads at 2 and 4 reach MG2 at 11 and 13 and push X's line out of the two forwarding registers before B loads its base at 14.
B then merges against its own stale line, its write-back at 17 overwrites X's update, and a later quad at position 0 tests against the old depth.
The eight-lane schedule therefore keeps a quad from issuing exactly 7 cycles (``5 + I``) after the last issue on its tile, which costs one cycle only after an odd gap.
From 4 to 7 lanes only one younger merge fits between the two, and the case cannot occur.

Misses
~~~~~~

A quad that misses at TAG leaves the pipeline with every younger quad, and they wait in the quad buffer for replay.
Admission stops and the older quads drain.
The victim is an invalid way, or else the LRU way.
A dirty victim is written back first, and the fill request goes out only after its last beat has been read from the SRAMs.
A compressed fill lands in the victim's line, so this ordering keeps a fill from overwriting a victim that is still being read out.
The block also requests no tile while a write of that tile is unacknowledged, because the L2 slice could still return the old tile.
A raw fill lands in the free raw slot.
Once the fill is written, the tag, valid and LRU bits are updated and the quads replay from the missing one.
Misses are handled one at a time.

Expansion and raw slots
~~~~~~~~~~~~~~~~~~~~~~~

When a merge needs a fifth entry, MG2 marks the tile for expansion and writes the quad's own 16 results to the free raw slot at its WB.
Admission stops, and every younger quad in flight is discarded.
Discarded quads replay oldest first, ahead of any quad not yet issued, so that quads still take effect in acceptance order when a replay expands a second tile.
When the pipeline has drained, the sequencer runs three internal quads, one every ``I`` cycles, through the pipeline for the other three positions.
They read the old compressed line, change no sample, and produce the raw rows of their positions from the old entries.
The slot map then takes the slot for the line, which becomes raw and dirty.
A raw tile stays raw until it is evicted.

When a fill or an expansion takes the free slot, the least recently filled raw tile is evicted before admission resumes.
This keeps a slot ready for the next raw fill, which has no ready signal and cannot wait.

FLUSH and state writes
~~~~~~~~~~~~~~~~~~~~~~

Configuration and counters are registers of the core domain, and the AXI domain holds only the AXI4-Lite protocol engine.
A state write stops quad acceptance and waits until every accepted quad has passed the pipeline, including a quad that waits for room in the mask queue and every quad waiting for replay.
The write is then applied and the response sent, and each quad sees one consistent state.
Because ``quad_ready`` is a register, one quad can still be accepted in the first cycle of the hold, so the write is applied no earlier than the third cycle of the hold, when the registered empty flag includes that quad.
FLUSH drains in the same way and then steps through the sets, one cycle for each set without a dirty line, which the valid and dirty registers show.
It reads the tags only of the sets that hold a dirty line, writes back every dirty line of those sets, compressed or raw, invalidates the cache, frees every raw slot and waits for all write acknowledgements.
The visible behaviour, including the STATUS bits, is given in the Columba-ZROP interface, section State writes and commands.
STATUS.FLUSH_BUSY and STATE_BUSY rise in the cycle after the core first sees the write.
A STATUS read that the core takes in that same cycle therefore returns 0 for both bits.
At the ports this is a read whose AR handshake falls on the same ``axi_clk`` edge as the later of the write's AW and W handshakes.

Pipeline timing
---------------

The stage cycles follow from ``I`` through the schedule functions of ``zrop_pkg``.
The table counts from the issue cycle, which is at least one cycle after acceptance.

=====  ==============================  ===========  ================================================================================
Stage  Cycle                           At 6 lanes   Work
=====  ==============================  ===========  ================================================================================
IN     0                               0            Admission checks, tag SRAM read, raw-slot lookup of both ways
TAG    1                               1            Tag compare, stripe read at ``{set, way}`` or raw-buffer read at ``4*slot + pos``
RD     2                               2            Line register from the youngest matching merged line or the SRAMs, lane selectors
SEL    3 to ``2 + I``                  3 to 5       One sample group a cycle, stored entry selected and registered
S1     4 to ``3 + I``                  4 to 6       Plane terms of both planes as carry-save words
S2     5 to ``4 + I``                  5 to 7       Sum and clamp, forwarded lane result in place of the stored value
S3     6 to ``5 + I``                  6 to 8       Depth test, stencil test, stencil operation, results registered
Base   ``5 + I``                       8            Merge base from the newest matching merged line, else the quad's own line
MG1    ``6 + I``                       9            Plane and stencil compares, matches, first occurrences
MG2    ``7 + I``                       10           Allocation, merged line, mask queued, expansion detected
WB     ``8 + I`` or ``9 + I``          11           Stripes or raw buffers written from the newest merged line
=====  ==============================  ===========  ================================================================================

WB is ``9 + I`` when ``I`` divides 7, and ``8 + I`` otherwise, so it is ``8 + I`` from 4 to 8 lanes.
WB falls ``WB - 1`` cycles after the SRAM read of its quad, so issue is blocked ``WB - 1`` cycles after an earlier issue.
The newest merged line at WB is always the quad's own, because no younger quad can reach MG2 by then.

A hitting quad issues in the cycle after its acceptance at the earliest, and its mask is queued at MG2 and transfers in the next cycle, so the mask can leave ``I + 9`` cycles after acceptance.
At the full rate a quad is accepted in the cycle after the previous quad issues and waits ``I - 1`` cycles for its own issue, which gives ``2I + 7``.
The blocked write slot can add one cycle more, so the testbench fails a hit mask latency above ``2I + 8``, or above the 16 cycles of the requirements where that is less.
At 8 lanes the rule against an issue 7 cycles after the last issue on the same tile can delay a quad by one further cycle, so a quad on another tile than the quad before it has the bound ``2I + 9``.
A quad on the same tile as the quad before it can wait 3 cycles for the same-tile gap, not ``I - 1``, and one more for the blocked write slot, so its bound at 8 lanes is ``2I + 10``, or 14.

Figures at each size
~~~~~~~~~~~~~~~~~~~~

Every figure that the testbench checks follows from ``LANES`` by the rules above.
Sample group ``h`` of lane ``i`` is quad sample ``i + LANES*h``, so at 5 and 7 lanes some lanes idle in the last group.

=====  ===  ===  ==  =============  =========  =================  ============  ============  =======================
Lanes  I    MG2  WB  Blocked issue  Same tile  Alternating tiles  Lane history  Mask latency  Cycles per hitting quad
=====  ===  ===  ==  =============  =========  =================  ============  ============  =======================
4      4    11   12  11             4          4                  2             16            4.0
5      4    11   12  11             4          4                  2             16            4.0
6      3    10   11  10             3          3                  2             14            3.0
7      3    10   11  10             3          3                  2             14            3.0
8      2    9    10  9              4          2                  3             14            2.0
=====  ===  ===  ==  =============  =========  =================  ============  ============  =======================

The columns give, in cycles, the stage cycles of MG2 and WB after issue, the distance after an earlier issue at which no quad issues, the largest interval between back-to-back quads on one tile and between quads that alternate between two tiles, the quads of results that each lane keeps, the bound of the hit mask latency, and the largest cycles per hitting quad of the sustained run.
The last is the issue interval, and the testbench fails the sustained run above it.
Run ``lanes_01`` measured these figures at 4 to 7 lanes and run ``lanes_02`` at 8 lanes, and each measured figure is within its column.
The section Verification plan gives the measured figures of both builds.

Eight-lane schedule
~~~~~~~~~~~~~~~~~~~

At 8 lanes ``I`` is 2 and the stages keep the cycles of the table above.
A quad's two sample groups pass SEL at 3 and 4 and register their results at the end of 6 and 7.
The base is taken at 7, MG1 is at 8, MG2 at 9 and WB at 10.
A quad issues only when all of these hold, besides the checks on misses, expansions, flushes and the mask queue:

* no quad issued in the cycle before
* no quad issued exactly 9 cycles earlier, which is the blocked write slot, because that quad writes back at 10 in the cycle of this quad's read
* no quad on the same tile issued in the last 3 cycles, so quads on one tile issue at least 4 cycles apart
* no quad on the same tile issued exactly 7 cycles earlier

The gap makes a quad on the same tile issued 4 to 6 cycles earlier impossible, so an issue on the tile 7 cycles earlier is always the last one on that tile.
The quad input therefore compares the tile of the next quad with the tiles issued 1, 2, 3 and 7 cycles earlier.
The section Same-tile hazards and forwarding gives the reason for the last rule.

The line register holds a quad's line from RD until the next quad's RD, so the quad copies it at cycle 4 and takes its base from the copy at 7.
The next quad, issued 2 cycles later, makes its own copy at cycle 6 of the first.
The tile cache therefore has two copy registers, and every issue from the quad buffer takes the other register from the issue before it, replays included.
Each quad's choice travels beside its stage record, in a shift register from issue to the base stage that exists only at 8 lanes.
Two issues that take the same register are at least 4 cycles apart, so the first has read its copy at 7 before the second writes it at 8 or later.
A quad on a raw tile still takes its turn but makes no copy, and the quads of an expansion's sequencer make none.

Each lane keeps the results of the last ``(4 + I)/I`` = 3 quads.
A younger quad on the same tile and position takes the older quad's merged line into its line register only when it issues 8 or more cycles later, after the merged line has been registered at the end of cycle 9.
Up to 7 cycles later it relies on the lane results, and at a spacing of 2 there can be two other quads between the two.

At the steady rate of one quad every 2 cycles, every quad reads its SRAMs at TAG and writes them back at WB, 9 cycles later.
Reads then fall in every second cycle and writes in the cycles between.
When every quad changes its tile, each stripe and raw buffer that the quads use is read every second cycle and written every second cycle, and its port has no idle cycle.
Fills, tile writes to L2, expansions and flushes still use the SRAMs only while admission is stopped and the pipeline is empty.

Clocks, gating, reset and scan
------------------------------

Clocks
~~~~~~

``clk`` and ``axi_clk`` enter on separate ports and get separate trees.
The chip derives ``axi_clk`` from the ``clk`` source by division, and its rising edges line up at the block's pins with alternate rising edges of ``clk``.
The SDC creates both clocks with aligned edges.
The ``axi_clk`` tree is padded at its root until its mean insertion delay is within 30 ps of the ``clk`` tree's.
The project's skew script measures this at each corner.

Paths between the two domains are timed as synchronous paths of one ``clk`` period, because either ``clk`` edge within an ``axi_clk`` cycle can launch or capture.
The AXI engine and the core registers exchange requests and acknowledgements as levels, each held until the other side answers.
A level from the core then always meets an ``axi_clk`` edge, and the core acts once on a request that it sees for two or more cycles.

Clock gating
~~~~~~~~~~~~

Each pipeline register sits behind an integrated clock gate (``ICGx*``) in ``zrop_clock_gate``, at two levels.
A unit gate stops each unit's whole subtree when the unit is idle (each lane, the merge unit, fill and evict, the raw store and the counters).
Below it, register-group gates are enabled by the valid bit of the stage before, and the cache-state registers are gated in groups of 16 lines by their write enables.

Each crossing-bus stage has a single gate level enabled by the valid bit at its input, because the first stage's enable comes straight from ``xbus_in_valid`` and has no time for a second level.
The L2 credit and acknowledge inputs are captured and counted by ungated registers, to avoid losing a pulse while fill and evict is gated off.
Other enables come from registers one stage ahead.
No gating or AND isolation is placed on the SRAM read paths or on the forwarding muxes.

Resets
~~~~~~

``zrop_reset_sync`` gives each domain two resets from its reset input, both released at the second rising edge at which the input is high.

* The logic reset passes two plain sampling registers, so it is asserted as well as released on a clock edge. Every register of the domain takes it as a synchronous reset, and the other domain reads the domain's registers only through it, so neither domain can see a partly reset state.
* The port reset is the AND of the logic reset and a second chain whose registers are cleared and set asynchronously by the input. It falls as soon as the input falls, and gates only the handshake outputs and the handshakes that the units take from them.

The four registers are ``DFFASRHQNx1`` cells, kept out of the scan chains, and ``test_mode`` bypasses both chains.
The bypass is built from an inverter and an ``AO22x1`` cell in the wrapper, because a synthesized mux may keep a consensus term through which the raw input would reach the logic reset in functional mode.
A reset must be held for at least 4 cycles of its clock with the clock running.

While a domain reset is asserted, every clock gate of the domain is open, so that every register with a reset is reset.
In the core units the gate enables take a registered copy of the domain reset, to keep the reset tree off the enable paths.
Those gates open one cycle after the reset is asserted, which the minimum length of a reset covers.
The crossing-bus data gates are the exception and stay closed while the core logic reset is asserted.
The bus's data registers have no reset, so they take the valid words of the edges before the logic reset is asserted and then hold until the first valid word after the reset, and ``xbus_out_valid`` shows none of these words.

The handshake outputs pass one AND gate with their domain's port reset and fall as soon as the reset pin falls.
The AXI valid outputs are ANDed with the AXI port reset only, because AXI forbids withdrawing a response once it is offered.

AXI readies under a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI ready outputs take a core reset only through ``core_ready_q``, the one register of the AXI domain that takes the core reset input.
It samples, on ``axi_clk`` edges, the AND of the core port chain, which falls as soon as ``rst_n`` falls, and the core synchronizer's sampled reset, which has no path from ``rst_n`` in test mode.
The readies therefore change with a core reset only just after ``axi_clk`` edges, and the master and the engine see the same handshakes.

In the core synchronizer (``WAIT_FOR_PORT``) the sampled reset is ORed with ``core_ready_q`` before the test-mode select.
The core logic reset can therefore be asserted only while ``core_ready_q`` is low, and the readies are low at every ``axi_clk`` edge at which the core logic is in reset, whatever the phase of the fall and whichever of the two registers takes it first.
This holds by construction, and the project's reset skew check shows it on the RTL and on each routed netlist with the fall delayed to either register.

* Without delays, and wherever the fall reaches ``core_ready_q`` in time for the first ``axi_clk`` edge after it, the readies fall just after that edge and the logic reset is asserted at the second ``clk`` edge after the fall, so the port takes no address from the second ``axi_clk`` edge.
* The fall reaches ``core_ready_q`` through the port chain later than it reaches the synchronizer's first register (135.5 ps in ``zrop``, 142.5 ps in ``zrop8`` and 126.4 ps in ``zrop8_eco1`` at SS, ``make reset-window``, run ``reset_skew_01``). Where ``rst_n`` falls within that time before an ``axi_clk`` edge, the synchronizer takes the fall at that edge and ``core_ready_q`` takes it from the sampled reset at the next one. The readies then fall just after the second ``axi_clk`` edge after the fall, and the logic reset waits for them, one ``clk`` edge later than elsewhere.
* The readies rise at the first ``axi_clk`` edge after the core reset ends.

``core_ready_q`` samples the port chain's fall as the asynchronous event it is.
If it goes metastable, the logic reset can reach only part of the core at the next ``clk`` edge, and all of it at the edge after, well inside the minimum reset length, while the readies and the engine read the register a whole ``axi_clk`` cycle later.
Because the logic reset waits for ``core_ready_q``, a core reset needs ``axi_clk`` running, as it always is when ``clk`` runs, since both come from one source (section Clocks).
The AXI synchronizer is built without the wait, since no register outside the AXI domain samples the AXI reset.
The AXI port reset still takes every AXI handshake output low at once.
It reaches the engine's handshake registers, which the AXI logic reset clears two edges later, but not the gate enables of the address and data registers, which have no reset and take the registered readies instead.

Between the fall of a reset input and the edge at which its logic reset is asserted, the domain's logic runs on while its ports are closed.
What it does in those edges is lost in the reset, except a state write or a read that the core completes for the AXI engine, which takes effect.
A response already offered when a core reset arrives therefore stays offered, and no new response is offered while the core reset is asserted.
A transaction accepted before the core logic enters reset, whose response was not yet offered, answers SLVERR once the reset ends, and so does an address taken after ``rst_n`` falls.
What a reset of one domain alone does at the ports is given in the Columba-ZROP interface, section Reset.

Scan
~~~~

Full scan uses ``SDFH*`` cells, which have no reset.
Each functional register therefore has a synchronous reset or none.
The 16 chains are stitched by location into 15 balanced chains of ``clk`` registers and one chain of ``axi_clk`` registers, and no chain mixes clocks.
Once the clock trees are built, each chain keeps its registers and ports but is ordered again so that the registers of one clock leaf follow each other.
Most scan links then launch and capture on the same leaf and need no hold buffer.
Clock gates take ``scan_en`` on their test enable.
In ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and each mode's SDC sets both by case analysis.
The scan ports are declared in the RTL, where ``scan_out`` is tied low until the chains are stitched.
Shift is followed by a functional reset of both domains.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% derates on cells and nets, early and late, and hold is also closed at FF.
Setup uncertainty is 27 ps and hold uncertainty 8 ps for both clocks.
Each port budget is the time that the outside takes, counted from the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.
The block's insertion delay is therefore not charged against a budget, but the skew of a port register from the mean is.

The SRAM views are typical only (0.7 V, 25 C) and are used at all corners with a 10% derate.
The SRAM figures below are therefore estimates.
The kit figures are taken at 40 ps clock and data slew, with 5.8 fF on the SS outputs and 2.9 fF on the FF ones, and flops are LVT.

==============================  =======  ===============  =========  ============
Cell                            Corner   Figure           View (ps)  Derated (ps)
==============================  =======  ===============  =========  ============
``SDFHx1`` flop                 SS       Clock to output  94         99
``SDFHx1`` flop                 SS       Setup            25         26
``ICGx1`` (RVT) clock gate      SS       Enable setup     71         75
SRAM, each of the three macros  TT view  Clock to output  218        240
SRAM, each of the three macros  TT view  Setup, hold      50         55
``SDFHx1`` flop                 FF       Clock to output  39         37
``SDFHx1`` flop                 FF       Hold             5          5
==============================  =======  ===============  =========  ============

What remains inside the block is the period less the outside budget, the setup uncertainty, and the derated setup of the capturing cell or clock-to-output of the launching one.
It must hold the wire, the port buffer, the few gates allowed at an input, the reset AND gate of a handshake output and the skew of the port register.
When you add logic next to a port, count it against this figure.

=====================================  ===========  ============  =========  ================
Path                                   Period (ps)  Outside (ps)  Cell (ps)  Left inside (ps)
=====================================  ===========  ============  =========  ================
``quad_*`` inputs                      909          410           26         446
``quad_ready``                         909          410           99         373
``l2_*`` inputs                        909          455           26         401
``l2_*`` outputs                       909          455           99         328
``xbus_in_*`` to stage 1               909          500           26         356
``xbus_in_valid`` to the stage-1 gate  909          500           75         307
``xbus_out_*``                         909          320           99         463
``mask_ready``                         909          320           26         536
``mask_valid``, ``mask_bits``          909          320           99         463
``axi_*`` inputs                       1818         900           26         865
``axi_*`` outputs                      1818         900           99         792
SRAM read to line register (estimate)  909                        240 + 26   616
Register to SRAM input (estimate)      909                        99 + 55    728
=====================================  ===========  ============  =========  ================

The L2 outputs are the tightest port paths, and fill and evict is placed next to the south pins for them.
The SRAM read must carry data from the macro columns to the line register in the centre through its forwarding mux, and 616 ps leaves room for that.

All inputs have a minimum delay of 0.
An input path therefore needs at least 13 ps (the FF hold plus the hold uncertainty) above any lag of its register behind the mean.
At an SRAM input the derated 55 ps hold and 8 ps uncertainty stand against a fast clock-to-output of 37 ps.
Each path into an SRAM needs about 26 ps of delay, plus any lag of the SRAM clock pin behind the launching register.
Hanging the SRAM clock pins on the register tree, and not on a separate macro tree, keeps that lag and the number of hold buffers small.

Scan budgets
~~~~~~~~~~~~

The scan ports take 40% of their clock's period outside in both modes, and all ports take 40% in ``shift``.

=======================================  =========  ===========  ============  ================
Ports                                    Mode       Period (ps)  Outside (ps)  Left inside (ps)
=======================================  =========  ===========  ============  ================
``scan_in``, ``scan_en``, ``test_mode``  ``func``   909          364           492
``scan_out``                             ``func``   909          364           419
All inputs                               ``shift``  10,000       4,000         5,947
All outputs                              ``shift``  10,000       4,000         5,874
=======================================  =========  ===========  ============  ================

Shift paths are short, and their hold at FF, not their setup, decides the buffers on them.

Hold margin
~~~~~~~~~~~

The block keeps at least 6 ps of hold slack at FF in ``func`` and in ``shift``, over the 8 ps hold uncertainty.
The margin is for the chip's own timing of the block.
Flat timing of a top on this kit read hold inside a block 4 to 6 ps worse than the block's own run (closing notes of the sign-off command help), because the chip's clock tree drives the clock pins with another slew and the top's wires lie beside the block's.

Hold is repaired only after detailed routing, on wires extracted as sign-off extracts them, by the same open extractor with the platform's via resistance.
The constraints are read again after that extraction, so that the port budgets count from the clock arrivals of the routed tree, as sign-off counts them.
The repair aims at 8 ps, which leaves 2 ps for the change that routing the new buffers brings, and it buffers only the ends that miss that aim.
Repair and extraction repeat, up to three rounds, until the worst hold after a fresh extraction is 6 ps or more.
Earlier stages repair no hold, because the estimates before routing misjudged hold by up to 10 ps both ways, and buffers put in there cost setup on paths that turned out not to need them.
The flow times the scan links and the functional paths together, with ``scan_en`` left free, and hold does not depend on the period, so one repair serves both modes.
It holds ``test_mode`` at 0, so paths that exist only in test mode are not repaired.
Those start at ``rst_n`` and reach, through the bypass, the core's reset tree and the port gates, and none reaches a data pin of the AXI domain, because ``core_ready_q`` takes the sampled reset alone in test mode.
In run ``signoff_13`` the worst hold is +8.1 ps in ``zrop``, +6.5 ps in ``zrop8`` and +8.1 ps in ``zrop8_eco1``, the same path in both modes, and the worst check from ``rst_n`` in ``shift`` is the removal check at ``u_stage1``, +21.0 ps in ``zrop``.

In ``zrop8`` the first round of that repair must leave 30 ps of setup slack on every net that it buffers (``ROUTED_HOLD_SETUP_MARGIN`` in ``flow/zrop8.mk``), and a second round without the margin runs only if an end still misses hold.
Without the margin the repair put an HB1xp67 delay cell on a tag SRAM address pin that the worst setup path shares with a short path, which took that path from +53 ps at global route to +18 ps at sign-off.
With it the pin gets a BUFx2 and still meets hold by 20 ps, and the block's worst setup is +35 ps (run ``zrop8_route_01``).
The six-lane build repairs hold as released.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall, fixed at RTL freeze from the measured cell area.
The RTL was frozen at commit ``631d231``, and the figures below are those of its synthesis at six lanes.

#. The macros take 9,091 um\ :sup:`2` by their LEF views.
   Each stripe is 16.72 x 84 um (1,404.5 um\ :sup:`2`), each raw buffer 33.25 x 46.8 um (1,556.1 um\ :sup:`2`) and the tag SRAM 16.72 x 21.6 um (361.2 um\ :sup:`2`).
#. Synthesis gave 7,706 um\ :sup:`2` of standard cells, which the scan swap of 11,272 flops makes 8,528 um\ :sup:`2`.
   Tap cells, at one every 25 um of each row, add about 174 um\ :sup:`2`.
#. At the starting utilization of 54% (cells, taps and macros over the core), the core needs 17,793 / 0.54 = 32,950 um\ :sup:`2`.
#. At 1.6:1 the height is 143.50 um, which rounds up to an even 532 rows of 0.27 um, or 143.64 um.
   The width is then 4,257 sites of 0.054 um, or 229.878 um.
#. A margin of 1.08 um on each side makes a die of 232.038 x 145.800 um.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Core
     - 229.878 um
     - 143.640 um
     - 33,019.7 um\ :sup:`2`
   * - Die
     - 232.038 um
     - 145.800 um
     - 33,831.1 um\ :sup:`2`

``flow/config.mk`` sets this outline as ``CORE_AREA`` and ``DIE_AREA``, and the floorplan script then keeps it and only reports the fitted figures of the netlist it reads.
The core is 0.2% larger than the fitted 54% asks, because of the rounding to whole rows and sites.

Eight-lane outline
~~~~~~~~~~~~~~~~~~

The eight-lane build ``zrop8`` takes the same steps from its own synthesis, at its RTL freeze.

#. Synthesis gave 8,915.8 um\ :sup:`2` of standard cells, which the scan swap of 12,988 flops makes 9,862.7 um\ :sup:`2`.
   Tap cells add about 185 um\ :sup:`2`.
#. With the 9,091.3 um\ :sup:`2` of macros, the core needs 19,139 / 0.54 = 35,443 um\ :sup:`2`.
#. At 1.6:1 the height is 148.83 um, which rounds up to 552 rows, or 149.040 um.
   The width is then 4,417 sites, or 238.518 um.
#. The same margin of 1.08 um makes a die of 240.678 x 151.200 um.

.. list-table:: Frozen outline of the eight-lane build
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Core
     - 238.518 um
     - 149.040 um
     - 35,548.7 um\ :sup:`2`
   * - Die
     - 240.678 um
     - 151.200 um
     - 36,390.5 um\ :sup:`2`

``flow/zrop8.mk`` sets this outline and takes every other setting from ``flow/config.mk``.
The core is 0.3% larger than the fitted 54% asks, and the floorplan check reads a starting utilization of 53.68% (run ``zrop8_place_01``).
The macro columns, tag SRAM, pin sides and crossing-bus regions are placed by the same scripts, relative to the outline.
The stripes and raw buffer leave 18.24 um of rows between them, and the centre is 141.64 um wide beside the stripes and 172.02 um beside the raw buffers.

Macro columns
~~~~~~~~~~~~~

The macros stand in two columns at the west and east edges, and all logic lies between them.
Each column holds two stripes side by side at the north, above one raw buffer at the south.
The stripes and raw buffer take 84 + 46.8 = 130.8 um of the 143.64 um height, which leaves 12.84 um of rows between them.
All SRAM pins lie on one edge (M4).
The west macros are mirrored, and all pin edges face the centre.

The inner stripe's pins face the logic directly.
The outer stripe's pins face a 15 um channel behind the inner stripe, and its data crosses the inner stripe on M5 to M7.
Rows stop 1 um short of every macro, to keep cells out of the macro halo, so each channel holds 13 um of rows.
Tap cells still fit there, and the tap check of the early sign-off passes.
Each stripe column is 16.72 + 15 + 16.72 = 48.44 um wide, which leaves a centre of 229.88 - 2 x 48.44 = 133.0 um beside the stripes and 163.38 um beside the raw buffers.

The centre holds 133.0 x 143.64 um less the tag SRAM, or 18,743 um\ :sup:`2`.
In ``route_06``, before ``route_08`` lowered the placement density from 0.60 to 0.50, the placement check reported 8,951 um\ :sup:`2` of placed cells there, a density of 46.9%, and at most 5% in each channel and pocket.

The tag SRAM is placed in the north part of the centre next to the input stage.
Below it lie the line register, the lanes and the merge unit, and the raw store and fill and evict lie at the south next to the L2 pins.
The mask queue sits at the east side next to the mask pins.
The crossing bus enters at mid-height on the west, crosses the west column and the centre on M6 and leaves on the east.
Its two register stages sit in placement regions at about one third and two thirds of the width.

Above the macros, M1 to M4 are blocked and M5 to M7 are kept free except for the grid.
Horizontal routes across a stripe column therefore use M6, which has 1,312 tracks over the 84 um of a stripe.
The 267 signal pins of the outer stripe and the 129 bits of the crossing bus need about 30% of them before the power straps.

=====  ===================================================================  ====  ==================================================
Side   Ports                                                                Pins  Span in ``signoff_06``
=====  ===================================================================  ====  ==================================================
North  ``quad_*``, ``axi_*``, ``scan_*``, ``test_mode``, clocks and resets  280   Over the centre between the stripe columns, 133.0 um
South  ``l2_*``                                                             562   Between the raw buffers, 163.4 um
West   ``xbus_in_*``                                                        129   44 um at mid-height, on M6
East   ``xbus_out_*``, ``mask_*``                                           147   Crossing bus at mid-height, masks just below, M6
=====  ===================================================================  ====  ==================================================

The clocks and resets sit in the middle 8 um of the north side.
Signals route on M1 to M7, and M8 and M9 carry power only.
West and east pins must be on M6, because the macro columns block M4 along those edges.

Power grid and static IR drop
-----------------------------

The grid has M1 and M2 rails, vertical straps on M5 and M7, horizontal M6 straps that run unbroken across the macros, and M8 and M9 straps that carry power only.
Each layer's straps come in VDD and VSS pairs every 10.8 um.
Every crossing of an M2 rail with an M5 strap holds a via stack that takes horizontal tracks on M2 to M4, and with the M5 and M6 pairs every 5.4 um these stacks made global routing overflow in the south centre.
The SRAM supply pins are M4 rails, which the M5 straps over each macro pick up.
The chip feeds VDD and VSS through bumps on a staggered 50 um pitch for each rail, each with a pad about 16 um wide.

The static drop must stay within 3% on each rail, and all of it is this block's.
Sign-off measures it at the typical corner, where the budget is 21 mV of the 0.7 V supply on VDD and on VSS.
The current is derived as follows:

#. The macros take 32 mW (5 mW for each stripe and raw buffer, 2 mW for the tag SRAM).
#. The standard cells take 15 to 25 mW in the sustained run (estimate).
#. The 47 to 57 mW at 0.7 V is 67 to 81 mA on each rail, or 1.4 to 1.7 W/mm\ :sup:`2` over the 8-lane core of the placement run ``place_03``.
   Over the macro columns the density is about 2.2 W/mm\ :sup:`2`.
   The release layout measured 24.71 mW of standard cells in the sustained run (Columba-ZROP power note), and sign-off's power check counted 70.35 mW in all (run ``signoff_06``).
#. The core spans 4.6 x 2.9 bump pitches.
   Between 8 and 15 bumps of each rail land on it, depending on where the bump grid falls, and each carries up to 10 mA.

M9 is thin in the kit's resistance rules, and the way a bump meets the grid decides the drop.
A real bump's pad touches all M9 straps of its rail under its 16 um width, and the current spreads into the grid through all of them.
Fed at one point instead, the same current is forced through a single strap and its vias.
A reference case on this kit (50 um bumps at 1.6 W/mm\ :sup:`2`, from the closing notes of the sign-off command help) read 2.7% with one feed point a bump and 1.3% with the straps under the pad fed.
Scaled to 2.2 W/mm\ :sup:`2` over the columns, that is about 3.7% against 1.8% (estimate), and only the pad feed meets the budget.

The M9 straps of each rail must therefore lie no more than 8 um apart, to make each pad cover at least two of them.
Sign-off's IR analysis feeds each rail over all of its M9 straps, which are the block's supply pins, as ideal supplies.
It therefore does not model where the bumps land, and the drop along an M9 strap between two pads is not counted.

The tag SRAM takes its 2 mW through the M5 straps that cross its M4 bars.
In the six-lane outline two strap pairs cross it.
In the eight-lane outline the centred tag SRAM falls between the straps so that only one pair crosses it, and the first full pass read 22.4 mV (3.2%) at its supply pins (run ``zrop8_signoff_01``).
The eight-lane build therefore gives the tag SRAM M5 straps of its own every 2.7 um, joined to its M4 bars and to the M6 straps above (``TAG_SRAM_STRAP_PITCH`` in ``flow/zrop8.mk``).
With the macros' currents alone, that took the drop at the tag SRAM from 24.3 to under 10.2 mV, the drop at the east outer stripe.

The M5 straps stand in VDD and VSS pairs in both builds.
In the eight-lane build, pairs split 3.9 um apart took global-route overflow from 100 to 65 tracks and kept the drop at 1.55%, but the placement that they led to met setup by 15.2 ps, against 35.3 ps with the pairs, so the pairs stay (run ``zrop8_route_01``).

Power plan
----------

Power is standard-cell power at the typical corner, including the clock tree and clock gates and excluding the SRAMs.
It is computed from the gate-level activity of three testbench runs on the final netlist with extracted parasitics.

============  =======================================================================  ================================  ========================
Run           Quads                                                                    Crossing bus                      Target
============  =======================================================================  ================================  ========================
Full load     A hitting quad every ``I`` cycles, consecutive quads on different tiles  Valid every cycle                 Reference
Quarter load  A quad every ``4*I`` cycles                                              Valid in a quarter of the cycles  At most 40% of full load
Idle          None, both clocks running                                                Idle                              At most 15% of full load
============  =======================================================================  ================================  ========================

Each ratio divides that run's standard-cell power by the full-load standard-cell power of the same netlist.
At 8 lanes full load is therefore a hitting quad every 2 cycles and quarter load a quad every 8, so each build is measured at its own rate.
The ratios of both builds are given in the Columba-ZROP power note.
With the two-level gating, idle power is leakage, the clock tree down to the unit gates, the AXI domain and the control registers that stay awake.
The cache-state registers are gated by their write enables, to avoid their clock load counting at idle.
Synthesis chooses among LVT, RVT and SLVT cells and stops when SLVT exceeds 35% of them.
In ``route_08``, as ``signoff_06`` rebuilt it, SLVT took 10.31% of the cells, in the routed netlist of the first eight-lane pass (run ``zrop8_signoff_01``) 8.30%, and in that of the frozen eight-lane build (run ``zrop8_signoff_03``) 9.87%.

Verification plan
-----------------

The reference model (``model/zrop_ref_pkg.sv``) is untimed SystemVerilog.
It gives each quad's pass mask and, after a flush, the decoded samples and format of each tile.
It also keeps the tags, LRU order, dirty bits and raw-slot order of the cache, and so gives every fill and tile write in order, as the Columba-ZROP interface states them in section Fills and write-backs.
The self-checking testbench (``tb/zrop_tb.sv``) is written from this specification and the Columba-ZROP interface, independently of the RTL.
It takes the lane count from the build define ``ZROP_LANES``, which the bench entry of ``design.json`` sets to 6, that of ``design_zrop8.json`` sets to 8, and which is 6 when it is not given.
The reference model holds the schedule of section Pipeline timing as functions of the lane count, and the testbench derives every stage cycle, issue rule, interval, bound and timed stimulus from them.
It predicts the acceptance cycle of every quad in its timed phases from the gaps at which it offers them and the issue rules, and fails on any difference.
It contains an L2 slice model with credits and write acknowledgements and a color-unit model with ``mask_ready`` control.
The L2 slice model makes every tile write whose last beat was sent visible before a core reset ends, without an acknowledgement, as the interface requires of the real endpoint.
Each run compares all masks with the model, and ends with a flush that compares all tiles.
Each run also compares every fill request and tile write on the L2 channels with the model's, in order.
At each flush response the counts must match exactly, so an extra or a missing fill or write fails the run even when every result is right.
A copy of the RTL that loses the tag of a clean way at each fill passes on results alone and fails six runs on this comparison (sign-off fault ``lost_tag``).
Assertions check that no port transfers while its domain is in reset.

The runs, at most twelve and under 40 s together, cover these purposes:

* the sustained workload at full load, which measures the throughput figures and gives the activity for power
* quarter load and idle, for the power ratios
* same-tile streams (T, T and T, U, T, U at full rate, same and other positions), and quads after random idle gaps
* the case of finding D1 of the eight-lane derivative's review: X on T at position 0, quads on U and V at the interval, one idle issue slot, B on T at position 1 at the shortest spacing that the issue rules allow, and a later quad at position 0, with the spacing printed
* expansions, more than 15 raw tiles, raw evictions, and same-tile quads right after an expansion
* two new values against one free entry, first met at sample pairs that reach every partial count of the allocation, and the LRU order of a set across an expansion
* random depth and stencil state, all functions and operations, state writes and FLUSH in mid-traffic, and entry allocation when a stencil-only change precedes written samples
* FLUSH and a state write behind quads that wait for room in the mask queue (run ``drain``)
* backpressure on ``mask_ready``, credit starvation, and gaps in L2 read data
* a miss on a tile whose write-back is still unacknowledged, with three tiles in one set
* each reset alone in mid-traffic with an access in the first cycle after it ends, and a core reset while idle with write credits outstanding
* the crossing bus, with its latency and its held data

Runs print figures as ``FIGURE name value`` lines:

===========================  ===============================================================================================================================================================================  =================================================  ========  =========
Figure                       Definition                                                                                                                                                                       Limit                                              ``zrop``  ``zrop8``
===========================  ===============================================================================================================================================================================  =================================================  ========  =========
``cycles_per_hit_quad``      In the sustained run, with all quads hitting and ``mask_ready`` high, the cycles from the first to the last accepted quad of the measured window over the number of quads in it  ``I``                                              2.999     2.000
``hit_mask_latency``         The largest number of cycles from a hitting quad's acceptance to its mask's transfer, over the sustained run                                                                     ``2I + 8``, and ``2I + 9`` at 8 lanes, at most 16  13        11
``same_tile_interval``       In the same-tile run, with ``quad_valid`` always high, the largest gap between the acceptances of consecutive quads on one tile                                                  ``I``, and 4 at 8 lanes                            3         4
``alternate_tile_interval``  In the same-tile run, the largest gap between the acceptances of back-to-back quads that alternate between two tiles                                                             ``I``                                              3         2
===========================  ===============================================================================================================================================================================  =================================================  ========  =========

The testbench fails a run whose figure exceeds the limit at its lane count, and the section Figures at each size gives the limits at every size.
The last two columns give the measured figures of each build, from run ``signoff_07`` for ``zrop`` and from runs ``lanes_02`` and ``zrop8_signoff_01`` for ``zrop8``.
The locked limits of both builds hold ``hit_mask_latency`` to 16 and ``same_tile_interval`` to 4, and ``cycles_per_hit_quad`` to 3.0 in ``zrop`` and to 2.0 in ``zrop8``.

Two Murphi models were checked before the tile cache and pipeline control were written, and the Columba-ZROP protocol models describe them with their findings and the sequences that the testbench replays.
The first holds the fill and evict messages against an L2 slice with credits and write acknowledgements, and the second steps the pipeline from issue to write-back cycle by cycle, with the stage cycles of the section Pipeline timing.
The pipeline model checks the six-lane schedule and the eight-lane schedule at ``I`` = 2, with two base copy registers used by alternate issues, lane results of three quads and no issue exactly 7 cycles after the last issue on a tile, as the RTL builds them.
``make model`` runs them outside CI in 18 configurations and needs the ``rumur`` package.
Each model and schedule runs once as designed, and the pipeline model again with three tiles, and each of these must find no error.
Each of the other runs but one turns one design rule off and must reproduce its counterexample.
Replays appended at the tail of the replay queue no longer give one, because a replay issues as soon as the rules allow, so that run must find no error.

Sign-off runs each build's configuration (``signoff run signoff/zrop.toml`` or ``signoff/zrop8.toml``) over the testbench on RTL and netlists, coverage, mutants, planted faults, equivalence, crossings, timing in both modes at all corners, the layout checks, static IR drop, DRC and LVS.
``zrop`` plants 20 faults, ``zrop8`` 23 and ``zrop8_eco1`` 25, and each configuration names the bench run or project check that each of its faults must fail.
CI runs the bad input of every project script that runs on the placed design once, and then for both builds side by side the lock, design, bench, coverage and mutant checks, the flow through global placement with an equivalence proof of its netlist, the early check of the constraints, the floorplan check, the testbench in the four-state simulator and the reset skew check on the RTL.
The project's own scripts cover the rest:

===========================  ===============================================================================
Script                       Holds
===========================  ===============================================================================
Scan shift simulation        Data shifts through all 16 chains in ``shift``
Four-state reset simulation  No control output is unknown after reset
Reset skew simulation        The AXI readies are low at every ``axi_clk`` edge with the core logic in reset, the fall of ``rst_n`` reaching the two chains apart
Four-state testbench         Every run ends with BENCH PASS in the four-state simulator, or is an open miss in ``signoff/pending``, which lists none
Clock skew                   ``axi_clk`` mean insertion within 30 ps of ``clk``
Floorplan and scan rules     Utilization, keep-outs, pin sides, macro orientation, chains and routing layers
SLVT share                   At most 35% of cells
Power ratios                 Idle at most 15% and quarter load at most 40% of full load
===========================  ===============================================================================

The block is hardened flat, as one level with no partitions, so the flat timing across a hierarchy that a partitioned design needs does not apply, and the IR-drop limit of 3% is not shared out between levels.
Sign-off's own timing of the whole flat netlist with its extracted parasitics is the block's timing.

Results by build
~~~~~~~~~~~~~~~~

Release 2.0 signs off both builds.
``make signoff`` from a clean clone of commit ``5152c17`` rebuilt both and passed every check and every project script for each in run ``signoff_08``, and the release bars of both passed in run ``release_03``.
Each build's layout, views and recorded figures in ``signoff_08`` repeat those of its last whole run before it, ``signoff_07`` for ``zrop`` and ``zrop8_signoff_03`` for ``zrop8``.
``zrop8`` failed its first whole sign-off run (``zrop8_signoff_01``) on IR drop alone, and passed every check in the runs of its frozen build (``zrop8_signoff_02``, ``zrop8_signoff_03`` and ``signoff_08``).

.. list-table::
   :header-rows: 1

   * - Check
     - ``zrop``, ``signoff_07`` and ``signoff_08``
     - ``zrop8``, ``lanes_02``, ``zrop8_signoff_01``, ``zrop8_signoff_03`` and ``signoff_08``
   * - Testbench in sign-off's simulator, on the RTL, the synthesized and the final netlist
     - 11 of 11 runs pass
     - 11 of 11 runs pass
   * - Testbench in the four-state simulator
     - 11 of 11 runs pass
     - 11 of 11 runs pass (``signoff_08``), after 10 of 11 before the testbench took the change for its ``axi_reset`` race
   * - Coverage, lines and branches
     - 99.3% and 98.7%
     - 99.3% and 98.7%
   * - Mutants caught, overall and in control logic
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20, with the same five survivors
   * - Planted faults
     - 18 of 18 caught by sign-off
     - 21 of 21 caught by sign-off (``zrop8_signoff_03`` and ``signoff_08``)
   * - Scan shift simulation
     - 16 chains of 11,272 flops
     - 16 chains of 12,988 flops
   * - Utilization after the first placement
     - 55.28%
     - 55.30%
   * - Static IR drop, worst rail
     - 2.38% on VDD
     - 1.51% on VDD (``zrop8_signoff_03``), after 3.20% at the tag SRAM in the first pass
   * - Other sign-off checks
     - Pass
     - Pass, with setup +35.3 ps and hold +8.1 ps (``zrop8_signoff_03``)

Each of the 21 faults of ``zrop8`` failed its named bench run on a patched copy of the eight-lane RTL in run ``lanes_02``.
In the four-state simulator run ``axi_reset`` failed at 8 lanes in phase ``axi_reset_read_response_offered``.
The round's wait for ``axi_rvalid`` started in the time step of the previous read's R handshake and took that response for its own, so the ID read was accepted only at cycle 23303 and the reset fell before its response was offered.
The error was in the testbench, and sign-off's simulator passed the run.
The change kept as ``runs/axi_reset_race_01.patch`` makes that wait and one more of the same kind wait for their own transfer first, and with it every run passes at 6 and 8 lanes in both simulators (run ``axi_reset_race_01``).
The testbench holds that change since release 2.0, and ``signoff/pending`` lists nothing.
The IR miss and its fix are described in section Power grid and static IR drop.
The whole sign-off runs of the frozen build, ``zrop8_signoff_02``, ``zrop8_signoff_03`` and ``signoff_08``, ended ``SIGNOFF PASS`` with every check.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutants below survive sign-off's mutant check in both builds.
By the reasoning below none of them changes what the ports show, so no bench can catch them, but the reasoning is not a proof.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no port shows it
   * - ``zrop_clock_gate.sv`` line 10
     - Clock inverted at the gate of cache-state group 14
     - The group's valid and dirty bits change at the falling edge of the cycle in which they are written, half a cycle early. No register reads them in such a cycle. The sequencer writes them only in states that read no cache state, and a write-back sets only dirty bits, which the sequencer reads after the pipeline has drained.
   * - ``zrop_fill_evict.sv`` line 360
     - A compressed fill beat also enables a raw buffer
     - The buffer is read, not written, and nothing takes the data, because the pipeline is empty and the victim's SRAM reads have ended before the fill is requested.
   * - ``zrop_fill_evict.sv`` line 347
     - A fill also writes the SRAMs in cycles without a beat
     - Each extra write goes to the place of a beat that has not arrived yet, which that beat then overwrites, or to a place without live data (the stripes of a line that is filled raw, or the free raw slot, which is written in full before it is read).
   * - ``zrop_tile_cache.sv`` lines 1143 and 1146 (1092 and 1095 in release 1.1)
     - Gate enables of the cache-state groups held high
     - The groups are clocked in more cycles, with next values equal to their current ones. Only their clock power changes, which a power measurement shows and a bench does not.

RTL freeze
----------

The RTL was frozen at commit ``631d231``, with six lanes, after the first full pass to GDS.
Its synthesis sets the outline given in the section Floorplan, which ``flow/config.mk`` now keeps.
The eight-lane build was frozen at commit ``99dd518``, after its first full pass to GDS and sign-off (run ``zrop8_signoff_01``), which called for no change to the RTL.
Its synthesis at eight lanes sets the outline given in the section Eight-lane outline, which ``flow/zrop8.mk`` now keeps.
A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and its commit message gives that reason.
A change that alters a synthesized netlist is laid out and signed off again in every build that it alters.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``584134a``
     - The fill's two tags are placed in the tag word by a select instead of a variable part-select, with the same function.
     - Failing test: the mutant check's run with no mutant on hung in ``backpressure``. The check's Yosys reading turns the part-select into a shift with a negative base, which Verilator wraps instead of reading as out of range, so the way-1 tag was written as 0 and the tile was filled again without end.
   * - ``04559bc``
     - ``LANES`` comes from the build define ``ZROP_LANES``, 6 by default, and elaboration stops with a message for a lane count other than 4 to 7. The six-lane synthesized netlist is byte-identical to that of release 1.0.
     - Report: release 1.0's specification found that an 8-lane build elaborated without the merge base copies, lane history and issue rule that it needs, and that nothing stopped it.
   * - ``1919a18``, ``99dd518``
     - ``LANES`` may also be 8. At an issue interval of 2 the tile cache keeps the merge base in two copy registers taken by alternate issues, and the quad input lets no quad issue exactly 7 cycles after the last issue on its tile. Elaboration stops for a lane count other than 4 to 8. The new logic is built only at an interval of 2, and the six-lane synthesized netlist is byte-identical to that of release 1.1. The second commit only moves the new package function, so that the fault patch ``case3_both_guards`` applies without fuzz.
     - Review finding D1 of the eight-lane derivative's review, and a failing test: with only the lane-count check widened, the eight-lane testbench failed 9 of its 11 runs on pass masks, tile writes and L2 contents. A copy of the new RTL with one base copy register (fault patch ``pipeline8_one_base_copy``) gives the same first error in each of those runs.
   * - ``6fde883``
     - The AXI readies take a core reset only through ``core_ready_q``, which samples the core port reset on ``axi_clk`` edges, and in test mode the core logic reset as well (section Resets). The gate enables of the AXI address and data registers take the registered readies. The netlists of every build change, and each is laid out and signed off again.
     - Report: a core reset that met an address handshake could hang the register bus (review table, rows A1 and A2).
   * - ``7c1ba8d``
     - The core synchronizer ORs its sampled reset with ``core_ready_q`` before the test-mode select, and ``core_ready_q`` samples the sampled reset ANDed with the port chain instead of the core port reset (section AXI readies under a core reset). The netlists of every build change, and each is laid out and signed off again.
     - Review finding A3 and a failing test: the logic reset could come one ``axi_clk`` edge before the readies closed, and the reset skew check fails on the RTL before this commit.

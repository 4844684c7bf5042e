Protocol models
===============

Two Murphi models check the tile cache protocol.
``model/murphi/l2_channels.m`` holds the fill and evict messages between the block and one L2 slice.
``model/murphi/pipeline.m`` holds the pipeline from issue to write-back cycle by cycle, with its forwarding, stalls and replay.
It checks the six-lane schedule of ``zrop`` and the eight-lane schedule of ``zrop8``, both as the RTL builds them.
Both work at the smallest size at which requests collide, and both check data, ownership or order, and deadlock.
Each model has a few variant constants at its top.
The default setting of each is the fixed design, and the other setting reproduces a counterexample that is described below, except for one pipeline variant that no longer fails.

Running the models
------------------

You run every configuration with::

    make -j2 model

The target needs the ``rumur`` package (``apt-get install rumur``) and a C compiler, and it stops with a message when either is missing.
It is not part of CI.
For each run it copies the model to ``build/model/``, applies the run's constant settings, generates the checker, compiles it with ``-O2 -mcx16`` and runs it with a limit of 300 s.
A run that reaches the limit fails.
A plain run must end with no error.
A variant run must end with exactly its expected error, so that each counterexample stays reproducible.
Variants run on one thread without symmetry reduction, which keeps the search order, and therefore the reported trace, the same on every run.
Plain runs use two threads, so ``-j2`` keeps the whole target at four threads.
The full trace of each run is in ``build/model/<run>.log``.
A run is repeated only when its model or ``mk/model.mk`` changes, and ``make -B -j2 model`` forces all of them.

The pipeline runs check one of two schedules.
Six lanes has an issue interval ``I`` of 3.
Eight lanes is the derivative's schedule at ``I`` = 2, with two base copy registers used by alternate issues, lane results of three quads, a same-tile gap of 4 cycles, and no issue exactly 7 cycles after the last issue on the same tile (``BLOCKED_TILE_GAP`` = 7).
The states and times below are from one ``make -B -j2 model`` on the development machine, which took 5 minutes in all.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Schedule
     - Settings
     - Expected
     - States
     - Time
   * - ``l2_channels``
     -
     -
     - no error
     - 308,548
     - 4 s
   * - ``l2_channels_early_request``
     -
     - ``REQUEST_WAITS_FOR_ACK = false``
     - fill returns a stale tile
     - 5,708
     - under 1 s
   * - ``l2_channels_early_fill``
     -
     - ``FILL_WAITS_FOR_VICTIM = false``
     - write carries stale data
     - 652
     - under 1 s
   * - ``l2_channels_lazy_reset``
     -
     - ``RESET_COMPLETES_WRITES = false``
     - L2 lacks the newest tile after a flush
     - 927
     - under 1 s
   * - ``pipeline``
     - six lanes
     -
     - no error
     - 329,739
     - 30 s
   * - ``pipeline_three_tiles``
     - six lanes
     - ``TILES = 3``, ``POSITIONS = 1``
     - no error
     - 192,093
     - 14 s
   * - ``pipeline_clear_at_wb``
     - six lanes
     - ``MERGED_CLEAR_AT_WB = true``
     - merge base is not the newest line
     - 7,737
     - under 1 s
   * - ``pipeline_discard_keeps_results``
     - six lanes
     - ``DISCARD_KEEPS_RESULTS = true``
     - lanes test against stale data
     - 844,304
     - 33 s
   * - ``pipeline_replay_at_tail``
     - six lanes
     - ``REPLAY_AT_HEAD = false``
     - no error (see below)
     - 330,769
     - 34 s
   * - ``pipeline_issue_any_cycle``
     - six lanes
     - ``WRITE_SLOT_BLOCKED = false``
     - read meets write on a single-port memory
     - 2,957
     - under 1 s
   * - ``pipeline_one_merged_line``
     - six lanes
     - ``MERGED_LINES = 1``
     - merge base is not the newest line
     - 204,133
     - 7 s
   * - ``pipeline_one_quad_of_results``
     - six lanes
     - ``HISTORY = 1``
     - lanes test against stale data
     - 18,862
     - under 1 s
   * - ``pipeline8``
     - eight lanes
     -
     - no error
     - 941,985
     - 101 s
   * - ``pipeline8_three_tiles``
     - eight lanes
     - ``TILES = 3``, ``POSITIONS = 1``
     - no error
     - 563,321
     - 56 s
   * - ``pipeline8_no_seven_cycle_rule``
     - eight lanes
     - ``BLOCKED_TILE_GAP = 0``, ``TILES = 3``, ``POSITIONS = 1``
     - merge base is not the newest line
     - 768,253
     - 25 s
   * - ``pipeline8_one_base_copy``
     - eight lanes
     - ``BASE_COPIES = 1``
     - merge base is not the newest line
     - 30,059
     - under 1 s
   * - ``pipeline8_two_quads_of_results``
     - eight lanes
     - ``HISTORY = 2``, ``TILES = 3``, ``POSITIONS = 1``
     - lanes test against stale data
     - 479,072
     - 14 s
   * - ``pipeline8_no_same_tile_gap``
     - eight lanes
     - ``SAME_TILE_GAP = 2``
     - merge base is not the newest line
     - 3,345
     - 1 s

Three tiles with both quad positions run past the limit, so the three-tile runs keep one position.
Run outside ``make model`` on two threads, it found no error at six lanes in 368 s (3,120,107 states), and at eight lanes it had not finished after 320 s.
A third tile is what the eight-lane case of finding D1 needs, and one position is enough for it, as the trace below shows.

L2 channel model
----------------

The block side has one cache line that every tile competes for, the stripes that hold a compressed line, two raw slots, one eviction engine, the read and write credit counts and the table of unacknowledged writes.
Quads are reduced to three events on the resident tile: a change, an expansion to raw, and a miss on another tile.
A FLUSH writes back the line, waits for every acknowledgement and then compares the L2 slice with the newest value of every tile.
The L2 side takes requests in order, returns a request credit when it takes a request, answers from its memory beat by beat with no ready, takes write beats into a buffer, returns beat credits in any order, and makes complete tile writes visible in order, sending one acknowledgement each.
A core reset resets both ends as the interface's Reset section states.
Every step of either side is a separate rule, so the model covers every latency and every interleaving of the two ends, not only the cycle timing of the RTL.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Tiles competing for one line
     - any
     - 2
   * - Request credits
     - 4
     - 2
   * - Beat credits
     - 16
     - 2
   * - Beats of a compressed or raw tile
     - 2, 8
     - 2, 3
   * - Unacknowledged tile writes
     - 8
     - 2
   * - Raw slots
     - 16
     - 2
   * - Data values
     - any
     - 2
   * - Core resets in one run
     - any
     - 1

A raw tile is longer than the beat credits in the model, so a raw write always waits for credits in the middle of the tile.
Every message that the receiving state does not expect is an error: a read beat with no fill outstanding, a beat out of order or with the wrong format or last flag, a write beat without a credit or inside another tile's write, an acknowledgement with no write outstanding, and a credit above its start count.

The model checks these properties:

* A fill returns the newest value and format of its tile, and every write beat carries the newest value of its tile.
* After a FLUSH the L2 slice holds the newest value of every tile.
* A tile that is dirty in the line has no write in the table (at most one dirty copy).
* Acknowledgements arrive in the order of the table.
* Each credit count plus the credits held or in flight at the L2 slice equals its start count, so no count is negative or above its start.
* The table holds exactly the writes that are being sent or wait to become visible.
* From every reachable state the channels can go idle (a liveness property, which is the deadlock check).

A reset is always enabled while the run has one left, so it would hide a deadlock.
The run therefore allows one reset.
A state after the reset has no reset left, and every state that is reachable from the start is also reachable after a reset with other data, so a deadlock would still be found.

The model leaves out the second way of a set, raw-slot eviction (two slots and one line always leave one free), more than one read outstanding, which the interface forbids, and the pipeline.

Pipeline model
--------------

The pipeline is a shift register indexed by the cycles since issue, and every rule is one clock cycle.
The input may issue a new quad (any tile and position) in any cycle that the issue rules allow, with no issue grid, and a quad at MG2 on a compressed tile either reuses an entry in use or needs a new one.
A quad waiting for replay issues in the first cycle that the rules allow, as the quad buffer does.
The stage cycles follow from the constant ``ISSUE_INTERVAL`` at the top of the model through the schedule functions of ``zrop_pkg``.

.. list-table:: Stage cycles
   :header-rows: 1

   * - Stage
     - Cycle
     - Six lanes
     - Eight lanes
     - Work in the model
   * - IN
     - 0
     - 0
     - 0
     - Issue, replays first, none in the last ``I - 1`` cycles, none exactly ``WB - 1`` cycles after an issue, none within the same-tile gap, and at eight lanes none exactly 7 cycles after the last issue on the tile
   * - TAG
     - 1
     - 1
     - 1
     - A miss leaves for replay and stops issue. A hit reads the format and the stripes or its raw row
   * - RD
     - 2
     - 2
     - 2
     - Line register from the youngest matching merged line, else the SRAM data
   * - Copy
     - ``2 + I``
     - 5
     - 4
     - Line register copied for the merge base, into the issue's own copy register at eight lanes
   * - S2
     - 5
     - 5
     - 5
     - Lanes take the youngest lane result of the tile and position, else the line register
   * - S3
     - 6
     - 6
     - 6
     - Lane results registered
   * - Base
     - ``5 + I``
     - 8
     - 7
     - Newest compressed merged line of the tile, else the quad's copy
   * - MG1
     - ``6 + I``
     - 9
     - 8
     - Format, lane values and base checked
   * - MG2
     - ``7 + I``
     - 10
     - 9
     - Merge, expansion found, merged line kept for forwarding
   * - WB
     - ``8 + I``, or ``9 + I`` when ``I`` divides 7
     - 11
     - 10
     - Stripes or raw row written

The RTL passes a quad's sample groups through SEL to S3 one cycle apart, group ``h`` in cycles ``3 + h`` to ``6 + h``.
Group ``h`` looks up its lane results ``h`` cycles later than group 0, and they were also registered ``h`` cycles later, so every group sees the results of the same older quads.
The model therefore takes one lane value for the whole quad at group 0's S2 and registers one result at group 0's S3.

A compressed line is reduced to which entries each position uses and, for each position, whether its data is the newest.
Data is tracked against a reference that every quad moves on at MG2 in acceptance order.
Each copy of a position's data (stripes, raw rows, line registers, base copies, merged lines, lane results, the value that the lanes used) is current, stale, one or two quads ahead of the reference, or wrong.
A lane result is ahead until the quads that it includes have passed MG2.
At S2 the lanes' value must be exactly as far ahead as there are older quads of the same tile and position that have not passed MG2, and any other value is wrong.
A quad that reuses an entry sets its position to the lowest entry in use, and a quad that needs one takes the lowest free entry or expands the tile.
Every quad changes its samples. A quad that changes nothing takes the same path and only leaves its position as it was, so it is left out to keep the state space small.

A miss at TAG sends the quad back for replay and stops issue.
The older quads drain, every merged-line and lane-result tag is cleared, and after the fill the quad replays.
An expansion found at MG2 stops issue from the next cycle, and at the end of that cycle every younger quad is discarded for replay.
After the drain every tag is cleared, and the sequencer copies the other positions from the stripes into raw rows.
An expansion found while a miss drains takes over, and the miss is taken again when its quad replays.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Tiles
     - any
     - 2, and 3 in the three-tile runs
   * - Quad positions
     - 4
     - 2, and 1 in the three-tile runs
   * - Entries
     - 4
     - 2
   * - Issue interval ``I``
     - 3 at six lanes, 2 at eight
     - 3 and 2
   * - Merged lines kept
     - 2
     - 2
   * - Base copy registers
     - 1 at six lanes, 2 at eight
     - 1 and 2
   * - Quads of lane results kept
     - ``(4 + I)/I``, so 2 and 3
     - 2 and 3
   * - Expansion
     - 3 sequencer quads
     - 2 cycles
   * - Fill after a miss
     - L2 latency
     - 2 cycles
   * - Quads waiting for replay
     - 8 in the quad buffer
     - 4

The model checks these properties:

* At MG1 the format that TAG gave the quad, the value that its lanes used, and for a compressed tile the merge base (every position and every entry in use) are current.
* Quads write back in acceptance order, replays included.
* No cycle has a read and a write on the stripes, or on the raw buffers. The read is at TAG and the write at WB.
* From every reachable state the pipeline can drain (liveness).

The model leaves out sample values and data widths, plane compares and the pass mask, ``mask_ready``, the mask queue and its admission check, and the skid buffer (a new quad is chosen in the cycle it issues, which nothing before IN can observe).
It also leaves out the L2 slice, the SRAM writes of a fill, evictions, misses other than the first on each tile, raw-slot eviction, the sequencer's quads themselves, state writes, FLUSH and resets.
Its sizes are those of the table above, and it checks no issue interval other than 3 and 2.

Findings
--------

Each finding below was first seen as a counterexample and is kept as a variant run.
The sequences are written for the testbench.
In the pipeline cases, cycles count from the issue of the first quad of the case, every quad is a hit, and quads issue in exactly the cycles given.
The model's traces begin with the first miss on each tile, which the sequences leave out.

Merged lines must stay tagged after their write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a tag cleared at WB, two quads on one tile break the merge at six lanes (``pipeline_clear_at_wb``).

1. Tile T is compressed with one plane, in entry 0.
2. Quad A (T, position 0) issues in cycle 0 and writes a new plane, which takes entry 1.
3. Quad B (T, position 0 or 1) issues in cycle 4 and writes another new plane.
4. B reads the stripes at TAG in cycle 5, before A's MG2 (cycle 10) and write-back (cycle 11).
5. A's tag is cleared at the end of cycle 11, so B's base in cycle 12 is its own copy of the line that it read in cycle 5, where entry 1 is free.

B then writes its plane into entry 1 and A's samples take B's plane.
The correct result has B's plane in entry 2 and A's samples unchanged.
B fails in the same way when it issues 5 to 8 cycles after A. At 3 its base still finds the tag, and at 9 its line register already takes A's merged line.
A merged line is therefore kept, with its tag, until two younger merges displace it, and the tags are cleared only when the pipeline has drained.

An expansion must clear what the quads it discards left behind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the drain of an expansion clears only the expanding tile's tags, a discarded quad on another tile leaves its lane results tagged, and its replay then tests against its own first result (``pipeline_discard_keeps_results``).

1. Tile T is compressed with all four entries in use, and tile U is compressed.
2. Quad Q (T, position 0) issues in cycle 0 and brings a fifth plane.
3. Quad D (U, position 0) issues in cycle 3 and passes, for example LESS with 0.3 against a stored 0.8, with depth writes on.
4. D's lane results (0.3) are registered at the end of cycle 9.
5. Q's MG2 in cycle 10 finds no free entry and expands T, and D is discarded at the end of cycle 11.
6. D replays, and its lanes find the result tagged (U, position 0), so it tests 0.3 against 0.3 and fails.

The correct mask for D is the one of its first run, every covered sample passing.
With a stencil operation such as INCR_WRAP the same case increments twice.
Every merged-line and lane-result tag is therefore cleared once the pipeline has drained, whatever its tile.

Replays keep acceptance order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Discarded quads are older than every quad that still waits for replay, so they replay first, oldest first.
Appended to the tail of the replay queue instead (``pipeline_replay_at_tail``), they once wrote back out of order in this model, but only while the model let a replay wait longer than the issue rules require.
With replays issued in the first cycle that the rules allow, the variant finds no error, and the run now expects none.
The same setting at eight lanes also found no error (945,037 states, run outside ``make model``).
A discarded quad could land behind a younger waiting one only if a replay missed at TAG, which needs a tile that left the cache after the quad first passed TAG.
The model has no evictions, so it cannot reach that case.
The RTL does not depend on it, because its quad buffer replays from the oldest discarded quad in acceptance order, whatever discarded it.
The testbench keeps a case of an expansion of a second tile by a replayed quad, with masks compared in acceptance order.

No quad issues in the write slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stripes are read at TAG, one cycle after issue, and written at WB, so a quad that issues ``WB - 1`` cycles after another reads in the cycle of the other's write (``pipeline_issue_any_cycle``).

1. Quad A issues in cycle 0.
2. Quad B issues in cycle 10, with any quads between them at least 3 cycles apart.
3. B's stripe read and A's write-back both fall in cycle 11.

No quad therefore issues exactly ``WB - 1`` cycles after an earlier issue.
At a steady rate of one quad every ``I`` cycles that slot is never wanted, because ``WB - 1`` is not a multiple of ``I``.
An SRAM wrapper assertion that no cycle both reads and writes also catches it.

Two merged lines are needed at six lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one merged-line register a quad between two quads on one tile displaces the older one's line before the younger one takes its base (``pipeline_one_merged_line``).

1. Quad A (T) issues in cycle 0, quad X (U) in cycle 3 and quad B (T) in cycle 6.
2. B reads the stripes in cycle 7, before A's merged line is registered at the end of cycle 10.
3. X's MG2 in cycle 13 replaces A's line, so B's base in cycle 14 is its own stale copy.

A second register keeps A's line until a second younger merge, which comes no earlier than cycle 16.
A quad B that issues in cycle 9 or later already takes A's merged line into its line register.

Lane results of two quads are needed at six lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the results of one quad, a quad at another position of the tile displaces the result that a same-position quad needs (``pipeline_one_quad_of_results``).

1. Quad A (T, position 0) issues in cycle 0, quad X (T, position 1) in cycle 3 and quad B (T, position 0) in cycle 6.
2. B's line register in cycle 8 lacks A's update, because A passes MG2 in cycle 10.
3. X's results, registered at the end of cycle 9, have displaced A's, so B's lanes test against A's old depth at S2 in cycle 11.

Results of ``(4 + I)/I`` quads, 2 at six lanes, reach back to every older quad whose update a younger quad's line register can lack.

Eight lanes: no issue 7 cycles after the last issue on the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is finding D1 of the eight-lane derivative's review, and ``pipeline8_no_seven_cycle_rule`` reproduces it without the rule.

1. Tile T is compressed, and the depth test is LESS with depth writes on.
2. Quad X (T, position 0) issues in cycle 0. Its MG2 is in cycle 9 and its write-back in cycle 10.
3. Quad Y (U) issues in cycle 2 and quad Z (V) in cycle 4. Nothing issues in cycles 5 and 6.
4. Quad B (T) issues in cycle 7. Every other issue rule allows it.
5. B reads the stripes in cycle 8, before X's write-back, and takes the SRAM data at RD in cycle 9, before X's merged line is registered at the end of that cycle.
6. Y's MG2 in cycle 11 and Z's in cycle 13 displace X's line from both merged-line registers, so B's base in cycle 14 is its own stale line.
7. B's write-back in cycle 17 overwrites X's update, and a later quad at position 0 tests against the old depth.

The model's trace has B at X's own position, because the three-tile runs have one position. There the lanes still take X's result and only the base is stale, and B at position 1 fails at the base in the same way.
With the rule, ``pipeline8`` and ``pipeline8_three_tiles`` find no error.
The rule costs one cycle, and only after an odd gap.
The testbench case is quads on tiles T, U and V in cycles 0, 2 and 4, then T again in cycle 7, followed by a quad at X's position of T.
With the rule taken out of the eight-lane RTL (fault patch ``review_d1_no_seven_cycle_rule``), that phase sees B issue 7 cycles after X and the later quad pass against X's lost depth.

Eight lanes: two base copy registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one copy register, the next quad overwrites a quad's copy before the quad takes its base (``pipeline8_one_base_copy``).

1. Quad A (T) issues in cycle 0, the first quad on T since the tags were cleared, and quad X (U) in cycle 2.
2. A copies its line register at the end of cycle 4, and X copies its own at the end of cycle 6.
3. A's base in cycle 7 finds no merged line of T and takes the copy, which now holds U's line.

Two copy registers, used by alternate issues, keep each copy until its base.
The RTL has the second one only at eight lanes, and with one register there (fault patch ``pipeline8_one_base_copy``) 9 of the 11 testbench runs fail.

Eight lanes: lane results of three quads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the results of two quads, three tiles break lane forwarding (``pipeline8_two_quads_of_results``).

1. Quad A (T, position 0) issues in cycle 0, quad X (U) in cycle 2, quad Y (V) in cycle 4 and quad B (T, position 0) in cycle 6.
2. B's line register in cycle 8 lacks A's update, because A passes MG2 in cycle 9.
3. The results of X and Y, registered at the end of cycles 8 and 10, have displaced A's, so B's lanes test against A's old depth at S2 in cycle 11.

With two tiles the same-tile gap leaves room for only one other quad between A and B, so this case needs a third tile.
Lane results of two quads in the eight-lane RTL (fault patch ``pipeline8_two_quads_of_results``) fail the testbench runs ``workload``, ``same_tile`` and ``drain``.

Eight lanes: the same-tile gap of 4 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the gap, two quads on one tile 2 cycles apart break the merge (``pipeline8_no_same_tile_gap``).

1. Quad A (T) issues in cycle 0 and quad B (T) in cycle 2.
2. B takes its base in cycle 9, the cycle of A's MG2, so A's merged line is not yet registered.
3. B's own copy, read in cycle 3, lacks A's update.

With a gap of 3 cycles the model finds no error either, with two tiles or with three (1,462,149 and 726,556 states, run outside ``make model``), so the plan's gap of 4 is one cycle more than the schedule needs.
Quads that alternate between two tiles still issue every 2 cycles.

A fill waits until its victim has been read out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A compressed fill lands in the victim's line, and a dirty victim is read from the stripes only as beat credits allow.
A fill request sent before the victim's last beat has been read lets the fill overwrite it.

1. Tile T is filled compressed, and a quad changes it.
2. A quad on tile U, which takes T's line, misses. T's write-back starts, but no beat credit is free.
3. The request for U goes out, and U's two beats arrive and land in T's line.
4. T's write beats then carry U's data.

The block therefore sends a fill request only when it can take every beat of either format: the victim's compressed line has been read out to its last beat, and a raw slot is free.
A raw victim's slot is not the fill's destination, so it does not delay the request.
A fill can then wait for beat credits, which the testbench's credit-starvation run must cover: withhold ``l2_wr_credit`` while a dirty compressed tile is evicted, then flush and compare that tile.

The rule against requesting an unacknowledged tile is needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the interface's rule the model returns an old tile.

1. Tile T is filled compressed, and a quad expands it, so it is raw and dirty.
2. A miss on tile U evicts T, and T's write starts.
3. U is filled, and a miss on T then evicts U, which is clean.
4. The request for T goes out before T's write is visible, and the L2 slice answers with the old compressed tile.

The testbench case is the same sequence with three tiles in one set and beat credits or acknowledgements withheld; the request for T must not appear before T's acknowledgement.

A core reset makes surviving writes visible first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface says that the L2 endpoint completes a tile write whose last beat was sent before a core reset.
If it makes such a write visible only later, the block, whose table was cleared, can read or flush past it.

1. Tile T is changed and then evicted, and both of its beats are sent.
2. ``rst_n`` is asserted before ``l2_wr_ack`` for T.
3. After the reset a FLUSH completes at once, because nothing is dirty and nothing is unacknowledged, while the L2 slice still holds the old T. A fill of T returns the old T in the same way.

The L2 endpoint therefore makes every such write visible before the reset ends, and sends no acknowledgement for it.
The testbench's L2 model must do the same, and the reset runs include a reset between a tile's last write beat and its acknowledgement, followed by a read of that tile.

Other decisions
~~~~~~~~~~~~~~~

* An expansion stops issue from the cycle after MG2 finds it. The cycle of MG2 itself is the expanding quad's write slot, so nothing issues in it either.
* The quads that an expansion discards still register their lane results in the cycle of the discard, and the drain clears them.
* A miss at TAG sends the quad back for replay, and no quad issues until the older quads have drained and the fill is done. An expansion found during that drain takes over, and the quad misses again when it replays.
* Lane results and merged lines are never cleared at write-back. They are displaced by younger ones or cleared when the pipeline has drained.
* Two merged lines and lane results of ``(4 + I)/I`` quads are enough at six lanes for two and three tiles, and at eight lanes with the 7-cycle rule.
* A fill request needs a request credit, a raw slot, a victim line that has been read out and no unacknowledged write of its tile. A write-back needs a free place in the table of unacknowledged writes, so a miss with a dirty victim waits when the table is full.

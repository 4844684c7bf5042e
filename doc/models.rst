Protocol models
===============

Two Murphi models check the tile cache protocol before its RTL is written.
``model/murphi/l2_channels.m`` holds the fill and evict messages between the block and one L2 slice.
``model/murphi/pipeline.m`` holds the pipeline from TAG to WB cycle by cycle, with its forwarding, stalls and replay.
Both work at the smallest size at which requests collide, and both check data, ownership or order, and deadlock.
Each model has a few variant constants at its top.
The default setting of each is the fixed design, and the other setting reproduces a counterexample that is described below.

Running the models
------------------

You run every configuration with::

    make model

The target needs the ``rumur`` package (``apt-get install rumur``) and a C compiler, and it stops with a message when either is missing.
It is not part of CI.
For each run it copies the model to ``build/model/``, applies the run's constant settings, generates the checker, compiles it with ``-O2 -mcx16`` and runs it with a limit of 300 s.
A plain run must end with no error.
A variant run must end with exactly its expected error, so that each counterexample stays reproducible.
Variants run on one thread without symmetry reduction, which keeps the search order, and therefore the reported trace, the same on every run.
The full trace of each run is in ``build/model/<run>.log``.
A run is repeated only when its model or ``mk/model.mk`` changes, and ``make -B model`` forces all of them.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Settings
     - Expected
     - States
     - Time
   * - ``l2_channels``
     -
     - no error
     - 308,548
     - 4 s
   * - ``l2_channels_early_request``
     - ``REQUEST_WAITS_FOR_ACK = false``
     - fill returns a stale tile
     - 5,708
     - under 1 s
   * - ``l2_channels_early_fill``
     - ``FILL_WAITS_FOR_VICTIM = false``
     - write carries stale data
     - 652
     - under 1 s
   * - ``l2_channels_lazy_reset``
     - ``RESET_COMPLETES_WRITES = false``
     - L2 lacks the newest tile after a flush
     - 927
     - under 1 s
   * - ``pipeline``
     -
     - no error
     - 44,882
     - 5 s
   * - ``pipeline_three_tiles``
     - ``TILES = 3``
     - no error
     - 700,297
     - 141 s
   * - ``pipeline_clear_at_wb``
     - ``MERGED_CLEAR_AT_WB = true``
     - merge base is not the newest line
     - 976
     - under 1 s
   * - ``pipeline_discard_keeps_results``
     - ``DISCARD_KEEPS_RESULTS = true``
     - lanes test against stale data
     - 121,010
     - 6 s
   * - ``pipeline_replay_at_tail``
     - ``REPLAY_AT_HEAD = false``
     - quads finish out of order
     - 182,754
     - 9 s
   * - ``pipeline_issue_any_cycle``
     - ``ISSUE_ON_GRID = false``
     - read meets write on a single-port memory
     - 1,357
     - under 1 s

The whole target takes about 5 minutes, most of it in compiling the ten checkers and in the three-tile run, whose liveness pass alone takes about two minutes.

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

The pipeline is a shift register indexed by the cycles since IN, and every rule is one clock cycle.
In each cycle the input may issue a new quad (any tile and position), and a quad at MG2 on a compressed tile either reuses an entry in use or needs a new one.
The stage cycles are constants at the top of the model and follow the plan for 8 lanes.

.. list-table:: Stage cycles
   :header-rows: 1

   * - Stage
     - Cycle
     - Work in the model
   * - IN
     - 0
     - Issue, replays first, no earlier than 2 cycles after the previous quad and 4 after the previous quad on its tile
   * - TAG
     - 1
     - Miss stall, tile format
   * - RD
     - 2
     - Line register from the youngest matching merged line, else the stripes or the quad's raw row
   * - L2
     - 4, 5
     - Each half takes the youngest lane result of its tile and position, else the line register; results are registered at the end of cycle 5
   * - MG1
     - 6
     - Merge base from the youngest matching merged line, else the line register
   * - MG2
     - 7
     - Merge, expansion and discard, merged line kept for forwarding
   * - WB
     - 9
     - Stripes or raw row written, lane-result tag of the quad cleared

The RTL at six lanes (``I`` = 3) uses other stage cycles: entry select in cycles 3 to 5, lane forwarding at S2 in 5 to 7, results registered at S3 in 6 to 8, the merge base in 8, MG1 in 9, MG2 in 10 and WB in 11.
The model would need ``ISSUE_INTERVAL`` and ``SAME_TILE_GAP`` at 3, ``L2_AT`` = 5 for a lane window to cycle 7, ``MG1_AT`` = 8 (the model picks the base at MG1), ``MG2_AT`` = 10 and ``WB_AT`` = 11.
Its lane results would also be pushed a cycle after the window, at the end of cycle 8, which needs a constant of its own.
The model has not been run with these settings.

A compressed line is reduced to which entries each position uses and, for each position, whether its data is the newest.
Data is tracked against a reference that every quad moves on at MG2 in acceptance order.
Each copy of a position's data (stripes, raw rows, line registers, merged lines, lane results, the value that the lanes used) is current, stale, one lane result ahead of the reference, or wrong, that is, computed from something that was not current.
A quad that reuses an entry sets its position to the lowest entry in use, and a quad that needs one takes the lowest free entry or expands the tile.
Every quad changes its samples. A quad that changes nothing takes the same path and only leaves its position as it was, so it is left out to keep the state space small.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Tiles
     - any
     - 2, and 3 in a second run
   * - Quad positions
     - 4
     - 2
   * - Entries
     - 4
     - 2
   * - Issue interval ``I``
     - 2 in the plan, 3 as built
     - 2
   * - Expansion stall
     - 6 cycles
     - 2 cycles
   * - Fill after a miss
     - L2 latency
     - 2 cycles
   * - Merged lines and lane results kept
     - 2 each
     - 2 each
   * - Replay queue
     - 
     - 4 quads

The model checks these properties:

* At MG1 the format that TAG gave the quad, the value that both lane halves used, and the merge base (every position and every entry in use for a compressed tile, the quad's row for a raw one) are current.
* Quads write back in acceptance order, replays included.
* No cycle has a read and a write on the stripes, or on the raw buffers.
* From every reachable state the pipeline can drain (liveness).

The model leaves out sample values, plane compares and the pass mask, ``mask_ready`` and the mask queue, the skid buffer (a new quad is chosen in the cycle it issues, which nothing before IN can observe), evictions and misses other than the first miss on each tile, raw-slot eviction, the SRAM writes of a fill, state writes, FLUSH, resets, and any ``LANES`` other than 8.

Findings
--------

Each finding below was first seen as a counterexample and is kept as a variant run.
The sequences are written for the testbench.
In the pipeline cases, cycles count from the first quad's acceptance, every quad is a hit, and quads are offered in exactly the cycles given.

Merged lines must stay tagged after their write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a tag cleared at WB, two quads on one tile at the minimum same-tile spacing break the merge.

1. Tile T is compressed with one plane, in entry 0.
2. Quad A (T, position 0) is accepted in cycle 0 and writes a new plane, which takes entry 1.
3. Quad B (T, position 0 or 1) is accepted in cycle 4 and writes another new plane.
4. B reads the stripes at RD in cycle 6, before A's merged line exists (MG2 in cycle 7) and before A's write-back (cycle 9).
5. A's tag is cleared at WB in cycle 9, so B's MG1 in cycle 10 merges against the line that it read in cycle 6, where entry 1 is free.

B then writes its plane into entry 1 and A's samples take B's plane.
The correct result has B's plane in entry 2 and A's samples unchanged.
The lanes are not affected, because B's lanes take A's results at L2.
A merged line is therefore kept, with its tag, until a younger merged line displaces it.
The tag is cleared only when its tile expands, is evicted or is invalidated by FLUSH, and at a core reset.
Clearing it at eviction and FLUSH is not needed by the model, which has no other writer of the L2 slice, but it keeps a later fill of the tile from being shadowed by an old line.
With this rule both runs pass, and the three-tile run shows that two merged lines are enough for T, U, V, T traffic at ``I = 2``.

An expansion must clear what the quads it discards left behind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan clears only the expanding tile's tags at an expansion.
A quad on another tile that is discarded in the cycle that its lane results are registered leaves them tagged, and its replay then tests against its own first result.

1. Tile T is compressed with all four entries in use, and tile U is compressed.
2. Quad Q (T, position 0) is accepted in cycle 0 and brings a fifth plane.
3. Quad D (U, position 0) is accepted in cycle 2 and passes, for example LESS with 0.3 against a stored 0.8, with depth writes on.
4. D's lane results (0.3) are registered at the end of cycle 7, the same cycle in which Q's MG2 finds no free entry, expands T and discards D.
5. D replays, and its lanes find the result tagged (U, position 0), so it tests 0.3 against 0.3 and fails.

The correct mask for D is the one of its first run, every covered sample passing.
With a stencil operation such as INCR_WRAP the same case increments twice.
An expansion therefore clears the lane results and merged-line tags of every quad that it discards, whatever its tile, including results registered in the cycle of the discard.

Discarded quads go to the head of the replay queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replayed quad can expand a second tile while younger replays still wait.
The quads that it discards are older than those, so they are placed at the head of the queue, oldest first, and not at its tail.
The model's trace is:

1. Tiles T and U are compressed with all entries in use.
2. Quads T, U, T, U are accepted in cycles 0, 2, 4 and 6, and the first one expands T, which discards the other three.
3. The U replay issues, then the T replay 2 cycles later. The second U replay is still waiting, held first by the same-tile spacing and then for one more slot.
4. The U replay expands U at its MG2 and discards the T replay behind it.

Appended at the tail, the T replay issues after the second U replay and the two write back out of order.
At 8 lanes this needs a replay that is held longer than the spacing rules require, for example a replay that misses at TAG because the expansion's raw eviction took its tile.
The testbench case is an expansion of a second tile by a replayed quad, with masks compared in acceptance order.

Quads issue on a fixed grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

WB is 7 cycles after RD, which is odd, so quads that issue an even number of cycles apart never put a read and a write on one memory in the same cycle.
If the input issues whenever the lanes are free, a quad that issues 7 cycles after another reads at RD in the cycle of the other's write.

1. Quad A is accepted in cycle 0.
2. ``quad_valid`` is low for six cycles, and quad B is accepted in cycle 7.
3. B's RD and A's WB are both in cycle 9.

Quads, replays included, therefore issue only in cycles of one parity, counted by a free-running counter, and a quad released from a miss stall at TAG waits one cycle when its RD would fall on the other parity.
For ``I`` other than 2 the same rule holds with a counter modulo ``I`` and WB at an offset from RD that is not a multiple of ``I``.
The grid also keeps lane forwarding sufficient.
A younger quad on the same tile and position then issues 4 or more cycles later, and both of its L2 halves fall before the older quad's lane results are cleared at its WB.
At a spacing of 5 the second half would miss them.
The testbench case offers quads after idle gaps of 1 to 7 cycles, same tile and position included.
An SRAM wrapper assertion that no cycle both reads and writes also catches it.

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

* An expansion stops admission in the cycle in which MG2 detects it, and a quad that would have issued in that cycle waits.
* A miss at TAG holds the quad at TAG, and no quad issues behind it, until every older quad has written back and the fill is done. The quad then passes TAG again.
* Lane results are cleared at the quad's WB, as the plan states. On the issue grid that is late enough, and keeping them longer is not needed.
* Two merged lines and two lane results per lane are enough at ``I = 2`` for two and three tiles.
* A fill request needs a request credit, a raw slot, a victim line that has been read out and no unacknowledged write of its tile. A write-back needs a free place in the table of unacknowledged writes, so a miss with a dirty victim waits when the table is full.

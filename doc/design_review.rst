Design review
=============

The plan was reviewed before design work from the requirements and the plan alone.
Each finding below was shown with a concrete failing case, and the plan was changed before any RTL was written.
The last column names the test or run that covers the fix, so that a regression shows up in the named place.
Where the fix is a rule of the RTL that the bench can see, the column also names the sign-off fault that removes the rule from a copy of the RTL and must fail that run.
Otherwise it says why the fix has no such fault.
The sign-off configurations of both builds plant these faults, except that the eight-lane one plants its own version of the even-spacing fault of R6 and adds the faults of its own schedule.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quads A (tile T, position 0), X (tile U) and B (T, 0) issue two cycles apart. B reads the stripes before A's write-back, and X has displaced A's results and merged line, so B (0.50, LESS) passes against the stale 0.80 instead of failing against A's 0.30, and B's write-back undoes A's selectors.
     - Serious
     - The two youngest merged lines and each lane's results of the last ``(4 + I)/I`` quads (two at 4 to 7 lanes) are kept, tagged by tile and position, and the youngest match is forwarded. A same-tile gap of 4 cycles applies only when ``I`` is 2.
     - Bench run ``same_tile``, phases ``r1_forwarding`` and ``same_tile_compressed`` (T,T and T,U,T,U at full rate); phase ``pipeline_clear_at_wb``; the pipeline model of ``make model``. Fault ``review_r1_one_quad_of_results`` forwards lane results from the youngest quad alone and fails ``same_tile`` at ``r1_forwarding``. At six lanes the same-tile gap equals the issue interval, so the RTL holds no gap check to remove. At eight lanes fault ``pipeline8_two_quads_of_results`` keeps the results of two quads instead of three and fails ``same_tile`` at ``r1_forwarding`` (run ``lanes_02``).
   * - R2
     - A (raw tile T, position 0) and B (T, position 1) four cycles apart. Forwarding matched the tile alone, so B merged A's position-0 row into row 1. After an expansion a stale compressed line of T could be forwarded as a raw row.
     - Serious
     - Forwarding tags hold tile, format and, for a raw tile, the quad position. A tag is cleared when its tile expands. The merge works against the newest line of the tile at every position.
     - Bench run ``same_tile``, phases ``r2_raw_positions`` and ``r2_after_expansion``; phase ``pipeline_discard_keeps_results``; the pipeline model. Fault ``review_r2_raw_position_ignored`` drops the position from the tag compare and fails ``same_tile`` at ``r2_raw_positions``. Dropping the format compare instead passes every run and has no fault, because the drain before an expansion clears every tag and the three sequencer quads shift older lines out.
   * - R3
     - Fill and evict is idle with its clock gate closed and 16 write beats outstanding. A 20-cycle core reset leaves its credit count at 0, and the next dirty eviction hangs. Credit pulses that arrive while the unit is gated are lost.
     - Serious
     - Every clock gate of a domain is open while its reset is asserted, a reset lasts at least 4 cycles with the clock running, and the credit and acknowledge inputs are counted by registers that are never gated.
     - Bench run ``core_reset``, phase ``r3_reset_idle_credits``; the four-state reset check (``make check-reset-x``). Fault ``review_r3_gated_credit_count`` clocks the credit counts from the gated clock of fill and evict, and ``core_reset`` hangs at ``r3_reset_idle_credits``. The fault breaks several runs, so sign-off takes any run that it fails, and in ``signoff_13`` ``same_tile`` hung first.
   * - R4
     - With a plain two-register synchronizer, ``quad_ready`` stays high for two edges after ``rst_n`` falls, so two quads are accepted and lost, and ``axi_bvalid`` stays high into the AXI reset.
     - Serious
     - The synchronizers clear asynchronously, stay out of the scan chains and are bypassed by ``test_mode``. Every handshake output is ANDed with its domain's port reset, and the AXI readies take a core reset through ``core_ready_q`` on ``axi_clk`` edges (A1 below).
     - Bench runs ``core_reset`` and ``axi_reset``, phases ``r4_core_reset_mid_traffic`` and ``r4_axi_reset_mid_traffic``, with the port assertions of every run. Faults ``review_r4_quad_ready_in_reset`` and ``review_r4_awready_in_reset`` take the reset off ``quad_ready`` and ``axi_awready`` and fail ``core_reset`` and ``axi_reset`` at their first reset. The first is judged on any run, and in ``signoff_13`` it failed ``workload`` at its first reset. Phases ``axi_reset_write_response_offered`` and ``axi_reset_read_response_offered`` of ``axi_reset`` assert ``axi_rst_n`` while a write or read response is offered with its ready low. Faults ``review_r4_bvalid_in_reset`` and ``review_r4_rvalid_in_reset`` take the reset off ``axi_bvalid`` and ``axi_rvalid`` and fail ``axi_reset`` from the first round of the matching phase. Both also fail earlier in that run, where a response rises in the two edges before the AXI logic enters reset.
   * - R5
     - All 16 raw slots are in use when a miss returns ``l2_rd_raw`` on beat 0. Beats 1 to 7 follow with no ready, and there is no slot or buffer for them.
     - Serious
     - One raw slot is always kept free, so 15 raw tiles can be resident. When a fill or an expansion takes the free slot, the least recently filled raw tile is evicted.
     - Bench run ``raw_evict``, phases ``r5_raw_slots`` and ``r5_raw_fill_then_expand``. Fault ``review_r5_no_free_raw_slot`` stops the eviction when the last free slot is taken and fails ``raw_evict`` at ``r5_raw_slots``.
   * - R6
     - At 6 lanes a quad needs 3 lane cycles, but reads were allowed only on even cycles, so every size below 8 lanes gave one quad every 4 cycles, and the fixed same-tile gap gave 6 at 4 lanes.
     - Serious
     - The issue interval is ``I = ceil(16/LANES)``, write-back sits at an offset from the read that is not a multiple of ``I``, and the same-tile gap applies only when ``I`` is 2. The throughput limit is ``I``.
     - Run record ``size_01`` (syntheses at 8, 6 and 4 lanes) and the bench figures at six lanes (``workload``, ``same_tile``); phase ``pipeline_issue_any_cycle``. Fault ``review_r6_even_issue_spacing`` rounds the issue spacing up to an even count and fails ``workload`` at 3.998 cycles a hitting quad. An interval of 2 is already even, so the eight-lane fault ``review_r6_even_issue_spacing_8`` keeps a floor of 3 cycles instead and fails ``workload`` at 3.339 (run ``lanes_02``).
   * - R7
     - With the raw buffers above the south band, the centre left the lanes 35 x 116 um, 115% full before the clock tree, while the rest of the core was 12% full.
     - Serious
     - Two macro columns at the west and east edges, each with two stripes above a raw buffer and every pin edge facing the centre, and all logic in the centre at about 40%.
     - Placement runs ``place_01`` to ``place_04``, the placement check's report of the centre and channel densities in each layout run, and the floorplan check (``make check-floorplan``). No fault, because the fix is in the floorplan, which the bench does not see.
   * - R8
     - With one feed point for each bump, the kit's measured case at 50 um bumps reads 2.7% drop at 1.6 W/mm2, and this block averages 1.4 to 1.7 W/mm2 (about 2.2 over the macro columns, Columba-ZROP specification, section Power grid and static IR drop).
     - Serious
     - Each bump feeds the M9 straps under its 16 um pad, M6 straps run continuously over the macros, and the budget counts the cells' power.
     - Sign-off's ir check in every whole run, 1.07% on VDD in ``signoff_01`` and 2.38% on VDD in ``signoff_06``, after ``route_08`` doubled the strap pitch of M5 and M6. The first pass of the eight-lane build read 3.20% on VDD at the tag SRAM, which one M5 strap pair crossed (``zrop8_signoff_01``). That build now gives the tag SRAM straps of its own (Columba-ZROP specification, section Power grid and static IR drop), and ``zrop8_signoff_02`` and ``zrop8_signoff_03`` read 1.51% with them. No fault, because the fix is in the power grid.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 34 26 20

   * - Finding
     - Failing case
     - Fix
     - Covered by
   * - Two clock trees
     - Separate ports give trees of about 300 and 100 ps of insertion, which costs hold buffers on every bit between the domains.
     - The ``axi_clk`` root is padded to within 30 ps of the ``clk`` tree's mean insertion.
     - The skew script (``make check-skew``, and ``make check-skew-bad`` on the unpadded tree), run record ``route_02``. No fault, because the fix is in the clock tree.
   * - Idle power of the cache state
     - About 1,000 to 1,900 ungated state registers would use 6 to 12% of full-load power at idle.
     - The state registers are gated in groups by their write enables.
     - The power check (``make check-power``), idle against full load. No fault, because the gating changes no function and the bench cannot see its loss.
   * - Crossing-bus stage 1 gate
     - Its enable comes straight from ``xbus_in_valid`` at 500 ps, which leaves about 60 ps with two gate levels.
     - Each crossing-bus stage has a single gate level.
     - RTL of the crossing bus (one gate a stage) and the functional constraints, timed by sign-off's slack check. No fault, because a second gate level changes only timing.
   * - Scan chains
     - A chain of about 200 AXI registers cannot be balanced with the rest.
     - 15 balanced ``clk`` chains and one ``axi_clk`` chain.
     - The floorplan check, which counts the chains, their lengths and clocks. No fault, because the chains are stitched in the layout.
   * - FLUSH and state writes
     - A flush that does not drain could write back a line that a quad in flight is still changing.
     - FLUSH stops admission and drains like a state write, and the drain includes the replay queue.
     - Bench runs ``random_state`` (state writes and flushes against quads in flight) and ``backpressure``, phase ``status_during_flush``. Fault ``review_flush_without_drain`` starts a FLUSH without the drain, and ``random_state`` (seed 1) hangs in its ``random_state`` phase.
   * - Mask latency and same-position merges
     - Latency had no stated start, and a same-position quad merged against its own stale line.
     - Latency counts from acceptance (``9 + I`` cycles at the earliest, 13 measured at six lanes and 11 at eight in run ``lanes_02``), and every merge uses the newest line of the tile.
     - Bench run ``workload`` (figure ``hit_mask_latency``) and run ``same_tile``. Fault ``review_same_position_stale_merge`` merges a quad against its own line when the newest line of the tile came from the same position, and fails ``same_tile`` at ``r1_forwarding``. The latency rule is a definition, with nothing in the RTL to remove.
   * - Placed cell count
     - At 8 lanes, hold buffers at the SRAM inputs and on shift paths could add 5,000 to 8,000 cells.
     - The SRAM clock pins hang on the register tree, and ``LANES`` is set from the first synthesis.
     - Run record ``size_01`` and the placed cell counts in the run table. At eight lanes run ``zrop8_place_01`` gives 60,336 synthesized cells and a placed design of 72,736 components. No fault, because the count comes from synthesis and placement.

Second review of the plan
-------------------------

A second reading of the plan and the requirements raised six cases, without running anything.
Each now has a named bench phase, and the table gives what the phase showed on the design as it stands.
Cases 4 and 5 failed on the RTL before their fix.
For the four cases that the design already handled, the rule behind each was removed once in a copy of the RTL, to see whether the bench catches its loss.
Where the bench catches it, the removal is now a sign-off fault, so that every sign-off run repeats it.

.. list-table::
   :header-rows: 1
   :widths: 18 34 24 24

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - 1. Fill over an unread victim
     - Both ways hold compressed tiles and the dirty LRU victim waits for write credits, which earlier raw evictions have used up. The fill returns at once into the victim's line, and the late eviction writes the new tile's data to the victim's address.
     - Already handled. A fill is requested only after the victim's last beat has been read from the SRAMs, a rule that the channel model's ``l2_channels_early_fill`` counterexample led to.
     - Phase ``case1_fill_over_dirty_victim`` of run ``backpressure``. Fault ``review_case1_fill_over_victim`` removes the wait for the victim, and the run fails at its earlier phase ``l2_channels_early_fill``, on the L2 contents after a flush.
   * - 2. Tags cleared at write-back
     - A same-tile quad reads the stripes before the older quad's merged line exists and reaches MG1 after that line's tag was cleared at write-back, so it merges into a stale line.
     - Already handled. A merged line keeps its tag until two younger merges displace it (pipeline model, ``pipeline_clear_at_wb``).
     - Phase ``case2_tags_kept_past_writeback`` of run ``same_tile``. Fault ``review_case2_tags_cleared_at_writeback`` clears the youngest merged-line tag at write-back, and the run fails at its first phase, ``r1_forwarding``.
   * - 3. Replay against its own results
     - A quad on another tile is discarded by an expansion, and its lane results stay tagged, so its replay takes its own first result as the stored value.
     - Already handled, by two guards. Every tag is cleared when the pipeline has drained for an expansion, a miss or a flush (pipeline model, ``pipeline_discard_keeps_results``), and the expansion's three sequencer quads also shift every older lane result out of the two-quad history.
     - Phase ``case3_replay_after_expansion`` of run ``raw_evict``. With the clear alone removed, every run still passes. With the clear removed and the history made three quads deeper, so that the sequencer quads no longer shift the results out, the phase fails: each of its four replayed quads meets its own first result and passes 0000 instead of ffff. Sign-off's faults check keeps this copy as the fault ``case3_both_guards``, which must fail run ``raw_evict``.
   * - 4. Reset assertion seen at different edges
     - The asynchronous fall of a domain reset reaches the synchronous resets of that domain's registers at different edges, so the other domain can take a request without its data.
     - Fixed. Each domain's logic reset is now asserted as well as released on a clock edge, through two sampling registers, and only the port handshakes take the asynchronously asserted reset.
     - Phase ``case4_reset_assertion_edges`` of run ``axi_reset``. Before the fix, every state write held by the mask queue was answered before the AXI reset instead of being dropped. That came from the drain of case 5, and fault ``review_case4_phase_without_drain`` (the patch of case 5) fails run ``axi_reset`` in this phase in the same way. The rule of case 4 itself has no fault. With the logic reset taken from the asynchronous chain again, every run passes, because in zero-delay simulation a reset reaches every register of its domain at the same edge.
   * - 5. Quads accepted before a state write
     - A quad accepted while the mask queue is full waits unadmitted. A FLUSH completes without it, and the quad dirties its tile afterwards, or a state write changes the state under it.
     - Fixed. A state write now stops quad acceptance and waits until every quad already accepted has passed the pipeline, so those quads use the old state and the flush includes them.
     - Phase ``case5_flush_after_accepted_quads`` of run ``drain``. Before the fix, the FLUSH response came 107 cycles before the held masks were released, and the L2 tile lacked two accepted quads' updates. Fault ``review_case5_write_before_accepted_quads`` leaves the quad buffer out of the drain, and the phase fails again on an early response and on the L2 tile.
   * - 6. Read and write-back on one SRAM port
     - After a gap of more than ``I`` cycles between issues, a quad's read of the single-port stripes falls in the cycle of an older quad's write-back.
     - Already handled. No quad issues exactly ``WB - 1`` cycles after another, which the pipeline model's ``pipeline_issue_any_cycle`` run led to, and at six lanes that slot is never wanted at the steady rate.
     - Phase ``case6_odd_gap_read_write`` of run ``same_tile``. Fault ``review_case6_read_in_write_slot`` removes the write-slot check, and the phase fails on a pass mask.

Review of the eight-lane derivative
-----------------------------------

The planned eight-lane schedule was reviewed from the requirements, the plan and the released block's specification and interface, before any RTL had it.
The testbench and the reference model must already hold the checks for it, because they are kept unchanged for the eight-lane build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At ``I`` = 2, X (tile T, position 0) issues at cycle 0, quads on tiles U and V at 2 and 4, nothing at 5 and 6, and B (T, position 1) at 7. Every issue rule passes. B reads the stripes and registers its line before X's write-back and merged line exist, and the merges of U and V push X's line out of the two forwarding registers before B loads its base. B merges onto its own stale line, its write-back undoes X's update, and a later quad at position 0 tests against the old depth.
     - Serious
     - At ``I`` = 2 a quad does not issue exactly 7 cycles after the last issue on its tile, which costs a cycle only after an odd gap. At ``I`` of 3 or more, only one younger merge fits between the two, so the released block is not affected. The specification states the rule in section Eight-lane schedule, and the testbench's reference model derives it from ``LANES``.
     - Phase ``d1_third_merge_displaces_line`` of run ``same_tile``, which offers the case with the shortest spacing that the issue rules allow at the built lane count and then tests a quad at X's position. It passes at 4 to 7 lanes (run ``lanes_01``) and at 8 lanes, where B issues 8 cycles after X (run ``lanes_02``). Model runs ``pipeline8`` and ``pipeline8_three_tiles`` find no error with the rule, and ``pipeline8_no_seven_cycle_rule`` finds the case without it. The eight-lane RTL holds the rule in the quad input (``1919a18``). Fault ``review_d1_no_seven_cycle_rule`` takes it out and fails ``same_tile`` at 8 lanes, where the phase sees B issue 7 cycles after X and the quad at X's position pass against the lost depth (run ``lanes_02``). The sign-off configuration of ``zrop8`` lists the fault, and its faults check caught it in ``zrop8_signoff_02``.
   * - D2
     - The interface and the integration notes gave the six-lane outline, 3 cycles a quad and support for 4 to 7 lanes as fixed facts, which would misstate an eight-lane build.
     - Minor
     - The interface states its performance figures in terms of ``LANES``, with a table by build that gives each build's state. The integration notes give each build's own outline, views, setup and hold, clock arrivals, scan chains, power, static IR drop and throughput, and give the state of each build, both signed off in release 2.0.
     - The Columba-ZROP interface, section Performance, and the Columba-ZROP integration notes, where each figure names its run. No test, because the fix is in the documents.

Review of the functional ECO after release 2.0
-----------------------------------------------

The first plan of the ECO loaded each counter with the events of its cycle at CLEAR_COUNTERS.
It was reviewed from the requirements, the plan and the released block's documents and RTL before any patch was written, and the plan now holds the read-and-clear aliases of ``zrop8_eco1``.
The phases named below are those of run ``counter_alias``, which only the ECO's testbench patch has.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Software reads PASS_COUNT at cycle R and then writes COMMAND = 2. The drain takes at least 3 held cycles and the pipeline about 11 at full rate, so the masks counted after R are wiped by the clear and only the clear's own cycle is kept. With COMMAND = 3 every write-back of the flush is counted and then wiped.
     - Serious
     - A read-and-clear alias of each counter, whose read returns the count and loads the counter with the events of the cycle in which the core takes it (the interface, section Read-and-clear counter aliases).
     - Phases ``alias_traffic`` and ``alias_final``, which check that the successive alias reads of each counter add up to its events. Fault ``eco1_released_rtl`` (the released RTL under the new testbench) and fault ``eco1_alias_loads_zero`` (an alias read loads 0) both fail ``counter_alias``; the first was also run as ``zrop8_eco1_bench_01``. Both faults were caught in ``signoff_09``, where ``counter_alias`` passed on the patched copy in both simulators.
   * - E2
     - ``event_quad`` and ``event_pass_count`` are registered one cycle after their port transfers, while ``event_writeback`` comes in the cycle of the last beat. A testbench written from the plan's wording would expect the wrong count, so the planted fault would pass and the change fail. The released interface's statement on counter reads was one cycle off for the same reason.
     - Serious
     - The interface gives, for each counter, the edge at which a port event enters the count, and corrects the released statement for both builds (section Counter timing).
     - Phase ``alias_traffic``, which checks each alias and plain read exactly by those edges, and EXPAND_COUNT within its bounds. The run also fails unless QUAD, MISS, WRITEBACK and PASS each had reads with an event entering exactly at the handshake edge and at the edge after it.
   * - E3
     - A response registered at core edge 2k or 2k+1 makes ``axi_bvalid`` rise at the same ``axi_clk`` edge, so a check that accepts either count passes the released design whenever the clear falls on an even edge.
     - Serious
     - The boundary is the edge at which the core takes the alias read, one ``clk`` edge after the AR handshake, and the interface gives it (section Counter timing).
     - Phase ``alias_traffic`` shifts the quad stream by one cycle every eight quads, so that events enter on both phases of ``axi_clk``, and the sums do not depend on the phase. Phase ``alias_clear_sweep`` sweeps a PASS_COUNT_RC read over the edges around a clear and fails unless the clear is pinned at 0, 1 and 2 edges after the read's handshake.
   * - E4
     - With the testbench change in one patch with the RTL, a fault that removes the patch removes the new phase too, so nothing fails.
     - Serious
     - The testbench and model change is a patch of its own, ``eco/zrop8_eco1/testbench.patch``, written from the interface by an author who did not write the RTL patch, and committed before it (``ba34bea``, then ``d46c75f``). The lock takes it once it has landed.
     - Run ``zrop8_eco1_bench_01``: on the released RTL the new run fails and the 11 others pass. Fault ``eco1_released_rtl`` plants that case in every sign-off run of ``zrop8_eco1``.
   * - E5
     - Bounds written in the run record from the run's own figures would pass an ECO that moved cells or added hundreds of hold buffers.
     - Serious
     - The bounds on cells added (the gate count, 203), cells moved, resized and removed (none) and nets routed again (393) are derived from the gate count and stand as goals in ``signoff/zrop8_eco1.toml`` before its first sign-off run.
     - The frozen check and the goals of sign-off run ``signoff_09``, which read 203 cells added, none removed, moved or resized, and 388 nets routed again (``zrop8_eco1_eco_01`` gives each net). The build has since been laid out from its patched sources with the fix of A1 below, so its configuration no longer holds them.
   * - Minor
     - Free sites are held by fill cells, which a frozen placement check could count as removed start cells.
     - Minor
     - Sign-off's frozen check leaves fill cells out of its counts, so no exception is listed. The ECO's change report lists each fill cell that gave up its sites, with its reason.
     - The change report ``eco_changes.txt`` of the ECO's layout in ``signoff_09``, kept as ``runs/zrop8_eco1_eco_01_changes.txt`` (254 fill cells removed, each because a new cell overlaps it), and the frozen check's counts.


Review of the AXI readies under a core reset
--------------------------------------------

In release 2.0 and in the ECO, the AXI ready outputs were ANDed with the core port reset, which falls as soon as ``rst_n`` falls.
The cases below were worked through on that RTL and on the fix of A1, and the fixes were made in every build.
The run named below is ``axi_core_reset_edges`` of the testbench, and the reset skew check is the project's own (``make check-reset-skew`` and ``make check-reset-skew-netlist``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - ``axi_arvalid`` and ``axi_arready`` are high with no read open, and ``rst_n`` falls a few picoseconds before ``axi_clk`` edge E. The fall reaches the master's flop, ``arready_q``, ``read_request_q`` and the gate of the address register at different times, because ``ar_fire`` was formed from the output-level ready. The master can count the read as taken while the engine never answers, the engine can answer an address that the master still offers and then take it again, or ``arready_q`` can fall with no read open and stall every later read. The same holds for AW and W. Only an AXI reset then frees the bus.
     - Serious
     - ``core_ready_q`` samples the core port reset on ``axi_clk`` edges and is the only register of the AXI domain that takes it. The readies take ``core_ready_q`` in its place, so they change with a core reset only just after ``axi_clk`` edges, and the engine registers the handshakes that the master sees. The port closes at the second ``axi_clk`` edge after the fall, which is no later than the core logic reset, and an address taken at the first edge is answered SLVERR. In test mode, where the logic reset follows ``rst_n`` at once, the readies still fall with it.
     - Run ``axi_core_reset_edges``: ``rst_n`` falls at six phases of ``axi_clk`` with AW, W and AR offered, and the run fails a ready that changes between ``axi_clk`` edges, an address taken from the second edge on, or a handshake without exactly one response. Fault ``axi_readies_fall_with_rst_n`` restores the released readies and fails that run in every build.
   * - A2
     - The same cause at an AXI reset. ``axi_rst_n`` falls just before an edge at which AW and W are offered, so ``write_request_q`` can take the handshake while the gate of ``awaddr_q`` or ``wdata_q`` does not. The core then applies a state write with the last address or data.
     - Serious
     - The gate enables of the address and data registers, which have no reset, take the registered readies and the valid inputs, so they open at every handshake that the engine can register. The AXI port reset still takes every handshake output low at once, as the interface gives, and reaches only registers that the AXI logic reset clears.
     - Read in the RTL only. Zero-delay simulation cannot show the race, and no fault is planted, because a fault that restores the old enables passes every run.
   * - A3
     - With the fix of A1, ``rst_n`` falls about 100 ps before an ``axi_clk`` edge. The fall reaches ``u_sample1`` of the core synchronizer in time for that edge, but ``core_ready_q`` only through the port chain's asynchronous set, too late for it. The core logic enters reset two ``clk`` edges later, at the next ``axi_clk`` edge, while the readies are still high there, and the port takes an address at an edge at which the core logic is in reset.
     - Serious
     - The core synchronizer ORs its sampled reset with ``core_ready_q`` before the test-mode select, and ``core_ready_q`` samples the sampled reset ANDed with the port chain. The logic reset can therefore be asserted only while ``core_ready_q`` is low, whichever register takes the fall first, and in the window the readies and the logic reset come one edge later. In test mode ``core_ready_q`` has no path from ``rst_n``, which removes the shift-mode hold path of ``zrop`` that kept 3.3 ps.
     - Reset skew check on the RTL of each build and on each routed netlist: the fall reaches ``u_sample1`` and the port chain at different times, up to 600 ps apart in either direction, at 95 phases of an ``axi_clk`` cycle (873 points with those in test mode), and the check fails a ready that is high at an ``axi_clk`` edge at which the core logic is in reset. Fault ``reset_logic_before_readies`` takes the four RTL files back to the fix of A1 alone and fails the check ("readies open at an axi_clk edge with the core logic in reset") in every build, and ``make check-reset-skew-bad`` does the same in CI. ``make reset-window`` measures the window on each layout: 135.5 ps in ``zrop``, 142.5 ps in ``zrop8`` and 126.4 ps in ``zrop8_eco1`` at SS, where the readies and the logic reset now come one edge later (run ``reset_skew_01``).
   * - A4
     - The same cause elsewhere: a register outside a domain's logic reset that samples the raw fall of its reset input apart from the synchronizer, where the two decisions must agree.
     - Minor
     - None found beyond A3. The raw fall of ``rst_n`` reaches the synchronizer, the core units' handshake gates and, through them, core registers that the core logic reset clears at most three edges later, and ``core_ready_q``. That of ``axi_rst_n`` reaches the AXI synchronizer and the engine's handshake registers, which the AXI logic reset clears, and the master, which the same reset resets. No register of the other domain samples either port reset, so the AXI synchronizer keeps its plain chain.
     - Read in the RTL: every use of the port resets (``port_rst_n`` in the core units, ``axi_port_rst_n`` in the engine, ``core_ready_rst_n``). No fault can show it.

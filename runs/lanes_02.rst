Eight lanes on the RTL
=====================

Commit ``1919a18`` made the RTL build 8 lanes for the derivative ``zrop8``.
At an issue interval of 2 the tile cache keeps the merge base in two copy registers taken by alternate issues, and the quad input lets no quad issue exactly 7 cycles after the last issue on its tile (finding D1).
The lane history of three quads and the 4-cycle same-tile gap were already derived from the lane count.
Commit ``99dd518`` only moved the new package function, so that every fault patch applies without fuzz.
The runs below are from ``99dd518`` and its documents, with ``signoff/zrop8.toml`` for 8 lanes.

Before and after
----------------

With only the elaboration check widened to 8 lanes, on a copy of ``9d675a3``, the testbench in sign-off's simulator failed 9 of its 11 runs::

   fail run/test=workload: BENCH FAIL, after: ERROR: quad 89 (tile 8e5be pos 1 ...) mask 0000, expected ffff
   fail run/test=same_tile: BENCH FAIL, after: ERROR: quad 31 (tile 81103 pos 3 ...) mask 0000, expected ffff
   fail run/test=drain: BENCH FAIL, after: ERROR: L2 traffic at the flush after quad 9 differs from the model: ...

The fault patch ``pipeline8_one_base_copy``, which puts both alternate issues back on one copy register, gives the same first error in each of those nine runs.
The one register was therefore the cause, since the next quad overwrites a quad's copy at cycle 6, one cycle before the quad takes its base.
Without the 7-cycle rule, the D1 phase of that copy also saw B issue 7 cycles after X and C pass against X's lost depth.

.. list-table::
   :header-rows: 1

   * - Eight lanes, sign-off's simulator
     - Elaboration check only
     - ``99dd518``
   * - Runs passed
     - 2 of 11
     - 11 of 11
   * - ``cycles_per_hit_quad``
     - not reached
     - 2.000 (limit 2.0)
   * - ``hit_mask_latency``
     - not reached
     - 11 (limit 16, bound 13)
   * - ``same_tile_interval``
     - not reached
     - 4 (limit 4)
   * - ``alternate_tile_interval``
     - not reached
     - 2
   * - D1 phase, B after X
     - 7 cycles, and X's update lost
     - 8 cycles, 8 by the issue rules

Coverage and mutants at 8 lanes (``--only lock,design,bench,coverage,mutants``) gave 99.3% of lines and 98.7% of branches, 29 of 30 mutants caught over all modules and 16 of 20 in control logic.
The five survivors are those of the six-lane block that the specification explains, at lines moved by the new code, and no mutant was drawn in the new logic.

At six lanes the bench of ``signoff/zrop.toml`` passed all 11 runs with the release figures (2.999, 13, 3 and 3).
Synthesis of the six-lane block wrote a netlist with the same checksum as release 1.1's (``933ad3c9eb414cfd16268bb66204e6ef``), and a byte compare found no difference.

Four-state simulator
--------------------

``make bench-lanes LANES=8`` passed 10 of 11 runs, with the same four figures as sign-off's simulator.
Run ``axi_reset`` failed in phase ``axi_reset_read_response_offered``::

   ERROR: axi_rst_n fell 0.899 ns after an edge without an ID read response offered
   ERROR: axi_rst_n fell 1.364 ns after an edge without an ID read response offered

A copy of the testbench that printed its state around the wait for ``axi_rvalid`` showed that both failing rounds start in the time step of the previous read's R handshake::

   cycle 23301 AXI aw 01 w 01 b 00 ar 00 r 11
   TRACE 21180155 round 8 wait for rvalid starts, cycle 23301, axi_rvalid 1 axi_rready 1 r_count 94
   TRACE 21180155 round 8 rvalid seen, cycle 23301, axi_rvalid 1 axi_rready 1 r_count 94 read_busy 0
   cycle 23303 AXI aw 01 w 01 b 00 ar 11 r 00

The wait takes the response that has just been transferred, the ID read is accepted only at the next edge, and the reset then falls before its response is offered.
At 8 lanes the round's quads have drained by then, so the round starts at once, and from its seed the four-state run happens to reach that edge.
A build of the same copy in sign-off's simulator started all 18 rounds with ``axi_rvalid`` low and passed.
The fault is in the locked testbench, so the run stays failed at 8 lanes.
At 4, 5, 6 and 7 lanes every run passes in the four-state simulator.

Synthesis at 8 lanes
--------------------

A copy of the synthesis script with ``ZROP_LANES`` set to 8 gave 60,336 standard cells and 12,996 registers, against 52,042 cells at six lanes.
Its layout estimate misses the clock by 114 ps, against 99 ps at six lanes, and its worst paths run from the sequencer state to the raw-slot registers, as at six lanes.
The select between the two base copies has 145 ps of slack into the merge unit's plane compares.
Each line register bit drives 10.96 loads on average, against 9.99 with one copy register, because the second copy register loads from the line register too.

Fault patches
-------------

Each patch was applied to a copy of the eight-lane RTL, and the bench of ``signoff/zrop8.toml`` was run on it.
The copies were of ``1919a18``, and of ``99dd518`` for ``review_case6_read_in_write_slot``, ``review_r6_even_issue_spacing_8`` and ``pipeline8_two_quads_of_results``, which differ only in the place of one package function.
The eight-lane configuration lists no faults yet, so the named run is that of the six-lane configuration, or the one the patch was written for.

.. list-table::
   :header-rows: 1

   * - Patch
     - Named run
     - Runs that failed at 8 lanes
   * - ``review_d1_no_seven_cycle_rule``
     - ``same_tile``
     - ``same_tile`` only. Its first error is an acceptance off the issue rules in phase ``case6_odd_gap_read_write``, and phase ``d1_third_merge_displaces_line`` then sees B issue 7 cycles after X and C pass against X's lost depth in all six rounds.
   * - ``pipeline8_one_base_copy``
     - ``workload``
     - 9 of 11, every run but ``quarter`` and ``idle``
   * - ``pipeline8_two_quads_of_results``
     - ``same_tile``
     - ``workload``, ``same_tile`` (phase ``r1_forwarding``) and ``drain``
   * - ``review_case1_fill_over_victim``
     - ``backpressure``
     - ``raw_evict``, ``backpressure``, ``axi_reset``
   * - ``review_case2_tags_cleared_at_writeback``
     - ``same_tile``
     - 8 of 11, ``same_tile`` among them
   * - ``review_case5_write_before_accepted_quads``
     - ``drain``, and ``axi_reset`` as case 4
     - ``axi_reset``, ``drain``
   * - ``review_case6_read_in_write_slot``
     - ``same_tile``
     - ``same_tile``, ``raw_evict``, both ``random_state`` runs, ``backpressure``
   * - ``review_r1_one_quad_of_results``
     - ``same_tile``
     - ``workload``, ``same_tile``, ``random_state`` seed 2, ``backpressure``, ``drain``
   * - ``review_r2_raw_position_ignored``
     - ``same_tile``
     - 8 of 11, ``same_tile`` among them
   * - ``review_r3_gated_credit_count``
     - ``core_reset``
     - 8 of 11, ``core_reset`` among them
   * - ``review_r4_quad_ready_in_reset``
     - ``core_reset``
     - all 11, at the first reset
   * - ``review_r4_awready_in_reset``, ``review_r4_bvalid_in_reset``, ``review_r4_rvalid_in_reset``
     - ``axi_reset``
     - ``axi_reset`` only, each
   * - ``review_r5_no_free_raw_slot``
     - ``raw_evict``
     - 6 of 11, ``raw_evict`` among them
   * - ``review_r6_even_issue_spacing``
     - ``workload``
     - none, because an interval of 2 is already even
   * - ``review_r6_even_issue_spacing_8``
     - ``workload``
     - ``workload`` at 3.339 cycles a hitting quad, and ``same_tile``
   * - ``review_flush_without_drain``
     - ``random_state`` seed 1
     - 6 of 11, both ``random_state`` runs among them
   * - ``review_same_position_stale_merge``
     - ``same_tile``
     - 6 of 11, ``same_tile`` among them
   * - ``lost_tag``
     - any
     - 6 of 11
   * - ``case3_both_guards``
     - ``raw_evict``
     - 7 of 11, ``raw_evict`` among them

The pipeline model's eight-lane runs gave the results of the protocol models document again: ``pipeline8`` and ``pipeline8_three_tiles`` find no error, and ``pipeline8_no_seven_cycle_rule``, ``pipeline8_one_base_copy`` and ``pipeline8_two_quads_of_results`` find their counterexamples.
The model already alternated its two copies at every issue, as the RTL does, so it needed no change.

Not checked
-----------

The eight-lane block has had no gate-level run, equivalence proof, layout or timing beyond the synthesis estimate above.
The reset, scan and power checks of the project were not run at 8 lanes.
The four-state failure of ``axi_reset`` at 8 lanes stays open until the testbench is changed.

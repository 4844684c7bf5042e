Run axi_reset at eight lanes in the four-state simulator
========================================================

Run ``axi_reset`` passes in sign-off's simulator at both lane counts, but at 8 lanes it fails in the four-state simulator, in phase ``axi_reset_read_response_offered``, rounds 8 and 10.
The cause is a race in the testbench, and the RTL is unchanged.
The testbench is locked, so the fix stands as ``runs/axi_reset_race_01.patch``, a diff of ``tb/zrop_tb.sv`` that you apply with ``patch -p1`` from the project's root, in a copy of the project.
The runs below are from a clone of commit ``ebd4eb2`` with that patch applied and no other file changed, except where a run is named as one of the locked testbench.

The locked testbench now holds the patch exactly as written: the ``tb/zrop_tb.sv`` of the current lock equals the earlier locked testbench with this patch applied (SHA-256 of the file ``a4841244...e6d3``), and the project's testbench is that file again.
The ``signoff/pending`` row of run ``axi_reset`` at 8 lanes is removed, so the list is empty, and the patch stays here as the record of the change.
Where this record speaks of "the locked testbench" below, it means the one before the patch.

Before the patch
----------------

Each round of the read phase queues a read of ID with ``rready`` held low and waits for ``axi_rvalid``.
It then lets the response stand for 0, 1 or 3 ``axi_clk`` cycles and lowers ``axi_rst_n`` at one of six points of the cycle.
The four-state run at 8 lanes with ``+trace_axi`` shows round 8 starting in the time step of the previous round's ``DEPTH_CTRL`` read, whose R handshake is at cycle 23301 (``r 11`` is ``rvalid`` and ``rready`` both high)::

   cycle 23299 AXI aw 01 w 01 b 00 ar 00 r 10
   cycle 23301 AXI aw 01 w 01 b 00 ar 00 r 11
   cycle 23301 read 010 = 00000009 resp 0, accepted at 23295, write pending 0
   cycle 23303 AXI aw 01 w 01 b 00 ar 11 r 00
   cycle 23305 AXI aw 00 w 00 b 00 ar 00 r 00
   cycle 23319 AXI aw 00 w 00 b 00 ar 00 r 00
   AXI reset of 6 cycles ends at cycle 23319
   ERROR: axi_rst_n fell 0.899 ns after an edge without an ID read response offered

``axi_rvalid`` is still high in that time step, so the wait ends at once.
The ID read is accepted at cycle 23303, and ``axi_rst_n`` falls 0.899 ns after that edge, before the response can rise at cycle 23305.
Round 10 starts the same way on the handshake at cycle 23437 and fails with its reset ending at cycle 23453.
Round 14 also starts on a handshake, at cycle 23951, and passes, but its reset falls one cycle after the ID response rises instead of three.
At 8 lanes the quads of a round have drained by the time its last read returns, so the next round starts at once.

With the patch
--------------

The round now waits for the ID read's address handshake before it looks at ``axi_rvalid``.
Round 8 keeps its edges up to cycle 23303, and the reset now follows the ID response::

   cycle 23301 AXI aw 01 w 01 b 00 ar 00 r 11
   cycle 23301 read 010 = 00000009 resp 0, accepted at 23295, write pending 0
   cycle 23303 AXI aw 01 w 01 b 00 ar 11 r 00
   cycle 23305 AXI aw 01 w 01 b 00 ar 00 r 00
   cycle 23307 AXI aw 01 w 01 b 00 ar 00 r 10
   cycle 23309 AXI aw 00 w 00 b 00 ar 00 r 00
   AXI reset of 6 cycles ends at cycle 23323
   axi_reset: read response offered 1 cycles, axi_rst_n fell 0.899 ns after an edge, rready in reset 0, DEPTH_CTRL reads 00000009

Round 10 ends its reset at cycle 23457 and passes, and round 14 holds the response for three cycles and ends its reset at cycle 23977.
These three rounds are the only difference between the eight-lane logs of the run with and without the patch, and every phase starts at the same cycle in both.
At 6 lanes the four-state log is identical with and without the patch, and so is sign-off's log at both lane counts.

Changed waits
-------------

The testbench was searched for waits on a level that the last transfer on the same channel can leave set in the time step in which a fork starts.
Such a wait can end on the last transfer instead of the round's own.
The patch changes two waits.

.. list-table::
   :header-rows: 1

   * - Phase
     - Wait in the locked testbench
     - Wait with the patch
     - Why it can race
   * - ``axi_reset_read_response_offered``, 18 rounds
     - ``axi_rvalid === 1'b1``
     - ``read_busy && read_accepted``, then the same
     - A round can start in the time step of the last read's R handshake, as above.
   * - ``axi_reset_write_response_offered``, 18 rounds
     - ``axi_bvalid === 1'b1``
     - ``write_busy && write_handshakes``, then the same
     - It has the same form as the read rounds. It does not race today, because a read of ``STENCIL_MASK`` always lies between the last B handshake and the next round, and the added condition is always met before ``axi_bvalid`` rises.

The added conditions are false until the server has taken the round's own request, because the server clears ``read_accepted`` and ``write_handshakes`` when it raises ``read_busy`` and ``write_busy``.
The other waits were left as they are.
The AXI master and the cut reads wait on handshake counts, the case 4 rounds guard their flags with ``write_busy``, and the rest wait on levels that no earlier transfer leaves set (``axi_rst_n`` low, the reset edge counts, ``write_position``, the write credits).

Wait left in r4_axi_reset_mid_traffic
-------------------------------------

Rounds 0 to 2 of phase ``r4_axi_reset_mid_traffic`` wait for ``write_accepted || !write_busy`` before they lower ``axi_rst_n``, and this wait is an instance of the same pattern.
In the fork's time step the write server has not yet taken the round's write, so ``write_busy`` is still low from the last write and the wait passes at once.
In round 2 ``write_accepted`` is also still high from round 1's write.
A copy of the locked testbench that only prints these flags shows the same order in both simulators at both lane counts, for example round 0::

   PROBE r4 round 0 cycle 76 wait starts: write_busy 0 write_accepted 0 writes_issued 1 writes_done 0
   PROBE r4 round 0 cycle 76 wait ends: write_busy 0 write_accepted 0
   PROBE r4 round 0 cycle 77 axi_rst_n fell: write_busy 1 write_accepted 0 write_data_accepted 0 awvalid 1

Round 0 therefore lowers ``axi_rst_n`` while its ``DEPTH_CTRL`` write waits for its address handshake, and the write ends before either handshake.
Rounds 1 and 2 cut their writes after both handshakes.
The wait's timing is set by the order in which the write server runs, not by a race between the simulators, and both simulators reach the same case.

The patch leaves this wait alone.
Fixing it would change which case the phase reaches, and round 0 is the phase's only reset of a write that waits for its address handshake.
The hunk that would fix it is shown below and is not applied::

   @@ -3078,7 +3078,10 @@
            csr_write(r % 2 == 0 ? ADDR_DEPTH_CTRL : ADDR_STENCIL_CTRL, value, 4'hF, 1'b1);
            repeat (4) csr_read(ADDR_STATUS, data, 1'b1);
            begin
   +          // Wait for the write to start first. Until the write server takes it, write_busy and write_accepted
   +          // still show the last write.
              if (r < 3) begin
   +            wait (write_busy);
                wait (write_accepted || !write_busy);
              end
              repeat (r) @(posedge axi_clk);

With this hunk the four-state simulator cuts round 0's write after its handshakes, and the later rounds and the case 4 phase run at other cycles at both lane counts (8 lanes below)::

   locked testbench   AXI reset of 6 cycles ends at cycle 93
                      AXI reset of 4 cycles ends at cycle 943
   with the hunk      AXI reset of 6 cycles ends at cycle 97
                      state write of 010 was dropped by the AXI reset
                      AXI reset of 4 cycles ends at cycle 947

This is a known weakness of the phase.
It reaches the reset before the address handshake only because the write server runs after the fork's branches.
If that order changed, round 0 would cut the write after its handshakes instead, and no check would fail.

Bench runs
----------

Sign-off's simulator ran ``signoff run --only design,bench,coverage,mutants,faults -j 3`` for ``signoff/zrop.toml`` and then ``signoff/zrop8.toml``.
Both ended ``SIGNOFF PARTIAL`` with all five groups passed.
The four-state simulator ran ``scripts/run_bench.py`` for each build with the options of ``make check-bench-4state``, but without ``--pending`` and on 3 jobs, and both builds gave ``run_bench: PASS, all 11 runs ended with BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - 6 lanes, sign-off
     - 6 lanes, four-state
     - 8 lanes, sign-off
     - 8 lanes, four-state
   * - ``workload``
     - pass
     - pass
     - pass
     - pass
   * - ``quarter``
     - pass
     - pass
     - pass
     - pass
   * - ``idle``
     - pass
     - pass
     - pass
     - pass
   * - ``same_tile``
     - pass
     - pass
     - pass
     - pass
   * - ``raw_evict``
     - pass
     - pass
     - pass
     - pass
   * - ``random_state``, seed 1
     - pass
     - pass
     - pass
     - pass
   * - ``random_state``, seed 2
     - pass
     - pass
     - pass
     - pass
   * - ``backpressure``
     - pass
     - pass
     - pass
     - pass
   * - ``core_reset``
     - pass
     - pass
     - pass
     - pass
   * - ``axi_reset``
     - pass
     - pass
     - pass
     - pass
   * - ``drain``
     - pass
     - pass
     - pass
     - pass

The patch changes ``axi_reset`` alone.
With the locked testbench that run fails only at 8 lanes in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run ``axi_reset``
     - 6 lanes, sign-off
     - 6 lanes, four-state
     - 8 lanes, sign-off
     - 8 lanes, four-state
   * - Locked testbench
     - pass
     - pass
     - pass
     - fail, 2 errors
   * - With the patch
     - pass
     - pass
     - pass
     - pass

Sign-off's bench figures are the recorded ones of both builds, among them 2.999 cycles a hitting quad and a mask latency of 13 at 6 lanes, and 2 and 11 at 8 lanes.

Faults of run axi_reset
-----------------------

Both configurations name run ``axi_reset`` for four faults, and ``review_case4_phase_without_drain`` plants the patch of case 5.
In sign-off every fault was caught with the patch, 18 of 18 at 6 lanes and 21 of 21 at 8 lanes.
The same four patches were planted in copies of the RTL and run in the four-state simulator with ``run_bench.py --rtl-root``.
The table gives the first error of run ``axi_reset`` and its phase.

.. list-table::
   :header-rows: 1

   * - Fault
     - Sign-off's simulator, 6 and 8 lanes
     - Four-state simulator, 6 and 8 lanes
   * - ``review_case4_phase_without_drain``
     - ``case4_reset_assertion_edges``, "a DEPTH_CTRL write held by quads waiting for the mask queue was not dropped by an AXI reset 0.010 ns after the edge", 34 errors
     - the same, stopped at 40 errors, and run ``drain`` fails too
   * - ``review_r4_awready_in_reset``
     - ``r4_axi_reset_mid_traffic``, "cycle 77: AXI handshake output still high just after axi_rst_n fell"
     - the same, and no other run fails
   * - ``review_r4_bvalid_in_reset``
     - ``case4_reset_assertion_edges``, "AXI handshake output high with axi_rst_n low (bvalid 1 ...)" at cycle 14957 (6 lanes) and 14231 (8 lanes)
     - ``reset``, cycle 3, ``bvalid`` unknown with ``axi_rst_n`` low, and all 11 runs fail
   * - ``review_r4_rvalid_in_reset``
     - ``r4_axi_reset_mid_traffic``, "cycle 81: AXI handshake output high with axi_rst_n low (... rvalid 1 ...)"
     - ``reset``, cycle 3, ``rvalid`` unknown with ``axi_rst_n`` low, and all 11 runs fail

At 8 lanes sign-off caught each of the four at the same cycle as in ``zrop8_signoff_02``, which ran the locked testbench.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 6 lanes
     - 8 lanes, locked testbench
     - 6 lanes, with the patch
     - 8 lanes, with the patch
   * - Lines
     - 99.3%
     - 99.3% (1197 of 1205)
     - 99.3% (1176 of 1184)
     - 99.3% (1197 of 1205)
   * - Branches
     - 98.7%
     - 98.7% (455 of 461)
     - 98.7% (445 of 451)
     - 98.7% (455 of 461)
   * - Mutants, all modules
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 16 of 20
     - 16 of 20
     - 16 of 20
     - 16 of 20

The eight-lane column with the locked testbench is ``zrop8_signoff_02``.
Both lane counts leave the same six points uncovered, the same list as in that run.
The five survivors are the same at both lane counts: ``zrop_clock_gate.sv`` line 10, ``zrop_fill_evict.sv`` lines 347 and 360, and ``zrop_tile_cache.sv`` lines 1143 and 1146.

The patch file's SHA-256 is ``de3ba67e8bcae45ae7e79584e55f45d273b732d54037387ed35b04f8ff501729``.

Not run
-------

* Sign-off's ``lock`` check was left out, since it fails on a patched testbench by design, and ``gatesim`` and the layout checks were not run with the patch.
* Only the four faults of run ``axi_reset`` ran in the four-state simulator. The other faults ran in sign-off alone.
* Every run used the bench's own seeds. No other seed was tried.
* When this record was written, the project's testbench was still the one before the patch, and run ``axi_reset`` failed at 8 lanes in the four-state simulator under a ``signoff/pending`` row. The lock has since taken the patch, and the row is gone.
* The wait in ``r4_axi_reset_mid_traffic`` is unchanged, as described above.

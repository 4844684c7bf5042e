Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL at ``LANES`` = 8 gave 59,665 cells (run `place_01 <place_01.rst>`_).
The RTL then moved on, with the lanes and the merge unit pipelined further for the 909 ps clock and the cache-state registers gated.
The same RTL was then synthesized at three lane counts, with the flow's synthesis script and settings unchanged (SS corner, medium effort, LVT, RVT and SLVT allowed).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Issue interval
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Estimated worst slack (ps)
   * - 8
     - 2
     - 56,419
     - 11,278
     - 16,893
     - 13.3%
     - -228
   * - 6
     - 3
     - 53,405
     - 10,482
     - 16,432
     - 15.2%
     - -215
   * - 4
     - 4
     - 45,388
     - 9,877
     - 15,488
     - 7.3%
     - -158

The cell area includes the seven SRAMs.
The slack is the synthesis estimate with ideal clocks and fan-out wires, before any repair, and it is set by the reset AND in front of ``l2_wr_valid`` at every size.

Six lanes come nearest 50,000 cells, so ``LANES`` is set to 6.
Two lanes fewer save only 3,000 cells, because each lane then keeps a result for each of its three sample groups, and the tile cache and the merge unit do not depend on the lane count.
About a fifth of the cells are the inverters that every register needs under same-polarity mapping, since the kit's scan flop has only an inverted output.

At six lanes the issue interval is 3 cycles, so a hitting quad takes 3 cycles, and the mask latency limit of 16 stays as it is.
The locked throughput limit of 2.0 cycles stated the 8-lane interval, so it was listed as open with this reason until it was restated for six lanes.
It now reads 3.0, and sign-off met it from run `signoff_05 <signoff_05.rst>`_ on.
The same-tile interval also follows the issue interval at six lanes (3 cycles), because the 4-cycle gap applies only at 8 lanes.

Not checked here: placement and timing at six lanes, which the next placement run records.

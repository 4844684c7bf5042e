Whole sign-off of route_08
==========================

``make signoff`` ran from a clean clone of commit ``7565a4a``, with the locked limits beside it, the restated throughput limit of 3.0 cycles and the outline goal.
It rebuilt the layout of `route_08 <route_08.rst>`_ and its hand-off views, and ran ``signoff run signoff/zrop.toml`` whole on 8 jobs with ``--record`` in about an hour.

Verdict
-------

::

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       14 of 14 items passed, 595 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zrop: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed, the design-review faults among them.
The run did not meet the block's own hold margin, however, which the specification sets at 6 ps (section Hold margin) and sign-off does not judge::

   hold/func/FF pass 0.002798 ns (at least 0), u_tile_cache.merged[0][509]$_DFF_P_/QN to u_raw_store.g_buffer[1].u_sram.u_macro/wd_in[253]
   hold/shift/FF pass 0.002798 ns (at least 0), u_tile_cache.merged[0][509]$_DFF_P_/QN to u_raw_store.g_buffer[1].u_sram.u_macro/wd_in[253]

The flow had read 7.2 ps as the worst hold and 8.7 ps on this path.
Set side by side, the two reports differ most in the clock of the raw buffer: sign-off has it arrive at the SRAM's clock pin 4.3 ps later, through the SRAM's own clock buffer and its 25 fF wire.
Sign-off's extraction gives each cut layer the platform's via resistance, which the technology LEF lacks, while the flow's extraction took every via as a short.
The flow now sets the same via resistances before each of its extractions, after detailed routing and in the final report, so that its hold repair and its SPEF read what sign-off reads.
The next whole run is on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_04
     - signoff_05
   * - Setup slack, func SS
     - +35.4 ps
     - +25.9 ps
   * - Hold slack at FF, func and shift
     - +5.7 and +5.7 ps
     - +2.8 and +2.8 ps
   * - Port register skew, ``clk`` at SS (limit 45.5 ps)
     - 17.6 ps
     - 19.5 ps
   * - Clock skew
     - 34.5 ps
     - 38.0 ps
   * - Power of the sustained run, typical
     - 70.36 mW, of which 54.07 mW in the SRAMs
     - 70.35 mW, of which 54.07 mW in the SRAMs
   * - Static IR drop, worst rail
     - 1.04% (VDD)
     - 2.38% (VDD, 16.6 mV at the tag SRAM)
   * - Placed cells
     - 68,686
     - 62,185
   * - Mutants caught, overall and control
     - 28 of 30, 14 of 20
     - 28 of 30, 14 of 20 (the bench of this commit)

The static drop more than doubled with the M5 and M6 straps at twice the pitch, and stays within its 3% budget.

First whole sign-off run
========================

``make signoff`` ran once from a clean clone of commit 678a40d, with the layout of `route_05 <route_05.rst>`_ rebuilt from synthesis to GDS (the same netlist, 52,962 cells at synthesis and 69,920 placed), then ``signoff run signoff/zrop.toml`` whole on 8 cores.
The rebuild took about 6 minutes and the sign-off run about 55, most of it in the single-threaded constraint audits of the timing groups.

Verdict
-------

The run ended ``SIGNOFF FAIL``, with 24 checks passed::

   FAIL  structure    4 of 6 items passed
         fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
         fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], ...
   FAIL  crossings    3 of 5 items passed
         fail reset/rst_n: rst_n reaches u_csr.u_axi.u_ar_gate.u_icg.ENA, which is no flip-flop, ... and 1032 more
         fail reset/axi_rst_n: axi_rst_n reaches u_csr.u_axi.u_ar_gate.u_icg.ENA, which is no flip-flop, ... and 227 more
   OPEN  mutants      0 of 1 items passed
   OPEN  goals        2 of 3 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for zrop: run once with --record, and commit it
   SIGNOFF FAIL zrop (not signed off): 24 passed; failed: structure, crossings, record; open: mutants, goals

Every other check passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions.
Antenna (the kit has no antenna rules), frozen, rebuilt, levels and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +44.6 ps
   * - Hold slack, worst mode and corner
     - +7.8 ps
   * - Clock latency, mean
     - 374 ps
   * - Clock skew
     - 53 ps
   * - Port skew
     - 40.6 ps
   * - Clock-pin slew at typical
     - 27.1 ps
   * - Power of the sustained run (typical)
     - 70.2 mW, of which 54.1 mW in the SRAMs
   * - Static IR drop, worst rail
     - 1.07% (7.5 mV, VDD), VSS 0.96%
   * - Router violations
     - 0
   * - Utilization (cells, taps and macros over the core)
     - 57.8% of 33,261 um2
   * - Synthesized and placed cells
     - 52,962 and 69,920

Causes and what follows
-----------------------

The structure misses are ports that the register map leaves unused: the slave answers only OKAY and SLVERR, so bit 0 of each response stays 0, and address bits 1:0, data bits 31:16 and strobes 3:2 are never read.
They are now listed under ``[[allow]]`` with that reason.

The crossing misses come from the reset scheme.
Each synchronizer's second stage is set asynchronously by its reset pin, so the domain reset falls with the pin, as the design review finding R4 asks, and it opens the clock gates and lowers the handshake outputs at once.
The check's reset scheme accepts only synchronizer stages behind the raw reset, so it reports every clock-gate enable and handshake AND that the domain reset reaches.
Both items stay open until the scheme or the structure is settled.

The record check needs ``runs/signoff.csv``, which only a whole run with ``--record`` writes; the next whole run records it.
The mutant and throughput items are the open rows already listed.

The project's own scripts ran after the sign-off in the same make call, but their figures were not kept in this record.

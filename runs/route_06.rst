Synchronized resets, gated scan outputs and the frozen outline
==============================================================

This run rebuilds the layout from synthesis on the RTL of the reset rework and the state-write acceptance rule, with the scan outputs gated by ``scan_en`` and the outline fixed at 229.878 x 143.640 um.
Synthesis gave 52,209 cells with 11,280 registers, and the flow took 4 minutes 46 seconds from the floorplan to GDS on 6 threads.

.. image:: route_06.png
   :width: 100%

Changes
-------

Each domain now has a logic reset that is asserted and released on a clock edge through two sampling registers, and a port reset from the asynchronous chain, which gates only the handshakes.
The ``test_mode`` bypass is built from cells in the synchronizer wrapper.
In the previous layout, synthesis had turned the bypass mux into an ``OA222x2`` with a consensus term, through which ``rst_n`` itself reached the domain reset in functional mode, so the crossing check found the raw reset at 1,035 clock-gate enables and registers.

The first attempt of this run stopped in the placement check, because ``check_setup`` found the new sampling register's data pin unconstrained::

   Warning: There are 2 unconstrained endpoints.
     u_axi_reset.u_sample1/D
     u_core_reset.u_sample1/D

Both reset inputs now also carry an input delay of 0 against their clock, and the bound of one period still replaces that clock's requirement.
The second attempt read -368 ps at the tree, from ``scan_en`` through its buffer tree and the new output gate to ``scan_out[15]``.
That feedthrough is constant in functional operation, so the flow's view with ``scan_en`` free now leaves it to shift timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_05
     - route_06
   * - Synthesized cells
     - 52,962
     - 52,209
   * - Core (um)
     - 230.7 x 144.2, derived
     - 229.878 x 143.640, frozen
   * - Utilization at the first placement
     - 54.88%
     - 55.13%
   * - Hold buffers
     - 8,740
     - 8,935
   * - Placed logic cells
     - 69,920
     - 69,295
   * - Flow setup after extraction (ps)
     - +35.4
     - +36.9
   * - Flow hold after extraction (ps)
     - +10.4
     - +13.4
   * - Global route overflow
     - 296 tracks
     - 337 tracks
   * - Router violations
     - 0
     - 0
   * - SLVT share
     - 9.18%
     - 10.21%

The project's own checks on this layout, from ``make own-checks ROUTED=1`` and ``make check-skew``::

   check_scan_shift: PASS, 16 chains of 11272 flops loaded and unloaded
   check_reset_x: PASS, every control output known in 400 cycles      (RTL and routed netlist)
     ok   idle/full 4.7% (limit 15%)
     ok   quarter/full 31.2% (limit 40%)
     ok   SLVT share 10.21% (limit 35%)
     ok   utilization 55.13% (target 54% +- 1.5%)
   Skew: axi_clk mean minus clk mean 4.0 ps at the slow corner, limit 30.0 ps
   Skew: axi_clk mean minus clk mean 15.8 ps at the fast corner, limit 30.0 ps

The standard-cell power of the sustained run is 24.78 mW, idle 1.16 mW and quarter load 7.72 mW, at the typical corner with the routed parasitics.
The scan outputs are now known after reset, so the four-state check passes on the routed netlist as well as on the RTL.
Sign-off's crossing and structure checks, run alone on this layout, pass every item, with 3 crossings under each reset entry.

Not checked in this record: the sign-off timing, power, IR, DRC and LVS groups, which the whole run `signoff_02 <signoff_02.rst>`_ covers.

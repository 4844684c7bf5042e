Functional ECO 1 of zrop8 on the released routed database
=========================================================

``eco/zrop8_eco1/eco.tcl`` makes the change of the RTL patch (specification, section Functional ECO 1 of zrop8) on the routed database of ``zrop8`` that make rebuilds, in three stages that each start again from that database: placement (``make place BUILD=zrop8_eco1``), global route (``make grt``) and detailed route (``make route``), then the flow's final report and GDS (``make final``).
Three trials were judged at placement and global route, before any detailed route; the third was routed.
The routed result below is the one that run `signoff_09 <signoff_09.rst>`_ rebuilt from a clean clone of ``2fd743a`` and signed off, and its figures come from that build.

Trials at global route
----------------------

Each trial placed the new cells with every released cell locked and timed the global routes of the touched nets with the flow's estimate.
The figure is the worst setup slack of a path through a new cell at SS.
The logs of the first two trials were not kept: only these figures and the change that each decided are recorded.

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist change
     - Worst setup through a new cell
     - What it decided
   * - 1
     - The low bits loaded from the event registers' own outputs
     - -118.0 ps
     - The event registers sit in the fill and evict unit and the lanes, far from the counters, so the event term is taken from the copy of each event net nearest the counter (``nearest_copy``), which the released logic already buffers to the counters
   * - 2
     - Full decode of the alias words in the read data path
     - -22.2 ps
     - The read path has no room for a new decode: words 0x10 to 0x17 are mapped onto the released decode of the counters by one OR2 and one AND2 on address bits 4 and 3, and address bits 2:0 are buffered for the new decode
   * - 3
     - The routed change: 203 cells
     - +11.8 ps at the estimate, after 5 new AND2 cells on paths under 20 ps took their SLVT twins; hold through new cells +45.0 ps at the estimate
     - Routed

In trial 3 the estimate put a whole-design hold slack of -0.3 ps, on paths without a new cell; the released database reads the same there, since the estimate of global routes is not the extraction that the final report and sign-off use (both read +8.0 ps and more, below).
The incremental global route stored no congestion marker of its own: the 86 markers in its report are those of the released global route, in the south centre, and none lies beside a new cell.

The change
----------

The script's log (``make route BUILD=zrop8_eco1``, the lines that begin with ``ECO:``)::

   ECO: address bit 4, 1 decode pins moved
   ECO: address bit 3, 4 decode pins moved
   ECO: read take from _012795_, net2859 and _012794_
   ECO: counting term net4316
   ECO: 203 cells added, 387 nets touched
   ECO: 254 fillers removed for new cells
   ECO: farthest new cell 1.08 um from its anchor
   ECO: 5 new cells swapped to SLVT for setup
   ECO: worst hold slack through a new cell 45.0 ps, so no hold repair
   ECO: timing on the global routes

* Cells: 203 added (the gate count of the specification), none of the released cells moved, resized or removed.
  The five SLVT swaps are of new cells (``eco1_miss_next31``, ``eco1_expand_next31``, ``eco1_writeback_next30``, ``eco1_writeback_next31``, ``eco1_pass_next31``), with the same footprint.
* Fill: 254 fill and decap cells gave up their sites, each because a new cell overlaps it, and 408 new fill and decap cells (``ECO1_FILLER_*``) fill the gaps beside the new cells.
  Of the removed cells 202 are decaps and 52 fillers; of the placed ones 183 are decaps and 225 fillers, so the block has 19 decap cells fewer than released.
* Nets: 387 nets lost their wires and were routed again: the 203 nets of the new cells, the 160 next-state nets of the counter registers that each gained a cell, and 24 other released nets that gained or gave up a load, among them the remapped address bits, the take's three terms, the counting term, the event nets and the counters' clock-gate enable.
  166 released pins were moved onto new nets.
  Sign-off counts 388 nets routed again: these 387 and one released net, ``_027643_`` (a two-pin net at 176.0, 141.2 um, inside the area of the new cells), whose pins did not change but whose M2 and M3 wires the detailed router moved while it cleared the two M2 violations (one metal spacing and one that the router names NS Metal) of its first pass. A comparison of the NETS sections of the two DEFs gave 203 new nets, 184 released nets with changed pins and wires, and that one net with changed wires alone.
* Detailed route: 2 violations after the first pass and 0 from the second on, in 1 s on 8 threads; the antenna check found 0 net and 0 pin violations.
  Total wire length rose from 906,372 to 907,023 um.
* The farthest new cell lies 1.08 um from the register or gate that it serves.

``runs/zrop8_eco1_eco_01_changes.txt`` is the change report that the script writes (``eco_changes.txt`` among the layout's reports), copied unchanged from the build of ``signoff_09``: every added cell and where it went, every moved pin, every removed fill cell with its reason and every swap.

Against the targets
-------------------

Sign-off's frozen check compared the final DEF with the released one, with ports, pins, pin order, outline, placement and clock tree kept and no exception; its figures, against the goals set from the gate count before the first sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``signoff_09``
   * - Cells added
     - 203 at most
     - 203
   * - Cells removed (fill not counted)
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
   * - Nets routed again
     - 393 at most
     - 388

Setup and hold before and after
-------------------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Released ``zrop8``
     - ``zrop8_eco1``
   * - Sign-off, setup (func, SS)
     - +35.3 ps (``signoff_08``)
     - +35.3 ps
   * - Sign-off, hold (func and shift, FF)
     - +8.1 ps (``signoff_08``)
     - +8.1 ps
   * - The flow's final report, setup and hold
     - +35.2 and +8.0 ps
     - +35.2 and +8.0 ps
   * - ``make eco-timing``, setup at SS: whole design, counter register inputs, through new cells
     - +35.3, +53.6 ps, none
     - +35.3, +35.9, +35.9 ps
   * - ``make eco-timing``, hold at FF: whole design, counter register inputs, through new cells
     - +2.7, +35.7 ps, none
     - +2.7, +45.6, +45.6 ps

``make eco-timing`` extracts each layout with the kit's rules and times it with the functional constraints at one corner; it ran on the clone and build of ``signoff_09`` once the ECO's sign-off run had ended, and ``make eco-picture`` there drew the pictures below.
Its hold figure for the whole design is not sign-off's (the timer, library set and extraction differ), and it is given only to compare the two layouts, which read the same.
The change costs the counter registers 17.7 ps of setup, which leaves them 0.6 ps above the design's worst path; the worst path through a new cell ends at ``u_csr.writeback_count_q[31]``, from the write-back event register through the released increment chain and the new ``eco1_writeback_next31`` (17.9 ps, SLVT).

Pictures
--------

.. image:: zrop8_eco1_eco_01_die.png
   :width: 100%

The die of ``zrop8_eco1`` with the power grid and the signal wires left out and the 203 new cells marked in yellow, all in the north-east beside the register unit (``make eco-picture BUILD=zrop8_eco1`` on the layout of ``signoff_09``).

.. image:: zrop8_eco1_eco_01_area.png
   :width: 100%

The frame around the new cells, 3 um wider on each side, at five times the scale, with the same layers left out: the colours are the cells' own shapes.

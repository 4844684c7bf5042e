Columba-ZROP specification
==========================

Columba-ZROP is the depth and stencil output unit of one GPU memory partition.
It takes quads of 16 samples from the rasterizer, tests them against a cache of plane-compressed 4x4-pixel tiles, updates the tiles and sends a 16-bit pass mask for each quad to the color unit.
Tiles that miss in the cache are read from the partition's L2 slice, and dirty tiles are written back to it.
A 128-bit bus from the crossbar to the color unit also passes through the block on two dedicated register stages.
The block is hardened as one flat macro on ASAP7 at 1.1 GHz.

What you see at the ports and registers is defined in the Columba-ZROP interface.
This document describes how the block is built to meet it, and derives the sizes and margins of its layout.
Figures marked as estimates rest on planned cell counts or on typical-only SRAM views, and are replaced by measured ones as the layout matures.

Names and parameters
--------------------

======================  =====================================================================================
Item                    Value
======================  =====================================================================================
Level and top module    ``zrop``, with the module prefix ``zrop_``
Core clock              ``clk``, 1.1 GHz (909 ps)
AXI4-Lite clock         ``axi_clk``, 550 MHz (1818 ps), divided from the ``clk`` source and synchronous to it
Resets                  ``rst_n`` for the core domain and ``axi_rst_n`` for the AXI domain, both active low
Modes                   ``func``, and ``shift`` for scan shift with both clocks at 100 MHz
Sample lanes            ``LANES``, 8 planned, 4 to 8 accepted
Issue interval          ``I = ceil(16/LANES)`` cycles, 2 at 8 lanes
Sign-off configuration  ``signoff/zrop.toml``, which includes the locked ``signoff/zrop.limits.toml``
======================  =====================================================================================

``LANES`` is fixed after the first synthesis at the size that comes nearest 50,000 cells.
A hitting quad then occupies the lanes for ``I`` cycles, and quads on different tiles are accepted every ``I`` cycles.

Memories
--------

The block holds seven single-port SRAMs from the kit.
Each sits behind a wrapper (``zrop_sram_tag``, ``zrop_sram_stripe``, ``zrop_sram_raw``) with a separate simulation model, because the kit's models are either empty or OR the write data into the array.
A chip enable is low in a cycle in which nothing is read or written.

================  ===================  =====  ============  =================  ==========================================================================
Memory            Macro                Count  Words x bits  Address            Contents
================  ===================  =====  ============  =================  ==========================================================================
Tags              ``fakeram7_128x64``  1      128 x 64      set                Tag of way ``w`` (``quad_tile[19:7]``) in bits ``32w+12:32w``
Line stripes      ``fakeram_256x128``  4      256 x 128     ``{set, way}``     Stripe ``k`` holds bits ``128k+127:128k`` of a compressed line
Raw-tile buffers  ``fakeram7_64x256``  2      64 x 256      ``4*slot + quad``  Buffer 0 holds samples 0 to 7 of a quad position, buffer 1 samples 8 to 15
================  ===================  =====  ============  =================  ==========================================================================

The cache is two-way set associative over 128 sets, and the set is ``quad_tile[6:0]``.
The compressed line and the raw D24S8 layout are given in the Columba-ZROP interface, section Tile formats.
The valid, dirty, raw and LRU bits and the raw-slot map are held in registers.
A reset clears them at once, and a hit writes no tag.
The tag SRAM is written only when a line is filled.

The raw-tile buffers hold 16 slots of one raw tile each.
One slot is always kept free, which allows 15 resident raw tiles.
A compressed line moves to and from L2 as two beats (stripes 0 and 1, then stripes 2 and 3).
A raw tile moves as eight beats, and beat ``b`` lies in buffer ``b % 2`` at address ``4*slot + b/2``.

Units
-----

===============================================================  =========================================================  ================
Unit                                                             Module                                                     Cells (estimate)
===============================================================  =========================================================  ================
Quad input, setup, admission, same-tile detection, replay queue  ``zrop_quad_in``                                           1,500
Tag lookup, state bits, line register, forwarding                ``zrop_tile_cache``                                        4,000
Sample lanes, ``LANES`` copies at 3,700 each                     ``zrop_lane``                                              29,600
Merge and recompress, expansion sequencer                        ``zrop_merge``                                             5,000
Raw-tile buffers and slot allocation                             ``zrop_raw_store``                                         1,500
Fill and evict, L2 channels                                      ``zrop_fill_evict``                                        3,500
Pass-mask queue                                                  ``zrop_mask_out``                                          300
Crossing bus, two stages                                         ``zrop_xbus``                                              400
AXI4-Lite slave, configuration, counters                         ``zrop_csr``                                               2,500
Wrappers for SRAMs, clock gates and reset synchronizers          ``zrop_sram_*``, ``zrop_clock_gate``, ``zrop_reset_sync``  200
Total                                                                                                                       48,500
===============================================================  =========================================================  ================

These are synthesized cells at 8 lanes.
Placement adds hold buffers at the SRAM inputs and on shift paths, and the clock tree adds its buffers.

Quad pipeline
-------------

A quad is accepted into a two-entry skid buffer, because ``quad_ready`` comes from a register.
The input stage compares its tile with the quads in flight and admits it to the tag lookup.
The tag read gives the way, the line format and the stripe or raw-buffer address, while the depths of the incoming plane at all 16 samples start to be computed.
The four stripes (or both raw buffers for a raw tile) are then read into a 512-bit line register.

Lane ``i`` takes quad sample ``i + LANES*h`` in lane cycle ``h``, for ``h`` from 0 to ``I - 1``, and idles where that sample number reaches 16.
For each sample it selects one of the four stored entries by the sample's selector, evaluates the stored plane, rounds and clamps both depths, and applies the depth test, the stencil test and the stencil operation.
The merge unit then collects the entries that the changed samples need, removes duplicates and matches them against the newest entries of the tile.
It allocates free entry slots, rewrites the selectors and builds the merged line, and queues the pass mask.
The merged line is finally written back to the stripes, or the quad's 16 samples to the raw buffers.

Because the stripes and raw buffers are single-port, the write-back is placed at an offset from the read that is not a multiple of ``I``.
At a steady issue rate a write then cannot meet a read.
At 8 lanes the stripes are busy in all cycles, and fills and evictions use the cycles of a stall.

Pass masks
~~~~~~~~~~

Each quad's mask enters the mask queue at the merge, in acceptance order.
A quad is admitted only when the queue has room for it and for all quads in flight or waiting for replay.
The pipeline between the tag lookup and the write-back therefore does not stall on ``mask_ready``.

Same-tile hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is not changed while a selector names it, and a merge allocates only free slots.
A younger quad at another position of a compressed tile therefore reads correct stored planes even from a stale line.
Three forwarding paths cover the remaining cases, and each takes the youngest match:

* The two youngest merged lines stay in registers until their write-back, tagged by tile and format, and for a raw tile also by quad position.
  The line register takes a matching one in place of the SRAM data, and the merge always works against the newest line of the tile, at all positions.
* Each lane keeps the per-sample results (24-bit depth, stencil, written flag) of the last two quads, tagged by tile and position.
  A younger quad at the same position of the same tile takes them in place of the stored-plane value.
* A tag is cleared when its write is done or when its tile expands.
  Raw rows are not forwarded between quad positions, because they hold different samples.

When ``I`` is below 4, a quad issues no earlier than 4 cycles after the previous quad on the same tile.
At 8 lanes this adds one two-cycle gap only when the two quads are adjacent, and quads that alternate between two tiles still issue every ``I`` cycles.

Misses
~~~~~~

A miss stalls at the tag lookup until the older quads have written back.
The victim is an invalid way, or else the LRU way.
A dirty victim is read from its SRAMs and written out as write credits allow, while the fill request goes out.
A raw fill lands directly in the free raw slot.
The missing quad then replays from the tag lookup.
Misses are handled one at a time.

Expansion and raw slots
~~~~~~~~~~~~~~~~~~~~~~~

When a merge needs a fifth entry, the tile expands to raw.
Admission stops, the younger quads in flight are discarded, and they replay later from the replay queue in the input stage.
The free raw slot is taken, and the lanes evaluate the old entries at the other three quad positions, which takes ``3*I`` lane cycles.
The 64 samples are written to the raw buffers and the line is marked raw.
A raw tile stays raw until it is evicted.

When a fill or an expansion takes the free slot, the least recently filled raw tile is evicted in the stall cycles that follow.
This keeps a slot ready for the next raw fill, which has no ready signal and cannot wait.

FLUSH and state writes
~~~~~~~~~~~~~~~~~~~~~~

Configuration and counters are registers of the core domain, and the AXI domain holds only the AXI4-Lite protocol engine.
A state write stops admission and waits until the pipeline and the replay queue are empty.
The write is then applied and the response sent, and each quad sees one consistent state.
FLUSH drains in the same way, then writes back all dirty lines, compressed or raw, invalidates the cache and waits for all write acknowledgements.
The visible behaviour, including the STATUS bits, is given in the Columba-ZROP interface, section State writes and commands.

Pipeline timing
---------------

The table gives the stage cycles at 8 lanes, counted from the cycle in which a quad is accepted.
These are the planned figures, and they stand until the cycles measured on the RTL replace them.

=====  =====  ===============================================================================
Stage  Cycle  Work
=====  =====  ===============================================================================
IN     0      Accept into the skid buffer, compare the tile with the quads in flight, admit
TAG    1      Tag read and compare, state bits, SRAM address, incoming-plane depths start
RD     2      Stripe or raw-buffer read into the line register, or a forwarded merged line
L1     3, 4   Entry select by selector, stored-plane evaluation
L2     4, 5   Round and clamp, depth and stencil tests, stencil operation, results registered
MG1    6      Needed entries, duplicate removal, match against the newest entries
MG2    7      Slot allocation, selector rewrite or expansion, merged line, mask queued
WB     9      Merged line or raw samples written back
=====  =====  ===============================================================================

WB comes 7 cycles after RD.
At ``I = 2`` the reads fall on even cycles and the writes on odd ones.
At full rate a mask leaves about 11 cycles after its quad is accepted, against the limit of 16.

Clocks, gating, reset and scan
------------------------------

Clocks
~~~~~~

``clk`` and ``axi_clk`` enter on separate ports and get separate trees.
The chip derives ``axi_clk`` from the ``clk`` source by division, and its rising edges line up at the block's pins with alternate rising edges of ``clk``.
The SDC creates both clocks with aligned edges.
The ``axi_clk`` tree is padded at its root until its mean insertion delay is within 30 ps of the ``clk`` tree's.
The project's skew script measures this at each corner.

Paths between the two domains are timed as synchronous paths of one ``clk`` period, because either ``clk`` edge within an ``axi_clk`` cycle can launch or capture.
The AXI engine and the core registers exchange requests and acknowledgements as levels, each held until the other side answers.
A level from the core then always meets an ``axi_clk`` edge, and the core acts once on a request that it sees for two or more cycles.

Clock gating
~~~~~~~~~~~~

Each pipeline register sits behind an integrated clock gate (``ICGx*``) in ``zrop_clock_gate``, at two levels.
A unit gate stops each unit's whole subtree when the unit is idle (each lane, the merge unit, fill and evict, the raw store and the counters).
Below it, register-group gates are enabled by the valid bit of the stage before, and the cache-state registers are gated in groups by their write enables.

Each crossing-bus stage has a single gate level enabled by the valid bit at its input, because the first stage's enable comes straight from ``xbus_in_valid`` and has no time for a second level.
The L2 credit and acknowledge inputs are captured and counted by ungated registers, to avoid losing a pulse while fill and evict is gated off.
Enables come from registers one stage ahead.
No gating or AND isolation is placed on the SRAM read paths or on the forwarding muxes.

Resets
~~~~~~

Each reset is asserted asynchronously and released synchronously by ``zrop_reset_sync``.
Its two registers are ``DFFASRHQNx1`` cells with asynchronous clear and set, kept out of the scan chains and bypassed by ``test_mode``.
The synchronizer output is the domain reset, which the other registers of the domain take as a synchronous reset.
While a domain reset is asserted, the gates in front of registers with a reset are open, and those registers reset too.
Registers without a reset may keep their gates closed, which is how the crossing-bus data stages hold their last data through a core reset.
The handshake outputs also pass one AND gate with their domain reset and fall as soon as the reset pin falls.
A reset must be held for at least 4 cycles of its clock with the clock running.
What a reset of one domain alone does is given in the Columba-ZROP interface, section Reset.

Scan
~~~~

Full scan uses ``SDFH*`` cells, which have no reset.
Each functional register therefore has a synchronous reset or none.
The 16 chains are stitched by location into 15 balanced chains of ``clk`` registers and one chain of ``axi_clk`` registers, and no chain mixes clocks.
Clock gates take ``scan_en`` on their test enable.
In ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and each mode's SDC sets both by case analysis.
The scan ports are declared in the RTL, where ``scan_out`` is tied low until the chains are stitched.
Shift is followed by a functional reset of both domains.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% derates on cells and nets, early and late, and hold is also closed at FF.
Setup uncertainty is 27 ps and hold uncertainty 8 ps for both clocks.
Each port budget is the time that the outside takes, counted from the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.
The block's insertion delay is therefore not charged against a budget, but the skew of a port register from the mean is.

The SRAM views are typical only (0.7 V, 25 C) and are used at all corners with a 10% derate.
The SRAM figures below are therefore estimates.
The kit figures are taken at 40 ps clock and data slew, with 5.8 fF on the SS outputs and 2.9 fF on the FF ones, and flops are LVT.

==============================  =======  ===============  =========  ============
Cell                            Corner   Figure           View (ps)  Derated (ps)
==============================  =======  ===============  =========  ============
``SDFHx1`` flop                 SS       Clock to output  94         99
``SDFHx1`` flop                 SS       Setup            25         26
``ICGx1`` (RVT) clock gate      SS       Enable setup     71         75
SRAM, each of the three macros  TT view  Clock to output  218        240
SRAM, each of the three macros  TT view  Setup, hold      50         55
``SDFHx1`` flop                 FF       Clock to output  39         37
``SDFHx1`` flop                 FF       Hold             5          5
==============================  =======  ===============  =========  ============

What remains inside the block is the period less the outside budget, the setup uncertainty, and the derated setup of the capturing cell or clock-to-output of the launching one.
It must hold the wire, the port buffer, the few gates allowed at an input, the reset AND gate of a handshake output and the skew of the port register.
When you add logic next to a port, count it against this figure.

=====================================  ===========  ============  =========  ================
Path                                   Period (ps)  Outside (ps)  Cell (ps)  Left inside (ps)
=====================================  ===========  ============  =========  ================
``quad_*`` inputs                      909          410           26         446
``quad_ready``                         909          410           99         373
``l2_*`` inputs                        909          455           26         401
``l2_*`` outputs                       909          455           99         328
``xbus_in_*`` to stage 1               909          500           26         356
``xbus_in_valid`` to the stage-1 gate  909          500           75         307
``xbus_out_*``                         909          320           99         463
``mask_ready``                         909          320           26         536
``mask_valid``, ``mask_bits``          909          320           99         463
``axi_*`` inputs                       1818         900           26         865
``axi_*`` outputs                      1818         900           99         792
SRAM read to line register (estimate)  909                        240 + 26   616
Register to SRAM input (estimate)      909                        99 + 55    728
=====================================  ===========  ============  =========  ================

The L2 outputs are the tightest port paths, and fill and evict is placed next to the south pins for them.
The SRAM read must carry data from the macro columns to the line register in the centre through its forwarding mux, and 616 ps leaves room for that.

All inputs have a minimum delay of 0.
An input path therefore needs at least 13 ps (the FF hold plus the hold uncertainty) above any lag of its register behind the mean.
At an SRAM input the derated 55 ps hold and 8 ps uncertainty stand against a fast clock-to-output of 37 ps.
Each path into an SRAM needs about 26 ps of delay, plus any lag of the SRAM clock pin behind the launching register.
Hanging the SRAM clock pins on the register tree, and not on a separate macro tree, keeps that lag and the number of hold buffers small.

Scan budgets
~~~~~~~~~~~~

The scan ports take 40% of their clock's period outside in both modes, and all ports take 40% in ``shift``.

=======================================  =========  ===========  ============  ================
Ports                                    Mode       Period (ps)  Outside (ps)  Left inside (ps)
=======================================  =========  ===========  ============  ================
``scan_in``, ``scan_en``, ``test_mode``  ``func``   909          364           492
``scan_out``                             ``func``   909          364           419
All inputs                               ``shift``  10,000       4,000         5,947
All outputs                              ``shift``  10,000       4,000         5,874
=======================================  =========  ===========  ============  ================

Shift paths are short, and their hold at FF, not their setup, decides the buffers on them.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall, fixed at RTL freeze from the measured cell area.
The sizes below are derived from the estimated cell area.
At RTL freeze you repeat steps 2 to 4 with the measured area, and the outline joins the locked limits.

#. The macros take 9,091 um\ :sup:`2` by their LEF views.
   Each stripe is 16.72 x 84 um (1,404.5 um\ :sup:`2`), each raw buffer 33.25 x 46.8 um (1,556.1 um\ :sup:`2`) and the tag SRAM 16.72 x 21.6 um (361.2 um\ :sup:`2`).
#. The 48,500 synthesized cells take about 6,200 um\ :sup:`2` after scan (estimate, about 0.13 um\ :sup:`2` a cell).
   Tap cells add about 140 um\ :sup:`2` (estimate).
#. At the starting utilization of 54% (cells, taps and macros over the core), the core needs 15,431 / 0.54 = 28,576 um\ :sup:`2`.
#. At 1.6:1 that is 213.8 x 133.6 um, which rounds up to the row grid as 213.84 x 133.65 um (3,960 sites by 495 rows of 0.27 um).

The macros stand in two columns at the west and east edges, and all logic lies between them.
Each column holds two stripes side by side at the north, above one raw buffer at the south.
The stripes and raw buffer take 84 + 46.8 = 130.8 um of the 133.65 um height, and the 2.85 um between them is kept free of cells.
All SRAM pins lie on one edge (M4).
The west macros are mirrored, and all pin edges face the centre.

The inner stripe's pins face the logic directly.
The outer stripe's pins face a 15 um channel behind the inner stripe, and its data crosses the inner stripe on M5 to M7.
The channel must stay wider than 14 um, because narrower rows beside a macro get no tap cells.
Each stripe column is then 16.72 + 15 + 16.72 = 48.44 um wide, which leaves a centre of 213.84 - 2 x 48.44 = 116.96 um beside the stripes and 147.34 um beside the raw buffers.

The centre holds 116.96 x 133.65 um less the tag SRAM, or 15,271 um\ :sup:`2` of rows.
With all 6,200 um\ :sup:`2` of cells there, its logic density is about 41% at synthesis (estimate).
The project's floorplan script reports the density of the centre and of each channel.

The tag SRAM is placed in the north part of the centre next to the input stage.
Below it lie the line register, the lanes and the merge unit, and the raw store and fill and evict lie at the south next to the L2 pins.
The mask queue sits at the east side next to the mask pins.
The crossing bus enters at mid-height on the west, crosses the west column and the centre on M6 and leaves on the east.
Its two register stages sit in placement regions at about one third and two thirds of the width.

Above the macros, M1 to M4 are blocked and M5 to M7 are kept free except for the grid.
Horizontal routes across a stripe column therefore use M6, which has 1,312 tracks over the 84 um of a stripe.
The 267 signal pins of the outer stripe and the 129 bits of the crossing bus need about 30% of them before the power straps.

=====  ===================================================================  ====  ========================================
Side   Ports                                                                Pins  Span
=====  ===================================================================  ====  ========================================
North  ``quad_*``, ``axi_*``, ``scan_*``, ``test_mode``, clocks and resets  280   Centre, 117 um (0.42 um a pin)
South  ``l2_*``                                                             562   Below the centre, 147 um (0.26 um a pin)
West   ``xbus_in_*``                                                        129   Mid-height, on M6
East   ``xbus_out_*``, ``mask_*``                                           147   Mid-height, on M6
=====  ===================================================================  ====  ========================================

Signals route on M1 to M7, and M8 and M9 carry power only.
West and east pins must be on M6, because the macro columns block M4 along those edges.

Power grid and static IR drop
-----------------------------

The grid has M1 and M2 rails, vertical straps on M5 and M7, horizontal M6 straps that run unbroken across the macros, and M8 and M9 straps that carry power only.
The SRAM supply pins are M4 rails, which the M5 straps over each macro pick up.
The chip feeds VDD and VSS through bumps on a staggered 50 um pitch for each rail, each with a pad about 16 um wide.

The static drop must stay within 3% on each rail, and all of it is this block's.
Sign-off measures it at the typical corner, where the budget is 21 mV of the 0.7 V supply on VDD and on VSS.
The current is derived as follows:

#. The macros take 32 mW (5 mW for each stripe and raw buffer, 2 mW for the tag SRAM).
#. The standard cells take 15 to 25 mW in the sustained run (estimate).
#. The 47 to 57 mW at 0.7 V is 67 to 81 mA on each rail, or 1.6 to 2.0 W/mm\ :sup:`2` over the core.
   Over the macro columns the density is about 2.5 W/mm\ :sup:`2`.
#. The core spans 4.3 x 2.7 bump pitches.
   Between 8 and 15 bumps of each rail land on it, depending on where the bump grid falls, and each carries up to 10 mA.

M9 is thin in the kit's resistance rules, and the way a bump meets the grid decides the drop.
A real bump's pad touches all M9 straps of its rail under its 16 um width, and the current spreads into the grid through all of them.
Fed at one point instead, the same current is forced through a single strap and its vias.
A reference case on this kit (50 um bumps at 1.6 W/mm\ :sup:`2`, from the closing notes of the sign-off command help) read 2.7% with one feed point a bump and 1.3% with the straps under the pad fed.
Scaled to 2.5 W/mm\ :sup:`2` over the columns, that is about 4.2% against 2.0% (estimate), and only the pad feed meets the budget.

The M9 straps of each rail must therefore lie no more than 8 um apart, to make each pad cover at least two of them.
The IR analysis lists as sources the M9 straps under each pad at the bump positions that the chip will use.

Power plan
----------

Power is standard-cell power at the typical corner, including the clock tree and clock gates and excluding the SRAMs.
It is computed from the gate-level activity of three testbench runs on the final netlist with extracted parasitics.

============  =======================================================================  ================================  ========================
Run           Quads                                                                    Crossing bus                      Target
============  =======================================================================  ================================  ========================
Full load     A hitting quad every ``I`` cycles, consecutive quads on different tiles  Valid every cycle                 Reference
Quarter load  A quad every ``4*I`` cycles                                              Valid in a quarter of the cycles  At most 40% of full load
Idle          None, both clocks running                                                Idle                              At most 15% of full load
============  =======================================================================  ================================  ========================

Each ratio divides that run's standard-cell power by the full-load standard-cell power of the same netlist.
With the two-level gating, idle power is leakage, the clock tree down to the unit gates, the AXI domain and the control registers that stay awake.
The cache-state registers are gated by their write enables, to avoid their clock load counting at idle.
Most cells are LVT, SLVT is used for at most 35% of cells and RVT where slack allows.

Verification plan
-----------------

The reference model (``model/zrop_ref_pkg.sv``) is untimed SystemVerilog.
It gives each quad's pass mask and, after a flush, the decoded samples and format of each tile.
The self-checking testbench (``tb/zrop_tb.sv``) is written from this specification and the Columba-ZROP interface, independently of the RTL.
It contains an L2 slice model with credits and write acknowledgements and a color-unit model with ``mask_ready`` control.
Each run compares all masks with the model, and ends with a flush that compares all tiles.
Assertions check that no port transfers while its domain is in reset.

The runs, at most twelve and under 40 s together, cover these purposes:

* the sustained workload at full load, which measures the throughput figures and gives the activity for power
* quarter load and idle, for the power ratios
* same-tile streams (T, T and T, U, T, U at full rate, same and other positions)
* expansions, more than 15 raw tiles, raw evictions, and same-tile quads right after an expansion
* random depth and stencil state, all functions and operations, state writes and FLUSH in mid-traffic
* backpressure on ``mask_ready``, credit starvation and gaps in L2 read data
* each reset alone in mid-traffic with an access in the first cycle after it ends, and a core reset while idle with write credits outstanding
* the crossing bus, with its latency and its held data

Runs print figures as ``FIGURE name value`` lines:

=======================  ===============================================================================================================================================================================================  ===========
Figure                   Definition                                                                                                                                                                                       Limit
=======================  ===============================================================================================================================================================================================  ===========
``cycles_per_hit_quad``  In the sustained run, with all quads hitting and ``mask_ready`` high, the cycles from the first to the last accepted quad of the measured window divided by the number of quads after the first  ``I`` (2.0)
``hit_mask_latency``     The largest number of cycles from a hitting quad's acceptance to its mask's transfer, over the sustained run                                                                                     16
``same_tile_interval``   In the same-tile run, with ``quad_valid`` always high, the largest gap between the acceptances of consecutive quads on one tile                                                                  4
=======================  ===============================================================================================================================================================================================  ===========

If trial synthesis sets ``LANES`` below 8, the throughput limit becomes the new ``I``.

Before the tile cache and pipeline control are written, two Murphi models are checked by ``make model``.
The first holds the fill and evict messages against an L2 slice with credits and write acknowledgements, and treats a message that a state does not expect as an error.
The second steps the pipeline from TAG to WB cycle by cycle, with its tables, forwarding and replay, and only the stalls and bypasses stated here.
Both run at the smallest size at which requests collide and check ownership, data, order and deadlock.
A model that runs past five minutes is cut down, and what it leaves out is stated beside its results.
Each counterexample becomes a testbench case in ``tests/cases/``.

Sign-off runs ``signoff run signoff/zrop.toml`` over the testbench on RTL and netlists, coverage, mutants, equivalence, crossings, timing in both modes at all corners, the layout checks, static IR drop, DRC and LVS.
CI runs the lock, design and bench groups, the flow through global placement with an equivalence proof of its netlist, and the early check of the constraints.
The project's own scripts cover the rest:

===========================  ===============================================================================
Script                       Holds
===========================  ===============================================================================
Scan shift simulation        Data shifts through all 16 chains in ``shift``
Four-state reset simulation  No control output is unknown after reset
Clock skew                   ``axi_clk`` mean insertion within 30 ps of ``clk``
Floorplan and scan rules     Utilization, keep-outs, pin sides, macro orientation, chains and routing layers
SLVT share                   At most 35% of cells
Power ratios                 Idle at most 15% and quarter load at most 40% of full load
===========================  ===============================================================================

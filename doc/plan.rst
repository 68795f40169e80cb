Spirula-OEI specification
=========================

Spirula-OEI computes contracted one-electron integrals over Gaussian shell pairs: overlap, kinetic energy, multipole moments up to the quadrupole about an origin given with the job, and nuclear attraction to a set of point charges. Shells go up to d on each center. The integrals are built by Obara-Saika recurrences in IEEE binary64 and summed in fixed point, so that every contracted element is rounded once and does not depend on the order of its contributions. The engine is one of four beside the accelerator's two-electron engines. It is hardened on ASAP7 for a 900 MHz core clock.

This specification consists of the following documents:

- this page: structure, clocks, resets, scan, sizing and physical plan
- Interface: ports, registers, load and result formats, tile ports and micro-ops
- Arithmetic: floating-point rules, accumulators and reduction
- Spine pipeline: the fixed latencies between the control region and the tiles
- Schedules: the host's pair data, the Boys evaluation and the micro-op schedule of each class
- Floorplan: the top's outline, macro field, spine, pins, power grid and clock trunk
- Design review: the faults found in the plan and what covers each

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - top level and top module
     - ``oei_top``
   * - hardened partition
     - ``oei_tile``, placed ``NUM_TILES`` times (instances ``u_tile`` of generate blocks ``g_tile[0]`` to ``g_tile[13]``, called tile 0 to tile 13 below)
   * - sizing parameter
     - ``NUM_TILES`` in ``oei_pkg``, 14 (see Sizing)
   * - core clock and reset
     - ``clk`` (1.111 ns), ``rst_n``
   * - APB clock and reset
     - ``apb_clk`` (10 ns, asynchronous to ``clk``), ``apb_rst_n``
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)

The top instantiates ``oei_tile`` without a parameter override. Tiles 0 to 6 form the north row and tiles 7 to 13 the south row, each from west to east.

Operation
---------

Work is SIMD across the tiles. The sequencer issues one decoded micro-op per cycle, and every tile executes it on its own data. For nuclear attraction, charge ``c`` is held by tile ``c mod NUM_TILES`` and all tiles share the primitive pair. For overlap, kinetic and multipole integrals, primitive pair ``p`` is held by tile ``p mod NUM_TILES``. Each tile sums its contributions into four 128-bit accumulators, so a job runs in passes of four contracted elements. At the end of a pass the sequencer reads out every tile's accumulators. The reduction sums each element over the tiles, rounds it once and writes it to the result buffer.

Four buses run along the spine from the control region to the tiles. Their latencies are fixed and equal for every tile, and no stall or ready signal crosses the array. The sequencer therefore schedules pair and charge feeds, Boys lookups and read-outs from those latencies alone (Spine pipeline).

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - Bus
     - Direction
     - Width
     - Contents
   * - micro-op
     - west to all tiles
     - 49
     - valid, 48-bit micro-op
   * - feed
     - west to one or all tiles
     - 275
     - valid, kind, tile, broadcast, beat, buffer, address, lane set, 256 data bits
   * - reduction
     - tiles to west
     - 144
     - valid, 128-bit accumulator, 14-bit wrap count, overflow
   * - Boys request
     - each tile to the server
     - 10 per tile
     - valid, grid index, landing buffer

Every tile requests its Boys row in the same cycle, because every tile executes the same ``SPLIT``. The server grants the requests one after another, three feed beats each, so the last of 14 rows lands 47 cycles after the first request. The sequencer therefore requests the next charge's rows while the current charge is evaluated, and each tile has two landing buffers used alternately. A lane-enable flag and a select flag exist for each landing buffer, that is, for each charge in flight. A micro-op names the buffer of its charge and uses that buffer's flags. The lane enable suppresses ``ACC`` in a tile that holds no pair or charge for the step. The select flag, set by ``SPLIT``, picks between the Taylor and the asymptotic form of the Boys function, because both are always evaluated. Accumulator clears and read-outs ignore the lane enable.

Tile
----

A tile is one lane. Every input except ``clk``, ``scan_en`` and ``test_mode`` is registered at its pin and every output comes from a register, so the tile's functional paths end at its boundary. ``scan_en`` and ``test_mode`` drive clock-gate test pins directly, because a registered copy would itself shift.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Size and function
   * - operand registers
     - 16 x 64 bits, the current primitive pair's values, written by pair words
   * - work registers
     - 48 x 64 bits, recurrence intermediates, the tile's charge and the evaluated Boys values
   * - constant table
     - 16 FP64 constants, read as micro-op sources
   * - Boys landing buffers
     - 2 x 12 x 64 bits, each filled by three 256-bit beats
   * - flags
     - lane enable and select, one of each per landing buffer
   * - FP64 multiplier and adder
     - four pipeline stages each, six cycles from issue to a readable result
   * - accumulator bank
     - 4 x (128-bit value, 14-bit wrap count, overflow flag), with a two-stage aligner

The accumulator update is one cycle by architecture, because back-to-back contributions may target the same accumulator. The aligner is pipelined ahead of it, so the loop holds only the select of one of four accumulators, the 128-bit add and the write-back. The wrap count is updated a cycle later from the add's signed overflow, outside the loop. The count travels with the accumulator to the reduction, so the cross-tile sum is exact and does not depend on how the work was split. Its 14 bits cover every permitted job. A contribution is below 2\ :sup:`127` in magnitude, so the count moves by one for every two contributions at most. A tile takes at most 14,592 contributions to one element in a job, because a job has up to 64 pairs, tiles 0 to 3 hold 19 of its 256 charges, and a nuclear-attraction element of a (d|d) job has up to 12 terms, each added by its own ``ACC`` (Schedules). That is at most 7,296 wraps of one sign, against the count's bounds of -8,192 and +8,191.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - load unit
     - accepts the load stream, writes the Boys tables, charge buffers and pair tables, and keeps each buffer's tag
   * - APB register file
     - job descriptor, window exponent, tags, multipole origin, status and interrupt, in the ``apb_clk`` domain
   * - crossing
     - start with the descriptor held stable, and status back, each by a request and acknowledge handshake
   * - job admission
     - holds a started job until its buffers carry the named tags and a result buffer is free
   * - sequencer
     - runs a job's passes, pairs and charges, issues the micro-ops, drives the feeds and read-outs
   * - Boys-table server
     - takes one request from each tile, grants them in tile order, reads the three tables in one cycle and returns three beats
   * - reduction
     - sums each element over the tiles exactly, rounds it once to FP64, writes the result buffer
   * - result unit
     - streams each job's results, two elements per beat
   * - spine registers
     - the west and midpoint registers of every bus

Memories
--------

All SRAMs are kit macros behind the wrappers ``oei_sram_256x256`` and ``oei_sram_256x64``. Every macro output is registered before further logic. The pair tables and charge buffers do not follow this rule yet: their outputs pass a 2:1 buffer select and the sequencer's feed select before its feed register. The path meets the clock in the routed top (run ``oei_top_final_4``), and the deviation is listed as open. The macros' views are typical only, so they are timed with a 10% derate, and figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 24 8 46

   * - Memory
     - Macro
     - Count
     - Content
   * - Boys tables
     - ``fakeram7_256x256``
     - 3
     - word ``g`` of table ``k`` holds orders ``4k`` to ``4k+3`` at ``T = g/8``
   * - charge buffers
     - ``fakeram7_256x256``
     - 2
     - one charge a word, 256 each
   * - pair tables
     - ``fakeram7_256x256``
     - 2
     - four words a primitive pair, 64 pairs each
   * - result buffers
     - ``fakeram_256x64``
     - 2
     - one FP64 element a word, used by alternate jobs

Clocks and resets
-----------------

``clk`` enters at the southeast corner. ``apb_clk`` serves only the APB register file and its half of the crossing. Clock gates (``oei_icg``) carry a test enable, and a reset forces every gate's enable on, so that gated registers see the reset.

Each reset input passes a two-flop synchronizer (``oei_rst_sync``) that clears asynchronously and releases synchronously, and then one plain register in its own domain. These synchronizer flops are the only ones with a reset pin and the only ones outside the scan chains. The registered reset clears the domain's control state synchronously, and it gates ``load_ready``, ``res_valid`` and ``apb_pready``. Those outputs therefore fall at the first clock edge after their reset is asserted and never change between edges, so that a neighbour that is not being reset sees a clean handshake. A beat that the load stream hands over at that edge belongs to a packet that the reset discards, and after the release the load unit drops beats up to the next ``load_first``. The core's registered reset reaches the tiles through the west and midpoint registers and the tile's input register. Registers that hold only data and are written before they are read have no reset.

The minimum reset length covers the synchronizer (two cycles of the domain's clock), the reset register, the three spine stages to the tiles, and the other domain's detection of the reset through its own synchronizer and handshake (three cycles of that clock). Each reset must therefore be held low for at least 64 cycles of ``clk`` and 4 cycles of ``apb_clk``, whichever is longer, with both clocks running. The outcomes of each reset alone and of both are given in Interface (Resets).

A reset of one domain alone isolates and clears its half of the crossing and makes the other half drop any transfer in flight, after the reference "Reset-Controller Half Properties" (its initiator and receiver phases). Each half steps through isolate, clear and post-clear to idle when it sees the other domain's reset through its synchronizer. Unlike that reference, the phases are not acknowledged back across the crossing. The minimum reset lengths above cover the other half's detection instead.

Scan
----

Every flop except the reset synchronizers is a scan flop. In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are high, and ``test_mode`` bypasses the reset synchronizers. The tile has eight chains, stitched by location after placement. At the top, chain ``k`` of each tile in a row continues into chain ``k`` of the next tile (chains 0 to 7 in the north row, 8 to 15 in the south row). The top's own flops form seven chains on ``clk`` and one on ``apb_clk``. No chain mixes clocks or ends on a synchronizer's first stage.

Sizing
------

The tile count is set from the tile's first placement, because area grows from the scan netlist to the placed design. The tile was synthesized with scan flops and clock gates at 31,422 cells and placed at 36,293 cells including 1,529 taps (34,764 without), a synthesis-to-placed factor of 1.155 (1.106 without taps). With the top's own logic then estimated at about 18,000 cells, the placed totals were:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tiles
     - Placed cells with taps
     - Without taps
   * - 12
     - 453,516
     - 435,168
   * - 14
     - 526,102
     - 504,696
   * - 16
     - 598,688
     - 574,224

Fourteen tiles came nearest the specification's 498,000 cells either way, so ``NUM_TILES`` was set to 14, seven in each row.

Both levels have since been laid out. The top's synthesis for run ``oei_top_final_8`` gives 26,438 cells, and its layout adds the spine's repeaters, hold buffers and taps. The placed cells of that run and of the tile of run ``oei_tile_final_8`` are given below by kind. Logic from synthesis counts every cell that keeps its synthesized name, and fill and decap cells are left out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed cells
     - Tile
     - Top
   * - logic from synthesis
     - 31,008
     - 25,824
   * - spine repeaters
     - 0
     - 10,344
   * - timing and design-repair buffers
     - 3,388
     - 11,185
   * - hold buffers
     - 1,938
     - 8,435
   * - clock cells
     - 544
     - 437
   * - port buffers
     - 335
     - 523
   * - ECO cells
     - 0
     - 30
   * - taps and end caps
     - 1,468
     - 8,712
   * - placed, with taps
     - 38,681
     - 65,490
   * - placed, without taps
     - 37,213
     - 56,778

The timing and design-repair row includes the gates that timing repair remapped and the tie cells of design repair. The design, 14 tiles and the top, holds 607,024 placed cells with taps and 577,760 without, 109,024 (21.9%) and 79,760 (16.0%) more than the specification's 498,000. Against the estimate of 526,102, the tiles add 33,432 cells and the top 47,490, because the top's estimate held its logic alone, at 18,000 cells against the 26,438 of its synthesis. On these figures twelve tiles would come nearer (about 529,700 with taps and 503,300 without, with the top unchanged). ``NUM_TILES`` stays 14, the count set after the tile's first synthesis and placement and within the counts that two equal rows allow (12, 14 or 16), because the design is neither padded nor cut to meet a cell count.

The throughput target scales with the count, to 13.125 micro-ops per cycle. With 14 tiles, 256 charges fill 18 steps and leave four charges for a nineteenth, so 3.8% of the lane slots of a (d|d) nuclear-attraction job are idle by the charge split alone.

The tile's core is sized for 58% utilization of the routed design (6,545 um2 of cells after the first routing), 11,297 um2. The top's west region must hold the SRAM field, 203.5 um with its channel, and it grows by 8 um for every micron by which the tile is taller than wide and shrinks by 7 um for every micron of tile width (Floorplan). The core is therefore 2,117 sites by 366 rows (114.318 x 98.82 um), an outline of about 118.6 x 103.1 um and an aspect of 1.15, with the pins on the long south edge.

Clock tree and power
--------------------

A buffered trunk runs from the southeast corner to the spine, west along it to a root halfway to the west region, and from the root west and back east, with a tap for each tile column, one for the midpoint stage and one for the control region and SRAMs. The farthest sinks at the west end lie about 920 um of wire from the clock port. Repeated M6 wire costs about 0.39 ps/um at the slow corner, so the west sinks see about 510 to 535 ps. Every flop is therefore balanced to one target latency of about 520 ps at SS, against the specification's 595 ps and a skew of at most 100 ps. The tile's own insertion delay is at most 170 ps, and the top delivers ``clk`` to each tile's clock pin early by that delay, read from the tile's timing model. Hold at the SRAM inputs is met by clocking the macros slightly early within the skew limit.

The static IR-drop limit of 3% per rail is shared as 1% inside the tile and 2% in the top's grid, because the drops add. The tile's grid ends in M6 straps, which are its supply pins. The top joins them from M7 and carries power on an M8 and M9 mesh (Floorplan).

RTL freeze
----------

The RTL is frozen at commit 129989a. The runs that followed it (routing of both levels, flat timing, scan shift, coverage of 99.85% of lines and 99.86% of branches, and the mutants of sign-off's draw) called for no further RTL change. A later change needs a reason from a report, a review finding or a failing test, and is recorded with it.

Floorplan
=========

The top ``oei_top`` is a rectangle four times as wide as it is high. Its fourteen tiles stand in two rows of seven, tiles 0 to 6 in the north row and tiles 7 to 13 in the south row, each from west to east. A horizontal spine runs between the rows for the whole width of the die. The nine SRAM macros fill the west end in a north and a south row, level with the tile rows, and the control logic sits in the spine between them. North tiles are placed R0 and south tiles MX, so the pin edge of every tile faces the spine.

The layout scripts derive every position from the tile's abstract and the figures below, and they take the number of columns from the netlist (half its ``oei_tile`` instances), so a new tile outline or tile count moves the die without a change to the scripts.

Outline
-------

With ``n`` tile columns, a tile outline of width ``w`` and height ``h``, a spine of height ``S``, a margin ``e`` from the die edge to the tiles and macros and a channel ``c`` between tile columns, the die measures

.. math::

   H = 2h + S + 2e, \qquad W = 4H

and the tile array leaves a west region of width

.. math::

   W - e - nw - (n - 1)c = 8h + 4S + 7e - nw - (n - 1)c.

With seven columns every micron of tile height adds 8 um to the west region and every micron of tile width takes 7 um from it. Positions in x are multiples of 0.432 um (eight sites and nine M5 tracks) and positions in y of macros and the spine are multiples of 2.16 um (eight rows and 45 M4 tracks). The die height is rounded up to the same 2.16 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Note
   * - die
     - 1071.36 x 267.84 um
     - 0.287 mm2
   * - tile outline
     - 118.638 x 103.14 um
     - see Tile outline
   * - spine
     - 56.16 um
     - y from 105.84 to 162.00 um
   * - edge margin
     - 2.16 um
     - also the core margin, so no rows lie beside the die edge
   * - tile channel
     - 5.184 um
     - column pitch 123.984 um
   * - tile array
     - x from 206.496 to 1069.038 um
     - seven columns
   * - west region
     - 206.496 um
     - holds the SRAM field, which ends at 198.274 um

Tile outline
------------

The SRAM field with its channels needs 198.27 um of the west region and a plain channel of 5.18 um before the first tile column, 203.46 um in all. With seven columns a square tile of the same area would leave over 300 um, because the array is a column shorter while the die stays four times its height. A flatter, wider tile takes up that slack, since each micron of width takes 7 um from the west region and each micron of height less takes another 8 um. The tile's core is 2,117 sites by 366 rows (114.318 x 98.82 um), which with its core margin of 2.16 um gives the outline of 118.638 x 103.14 um used throughout this page, an aspect of 1.15 with the pins on the long south edge. The die height then rounds up from 266.76 to 267.84 um, so the west region is 206.50 um and leaves 8.2 um between the SRAM field and the first tile column. A macro row is as high as a tile row, which requires a tile height of at least 84 um.

Spine
-----

The spine's height is set by the wires that run along it just west of the midpoint stage. Every bus to the tiles passes the west register and the midpoint register, so west of the midpoint it runs twice, once from the west register to the midpoint and once back from the midpoint to the west tile columns. The read-out of the west tiles is merged along each row before it reaches the midpoint.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Wires
     - Count
   * - micro-op (49), feed (274) and core reset (1), west register to midpoint
     - 324
   * - the same, midpoint to the west tile columns
     - 324
   * - read-out of the west tiles, one merged bus of 144 for each row
     - 288
   * - read-out, midpoint to the reduction
     - 144
   * - Boys requests of the six tiles east of the midpoint column, 10 each
     - 60
   * - scan chains from tile to tile, eight for each row
     - 16
   * - total
     - 1,156

Three horizontal layers carry them. M2 has 7.5 tracks in each 0.27 um row, of which the two rails take two, which leaves 20.4 tracks per micron of spine height. M4 gives 20.8 and M6 gives 14.5 after the grid's M6 straps, 55.7 tracks per micron in all. The spine's own registers and repeaters, pin access at the tile edges and the clock trunk are allowed 60% of these, so the wires along the spine get 22.3 tracks per micron and need 51.8 um. The spine is 56.16 um (208 rows), above the specification's floor of 45 um.

Channels
--------

No signal crosses a tile channel, because every tile pin faces the spine and the scan chains pass from tile to tile inside the spine. The channel is therefore as narrow as the grid allows. At 5.184 um it is below twice the row halo of 2.7 um, so no row, tap or cell is left in it.

A pair of 256x256 macros stands mirrored about a common channel that faces both pin edges and opens onto the spine. At its mouth the channel carries both macros' read data (512), the write data that all seven 256x256 macros share (256), two addresses (16), two chip and write enables (4) and the clock, 789 wires. The vertical layers M3, M5 and M7 give 27.8, 17.6 and 13.9 tracks per micron after the grid's M5 and M7 straps, 59.2 in all. At half of these the wires need 26.7 um. The field uses the 29.39 um that the west region leaves, which also holds rows for the registers at the macro outputs. The backs of two pairs stand 4.33 um apart, below twice the row halo.

SRAM field
----------

Macros are assigned to slots by the name of their generate block (``g_boys_table``, ``g_charge_buffer``, ``g_pair_table``, ``g_result_buffer``), in index order. North macros touch the top core edge and south macros the bottom core edge, so the space between a macro row and the spine holds control logic. The two result buffers stack in one slot, 0.48 um apart, because their edge supply bars on M4 would otherwise be too close.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 14 38

   * - Slot
     - x (um)
     - y (um)
     - Orient
     - Macro
   * - north 0
     - 2.160
     - 194.64
     - MY
     - Boys table 0
   * - north 1
     - 64.800
     - 194.64
     - R0
     - Boys table 1
   * - north 2
     - 102.384
     - 194.64
     - MY
     - Boys table 2
   * - north 3
     - 165.024
     - 194.64
     - R0
     - pair table 0
   * - south 0
     - 2.160
     - 2.16
     - MY
     - charge buffer 0
   * - south 1
     - 64.800
     - 2.16
     - R0
     - charge buffer 1
   * - south 2
     - 102.384
     - 2.16
     - MY
     - pair table 1
   * - south 3
     - 165.024
     - 2.16 and 44.64
     - R0
     - result buffers 0 and 1

The Boys tables share the north row next to the server, and the charge buffers and pair tables sit at the east end of the field, nearest the west register that their feed beats enter.

Placement regions
-----------------

Rows exist only in the spine, in the SRAM pair channels and beside the macro rows, because the row halo of 2.7 um by 1.08 um removes them from the tile channels and from between the macros. Taps are placed every 25 um, and row pieces shorter than 14 um are dropped. Two regions hold the spine stages, found by their instance names.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Region
     - Box
     - Members
   * - ``spine_mid``
     - 43.2 um of the spine, centred on the middle of the tile array
     - registers and clock gates of ``u_spine_mid``
   * - ``spine_west``
     - the first 32.4 um of the spine east of the SRAM field
     - registers and clock gates of ``u_spine_west``

Only registers and clock gates are held. Synthesis flattens the design, so a gate carries no unit name, and the inverter behind each register's inverted output (the kit's scan flop has only ``QN``) must stay free to sit beside its register. The control logic is not fenced. The placer gathers it between the SRAM pins, the west edge pins and the west spine stage, mostly in the west region and the first 80 um of the spine. Buffers that repairs insert inside a region join it before each legalization, because the legalizer otherwise pushes them out of the region.

An earlier floorplan fenced every other cell into the west region. Each spine register's output inverter was then held there too, so every bus ran from the midpoint back to the west region and out again, and the fenced registers piled up against the fence's east edge with their logic spread into the spine. Both placements are recorded in the run records (``oei_top_place_2`` and ``oei_top_place_4``).

Pins
----

All ports except ``clk`` leave the west edge between the two macro rows, from 87.72 um to 180.60 um, so that they enter the control logic directly. They are grouped by interface in the order of the data flow, from north to south, and each group takes a stretch of the edge in proportion to its pin count. Pins are placed on M4 at least two tracks apart, and on M6 where M4 runs out of room. The stretches are the placer's regions; in run ``oei_top_final_8`` every pin went on M4, between y = 91.79 and 159.56 um, with the groups in this order.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 22

   * - Group
     - Ports
     - Pins
     - y (um)
   * - load
     - ``load_valid``, ``load_ready``, ``load_first``, ``load_last``, ``load_data``
     - 260
     - 134.69 to 180.60
   * - reset
     - ``rst_n``, ``apb_rst_n``
     - 2
     - 134.34 to 134.69
   * - APB
     - ``apb_clk`` and the ``apb_*`` ports
     - 83
     - 119.68 to 134.34
   * - result
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``
     - 131
     - 96.55 to 119.68
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 50
     - 87.72 to 96.55

``clk`` enters at the southeast corner, on M7 at x = 1070.22 um on the south edge, inside the edge margin.

Power grid
----------

The tile's grid ends in M6 straps, which are its supply pins. The top joins them from M7 and carries power up to a mesh of M8 and M9, which hold no signal wires. The SRAMs' supply pins are M4 bars across each macro, which the macro grid crosses with M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - 0.018
     - 0.27
     - rails along the rows
   * - M5
     - 0.12
     - 2.16
     - rows and SRAMs
   * - M6
     - 0.288
     - 10.8
     - spine, west region and over the SRAMs
   * - M7
     - 0.544
     - 10.8
     - spine and west region
   * - M7
     - 0.544
     - 5.4
     - over the tiles, on the tiles' M6 straps
   * - M8
     - 2.0
     - 12.5
     - whole die
   * - M9
     - 2.0
     - 25.0
     - whole die, VDD centred at x = 14.66 + 25k um and VSS 12.5 um further east

The pitch is that of one net, with VDD and VSS straps alternating at half of it. Vias between M6 and M7 use a cut pitch of 0.078 um and vias between M8 and M9 a cut pitch of 0.114 um, because the default arrays break the kit's V6 and V8 spacing. The platform gives M8 and M9 no resistance, so the drop analysis sets them to 8.4e-3 and 8.9e-3 kohm/um.

The die is fed through bumps on M9, on a 50 um grid for each rail. VDD bumps stand at (12.5 + 50i, 12.5 + 50j) um and VSS bumps at (50 + 50i, 37.5 + 50j) um, and each 16 um pad covers an M9 strap of its own net (VDD straps are centred at 14.66 + 25k um and VSS straps at 27.16 + 25k um). The specification splits the static drop as 1% inside the tile and 2% in the top's grid. The drop analysis takes the macro budgets of the specification (4.0 mW for each fakeram7_256x256, 1.2 mW for each fakeram_256x64) and 25 mW for each tile until the tile's own power figure replaces it, at 0.7 V.

Clock trunk
-----------

``clk`` enters at the southeast corner and runs north through the edge margin to the trunk's feed, 4 um inside the east end of the spine at its middle height. The feed runs west along the spine's middle line to a root halfway from there to the middle of the west region (x = 584.2 um). From the root one branch runs west to the middle of the west region (x = 103.2 um) and one back east to the east end, eight rows north of the feed. Each branch has five stages of 96.2 um and the feed six, each an INVx13 SLVT, so the trunk has 16 stages and 11 lie between the clock pin and either end. No tap is then more than half the run from the root. A single trunk from the east end to the west region, as routed before, left the west tiles 89 ps after the east ones at FF, because the trunk's wire delay changes far less between the corners than the pad cells that balance the east taps against it (run ``oei_top_final_7``).

The trunk nets reach no register, so the router keeps them on M6 and M7, at the default width and twice the default spacing (0.072 um). A trunk of 0.16 um width was routed before. Sign-off's extraction prices every wire at the one width that the kit's extraction rules list for its layer, so it read that trunk at five times the resistance per micron that the router gave it, and the tree had been balanced on figures that sign-off did not see.

Taps and drivers hang on the branch stage nearer the root than them, so that no branch runs back toward the root along the trunk. The feed carries no tap. A tap on an odd number of inverters is an INVx13 and one on an even number a BUFx16f, so every tap drives the true clock.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Tap
     - Place
     - Sinks
   * - ``tile0`` to ``tile6``
     - in the spine, centred on the tile column
     - the clock pins of the column's two tiles, driven directly
   * - ``col0`` to ``col6``
     - beside the tile tap
     - the top's registers between the column's channel midlines
   * - ``mid``
     - centred on the ``spine_mid`` region
     - the registers in that region
   * - ``west`` taps, named by column and row
     - at the mean place of their sinks, fed by one of four inverting column drivers on the trunk's line
     - the registers of one cell of a 4 x 6 grid over the west region, for each cell that holds any (eleven in run ``oei_top_final_8``)
   * - ``gate0`` to ``gate8``
     - at the mean place of the gated registers
     - one clock gate, swapped for ``ICGx3_ASAP7_75t_SL`` before the tree, whose own tree is built below it
   * - ``sram0`` to ``sram8``
     - 4 um beside the macro's clock pin
     - that macro alone

Tiles get taps of their own, because a tile's pin must be early by the tile's insertion delay, and a tree that balanced a tile pin against registers would delay the registers by that much. The tree builder grows a tree under each register tap and under each clock gate's output, and leaves the trunk, the tile taps and the SRAM taps as they stand. The netlist's ``ICGx1_ASAP7_75t_L`` gates drove trees three levels deep, 80 to 126 ps below the gate, and the stronger gate of the same function takes one level off.

Every flop is balanced to one latency. The taps' latencies are read from a global route, because the trunk's layers and width are not in the placement estimate. At a tile's clock pin the tile's own insertion delay counts, read from the max_clock_tree_path arc of its slow view at a slew of 30 ps (175.5 ps in run ``oei_top_final_8``). The estimate reads each register tree about 20 ps slower than extraction does, and a tile pin, which hangs on its tap directly, only about 5 ps slower, so a tile is counted 12 ps later than its estimate (``clock_tile_estimate_lead``). A tap that arrives early gets coarse pads (BUFx4, LVT) beside it, each round filling 60% of its gap to the latest tap, with each pad counted 20% slower than its measured delay. When a round adds no coarse pad, fine pads (BUFx2, SLVT, counted at 18 ps with the same margin) fill each gap with the whole pads that fit. A fine pad is never rounded up, because a tap that overshoots becomes the latest tap and every other tap then follows it. An SRAM tap is balanced to 40 ps ahead of the latest tap, so that each macro is clocked early enough to meet its 50 ps hold without delay cells and within the skew limit. The tree stage's setup repair may hang registers on clock buffers of its own for useful skew, and the stage takes such buffers out again, because the latency limit leaves no room for them.

The figures below are from flat timing of the routed top after its ECO stage (run ``oei_top_final_8``) on extracted parasitics, with the tiles' flops reached through their own trees. At SS the earliest flops are the SRAMs and the latest those of tiles 4 and 11. At FF the earliest are tiles 3 and 10, next to the root, and the latest the west taps of the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock ``clk``, all flops of both levels
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - SS
     - 528.4
     - 586.8
     - 58.4
   * - FF
     - 374.0
     - 452.1
     - 78.1

The tree stage's estimate put the register and tile taps of the same layout at 586 to 607 ps. With the single trunk (run ``oei_top_final_7``) flat timing read 482.1 to 580.4 ps at SS and 318.6 to 443.9 ps at FF, a skew of 98.2 and 125.3 ps.

Scan
----

The top's own flops become scan flops (SDFH) right after the floorplan, before the regions take their members, and each keeps its name. After global placement they are stitched by location into chains 16 to 22 on ``clk`` and chain 23 on ``apb_clk``, the clock of each flop being traced back through clock gates and buffers to its port. The flops of one clock are cut from a west-to-east order into strips of equal length. A strip wider than high runs out along its south half and back along its north half, and a narrower one up its west half and down its east half, so that every chain returns to the test pins at the west edge. A chain never ends on a synchronizer's first stage (``*u_sync.meta*``): such a flop is moved ahead of the last one. The reset synchronizers have an asynchronous reset and no scan twin, so they stay out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops each
     - Path
   * - 0 to 7 and 8 to 15
     - 7,791 to 7,798
     - through the seven tiles of the north and south row
   * - 16 to 22
     - 782
     - the top's flops on ``clk``
   * - 23
     - 280
     - the top's flops on ``apb_clk``

The SDFH has only an inverted output, so a chain inverts once for every flop. A shift simulation of the routed netlists traces each chain through buffers, inverters and the tiles to find its length and polarity, and then checks that a pattern comes out of ``scan_out`` after exactly that many edges, with ``scan_en`` and ``test_mode`` high. ``scan_en`` is buffered by the repair after placement, with at most 38 loads on a net but up to 23 buffers deep.

Routing
-------

Signals use M2 to M7, and the clock trunk M6 and M7. Global routing keeps the whole capacity of every layer, because with any reserve the edges of the two spine register regions overflowed, where every bus between the west region and the tile columns leaves the region's registers. Antennas are repaired on the global route with a ratio margin of 30, before any detailed wire exists, so that each diode is routed with its net.

Timing across the hierarchy
---------------------------

The top is timed flat, with each tile as its routed netlist under its own parasitics, in one session for each corner and mode. The report gives, for every tile instance, the worst setup slack of the accumulator loop (the 128-bit add from ``u_acc_bank.acc`` back to itself), the insertion delay and skew of the flops of every tile and of the top, and the worst setup and hold over the design. The run fails on a missing section or a figure that cannot be read, and ``make top-flat-timing`` judges each report against the specification: every loop slack must be positive, ``clk`` must reach every flop within 595 ps, each clock's skew over all of its flops must be within 100 ps at both corners, the worst setup and hold must not be negative, and every net must carry parasitics. The tile's own clock insertion makes the top's ``clk`` arrive at a tile's pin early by about 175 ps, and the skew between a tile and the top's flops is visible only in this view.

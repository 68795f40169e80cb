Placed cells by kind
====================

The design is 14 instances of ``oei_tile`` and the top's own cells, with nine SRAM macros. These counts are taken from the layout of run ``oei_top_final_8`` and the tile of run ``oei_tile_final_8`` (``final.def`` of each level), with the synthesized netlists of both levels, at commit e2f54d6 with the record scripts as committed. They are written by ``make records`` (``scripts/records_cells.py``) to ``build/records/cells.txt``. The folders are set by ``RECORDS_TOP``, ``RECORDS_TILE`` and ``RECORDS_SYNTH``.

A cell that keeps its synthesized name counts as logic from synthesis, and a scan flop keeps the name of the flop it replaced. Every other cell is sorted by the name that its layout step gives it. Spine repeaters are the design-repair buffers (``load_slew``, ``max_length``) that stand in the spine between the two tile rows and carry a bus between a spine stage register (``u_spine_west``, ``u_spine_mid``) and the tiles. The remaining design-repair buffers, the timing buffers (``rebuffer``), the gates that timing repair remapped (``remap``) and the tie cells that design repair gives each load are counted as timing and design repair. The clock cells are the clock gates, the tree builder's buffers (``clkbuf``), and the top's trunk (``clk_trunk``, ``clk_west``), taps (``clk_tap``) and pad buffers (``clk_pad``). The ECO cells are the test-enable buffers (``eco_enable``) and the slew buffers of the top's ECO stage. Fill and decap cells are counted but left out of every total. A cell of no known kind fails the script.

.. list-table::
   :header-rows: 1

   * - Kind
     - Tile
     - Top
   * - flops from synthesis (scan flops)
     - 8,907
     - 5,758
   * - other logic from synthesis
     - 22,101
     - 20,066
   * - spine repeaters
     - 0
     - 10,344
   * - timing buffers
     - 2,896
     - 5,983
   * - design-repair buffers
     - 4
     - 4,425
   * - remapped gates
     - 293
     - 715
   * - tie cells
     - 195
     - 62
   * - hold buffers
     - 1,938
     - 8,435
   * - clock gates
     - 65
     - 9
   * - clock tree buffers
     - 479
     - 222
   * - clock trunk, taps and pads
     - 0
     - 20, 40 and 146
   * - port buffers
     - 335
     - 523
   * - ECO cells (test enable, slew)
     - 0
     - 6 and 24
   * - taps
     - 736
     - 4,862
   * - end caps
     - 732
     - 3,850
   * - placed, with taps
     - 38,681
     - 65,490
   * - placed, without taps
     - 37,213
     - 56,778
   * - fill and decap, not counted
     - 44,664
     - 260,538
   * - after synthesis
     - 31,422
     - 26,438

Of the synthesized cells, 31,073 of the tile's and 25,833 of the top's are placed under their own names. The others (349 and 605) were removed by the repairs or replaced by remapped gates and per-load tie cells. From synthesis to placement the tile grows by a factor of 1.231 with taps (1.184 without) and the top by 2.477 (2.148 without).

Design total
------------

.. list-table::
   :header-rows: 1

   * - Cells
     - 14 tiles and the top
     - Against 498,000
   * - placed, with taps
     - 14 x 38,681 + 65,490 = 607,024
     - +109,024 (+21.9%)
   * - placed, without taps
     - 14 x 37,213 + 56,778 = 577,760
     - +79,760 (+16.0%)
   * - after synthesis
     - 14 x 31,422 + 26,438 = 466,346
     - -31,654 (-6.4%)

The SRAM macros and the tile instances are not counted as cells.

The Sizing section of the specification expected 526,102 placed cells with taps (504,696 without), from the tile's first placement and about 18,000 cells of top logic. The tile has grown by 2,388 cells since then, close to the 2,417 hold and clock tree buffers (1,938 and 479) that the steps after placement add. The top has grown far more. Its synthesis gives 26,438 cells, and the layout adds 10,344 spine repeaters, 8,435 hold buffers and 8,712 taps and end caps, which the estimate did not hold.

What was not checked
--------------------

A spine repeater is recognized by its place and its connection, not by a name of its own, so a design-repair buffer on a spine bus that stands outside the spine counts as a design-repair buffer. The counts are read from the DEF alone. The tile's total with fill (83,345) equals that of the router's final cell report, but the top's layout writes no final cell report, and its counts were not compared with one.

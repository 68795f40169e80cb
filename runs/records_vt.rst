Threshold flavours of the placed cells
======================================

The kit's cells come in three threshold flavours, named by the suffix of the cell (``_ASAP7_75t_L``, ``_R`` and ``_SL``). SLVT is limited to 28% of the cells of the tile and of the top. These figures are taken from the layout of run ``oei_top_final_8`` and the tile of run ``oei_tile_final_8`` (``final.def`` of each level), at commit e2f54d6 with the record scripts as committed. ``make records`` runs ``scripts/records_vt.py``, which writes them to ``build/records/vt.txt`` and fails when either level is over the limit. A cell with no known flavour fails it too.

The share is measured by count, because the limit is stated as a share of cells, and because it is the count that ``make signoff`` checks (``scripts/vt_share.py``). Fill, decap, taps and end caps are left out, as in that check. The taps are LVT in the top and RVT in the tile, so counting them would only lower the SLVT share. Areas come from the kit's LEF views and are given for comparison.

.. list-table::
   :header-rows: 1

   * - Level
     - LVT
     - RVT
     - SLVT
     - Cells
     - SLVT by count
     - SLVT by area
   * - tile (one instance)
     - 2,051
     - 34,054
     - 1,108
     - 37,213
     - 3.0%
     - 2.7%
   * - top, own cells
     - 10,009
     - 39,028
     - 7,741
     - 56,778
     - 13.6%
     - 14.1%
   * - design (14 tiles and the top)
     - 38,723
     - 515,784
     - 23,253
     - 577,760
     - 4.0%
     - 3.6%

Both levels are within the limit. The tile's largest SLVT group is its clock tree (479 buffers and 45 of its 65 gates), which is SLVT to keep the tile's insertion delay near the top's budget. Of the other 584, 333 are logic from synthesis and 199 are timing buffers. In the top the SLVT share fell from 20.5% on the layout of run ``oei_top_final_7`` to 13.6% here, with the same netlist and the same repair settings before the clock tree. There, 4,951 of the 11,488 SLVT cells were spine repeaters and design-repair buffers, 4,624 logic from synthesis and 1,124 timing buffers; that split was not taken again on this layout.

.. list-table::
   :header-rows: 1

   * - Area, um2
     - LVT
     - RVT
     - SLVT
   * - tile
     - 217.5
     - 6,194.2
     - 180.4
   * - top
     - 1,268.6
     - 5,111.8
     - 1,046.5

What was not checked
--------------------

Leakage itself was not computed. The limit stands for the product's leakage budget, and a share by leakage would weight SLVT cells more heavily than either count or area.

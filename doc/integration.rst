Integration notes
=================

Spirula-OEI is delivered as one hardened top level, ``oei_top``, that contains its fourteen tiles and nine SRAM macros. The chip places four copies beside the two-electron engines, with the NoC router and the management block as neighbours on the west side.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Built by
   * - GDS of the tile and the top
     - ``make tile-gds`` and ``make top-gds``, merged from the routed DEF with the kit's cell GDS
   * - LEF abstract of the tile
     - ``make tile-views``
   * - Liberty of the tile at SS, TT and FF
     - ``make tile-views``, each corner written in a session of its own from constraints without a driving cell
   * - netlists, SPEF, SDC
     - ``make tile-views`` and the top's final stage
   * - reference model
     - ``model/`` (Python 3.11 with NumPy)

Port budgets
------------

The budgets count from the mean arrival of the port's clock at the registers behind the port. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Clock
   * - ``load_*``, both directions
     - 450 ps
     - ``clk``
   * - ``res_*``, both directions
     - 500 ps
     - ``clk``
   * - ``apb_*``
     - 4 ns
     - ``apb_clk``
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 40% of the period
     - ``clk``, chain 23 on ``apb_clk``

``rst_n`` and ``apb_rst_n`` are asynchronous. Their assertion is bounded to one cycle of their clock after the budget, and their release is synchronized inside the block.

Clocks
------

``clk`` must enter at the southeast corner, where the chip's clock spine drops. The block's tree delivers it to every flop, including the tiles' flops, at one insertion delay within the specification's 595 ps, so that the four engines can share one spine tap with the neighbouring engines. ``apb_clk`` comes from the management processor and has no phase relation to ``clk``. Both clocks must run while either reset is asserted (Interface, Resets).

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on an M8 and M9 mesh. The static drop inside the block was analysed with feed points at assumed bump positions on M9, ``VDD`` at (12.5 + 50i, 12.5 + 50j) um and ``VSS`` at (50 + 50i, 37.5 + 50j) um from the block's origin, with the specification's macro powers of 4.0 mW for each 256x256 macro and 1.2 mW for each 256x64 macro. Sign-off read a worst drop of 1.29% (9.0 mV) on the final layout (runs ``oei_top_signoff_2`` and, after the ECO stage, ``oei_top_signoff_3``). The chip's bump map must place a pad over each of these points, or the drop must be analysed again. Sign-off feeds each rail at three points, 6 um apart, on the M9 strap of its net that each 16 um pad covers (VDD straps centred at 14.66 + 25k um, VSS straps at 27.16 + 25k um), which ``scripts/bump_sources.py`` writes into ``signoff/oei_top.bumps.toml`` from the same figures. The specification's 3% per rail is shared as 1% inside the tile and 2% in the top's grid.

Test
----

Scan shift runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` high. The 24 chains are listed in Interface. ``test_mode`` bypasses the reset synchronizers, so the chip's test controller drives both resets directly during shift.

Tiles' workload power in the top's drop analysis (run oei_top_ir_1)
===================================================================

``signoff run signoff/oei_top.toml --only power,ir --out build/signoff/oei_top_ir_r42 -j 4`` on the layout of run ``oei_top_final_9``, with the top's configuration as committed with this record (the work tree on 6051db5). Power took 299 s and the drop analysis 959 s; both pass.

Change
------

The top's sign-off configuration gives each tile 9.23 mW as its macro power (``power.macro_mw.oei_tile``). That is the largest tile in the power record of layout run ``oei_top_final_8`` (9.216 to 9.229 mW, each tile simulated in place on the top's workload at TT), against the 5.11 mW of the tile's own whole run on the tile's bench, which sign-off took before. ``signoff validate`` accepts the key.

Power rises from 135.1 mW in ``oei_top_signoff_5`` to 192.7 mW, of which 182.7 mW is in macros: the fourteen tiles at 9.23 mW and the SRAMs at their Liberty power and budgets. The top's own cells are unchanged (leakage 1.373 mW).

Reading sign-off's drop files
-----------------------------

``make records-ir RECORDS_SIGNOFF=build/signoff/oei_top_ir_r42 RECORDS_IR_RUN=oei_top_ir_1`` runs ``scripts/records_ir.py`` on the ir step's per-pin voltage files (``VDD.voltage.csv``, ``VSS.voltage.csv``) and per-segment current files (``VDD.current.csv``, ``VSS.current.csv``), with ``final.def`` for the tiles' places and the tile's LEF for its outline. The tile's supply pins are straps on M6, and the top reaches them from its M7 straps, so each tile's current is the sum over the M6-M7 vias inside its outline. The script fails when a file, a header or a tile's terminal is missing, when a line cannot be read, and when a tile's vias carry less than 0.9 or more than 1.33 times the current that its power gives (the vias also carry some of the top's own current along the tile's straps). ``make records-ir-test`` sees it fail on a voltage file without ``g_tile[5]``'s terminal and on current files without the M6-M7 vias.

- Every tile draws its power through the top's grid: 13.33 to 14.39 mA on VDD and 13.51 to 13.73 mA on VSS through its pin vias, against the 13.19 mA that 9.23 mW gives at 0.7 V. Over the fourteen tiles that is 190.5 mA of 184.6 mA on VDD.
- On the earlier run ``oei_top_signoff_5`` the same script reads 7.39 to 8.51 mA a tile, against the 7.31 mA of 5.11 mW, so that run drew the tiles' current too.
- The worst drop lies at the SRAM macros at the west end: 9.009 mV (1.287%) on VSS at ``g_charge_buffer[0].u_sram.u_macro``, and 5.797 mV (0.828%) on VDD at ``g_result_buffer[1].u_sram.u_macro``. These are away from the tiles, whose current leaves the figure where it was; that is why sign-off's figure stayed at 1.29% when its power came to include the tiles, and why it stays there now.
- At the tiles the drop nearly doubles with their power: 3.51 to 5.17 mV on VDD and 3.20 to 4.38 mV on VSS, against 1.98 to 2.88 and 1.77 to 2.43 mV in ``oei_top_signoff_5``. On VDD every second tile along each row (``g_tile[1]``, ``[3]``, ``[5]``, ``[8]``, ``[10]``, ``[12]``) reads about 1.3 mV more than its neighbours.

.. list-table::
   :header-rows: 1

   * - Tile
     - VDD drop, mV
     - VDD pin vias, mA
     - VSS drop, mV
     - VSS pin vias, mA
   * - ``g_tile[0].u_tile``
     - 3.505 (0.501%)
     - 14.387
     - 3.921 (0.560%)
     - 13.688
   * - ``g_tile[1].u_tile``
     - 4.901 (0.700%)
     - 13.341
     - 3.765 (0.538%)
     - 13.576
   * - ``g_tile[2].u_tile``
     - 3.544 (0.506%)
     - 13.601
     - 3.665 (0.524%)
     - 13.734
   * - ``g_tile[3].u_tile``
     - 4.904 (0.701%)
     - 13.354
     - 3.933 (0.562%)
     - 13.582
   * - ``g_tile[4].u_tile``
     - 3.585 (0.512%)
     - 13.607
     - 3.428 (0.490%)
     - 13.581
   * - ``g_tile[5].u_tile``
     - 4.851 (0.693%)
     - 13.330
     - 4.061 (0.580%)
     - 13.521
   * - ``g_tile[6].u_tile``
     - 3.712 (0.530%)
     - 13.538
     - 3.196 (0.457%)
     - 13.513
   * - ``g_tile[7].u_tile``
     - 3.545 (0.506%)
     - 14.240
     - 4.212 (0.602%)
     - 13.688
   * - ``g_tile[8].u_tile``
     - 5.172 (0.739%)
     - 13.374
     - 4.047 (0.578%)
     - 13.564
   * - ``g_tile[9].u_tile``
     - 3.631 (0.519%)
     - 13.667
     - 3.939 (0.563%)
     - 13.711
   * - ``g_tile[10].u_tile``
     - 5.172 (0.739%)
     - 13.386
     - 4.230 (0.604%)
     - 13.571
   * - ``g_tile[11].u_tile``
     - 3.682 (0.526%)
     - 13.704
     - 3.685 (0.526%)
     - 13.578
   * - ``g_tile[12].u_tile``
     - 5.124 (0.732%)
     - 13.362
     - 4.381 (0.626%)
     - 13.526
   * - ``g_tile[13].u_tile``
     - 3.828 (0.547%)
     - 13.640
     - 3.441 (0.492%)
     - 13.512

The drop at a tile is the one that sign-off's voltage file gives for the tile's terminal. The tile's own drop, 0.27% in ``oei_tile_signoff_3``, comes on top, so the worst tile sees 0.74% + 0.27% = 1.01% on VDD, within the 3% that the specification allows in all.

Since sign-off's analysis draws the tiles' current through the top's grid, the project's own drop check of the routed top (``make top-ir-final``) is removed. The check of the grid stage (``make top-ir``), which sizes the grid before placement with each tile at its 25 mW budget, stays, with ``make top-ir-test``, which must fail at a 0.5% limit.

The whole run ``oei_top_signoff_6`` of release 1.1 (commit a8c5eca, clean build) gives the same figures: ``scripts/records_ir.py`` on its ir folder writes a record identical to this one, line for line, but for the run's name.

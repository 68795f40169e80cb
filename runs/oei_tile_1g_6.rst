1 GHz tile (run oei_tile_1g_6)
==============================

``make GRADE=1g tile-views tile-gds`` at 12 threads, from the tile's RTL as released, with the released floorplan, pins, grid and flow scripts and the grade's settings in ``flow/grade_1g.tcl``. The core clock is 1.000 ns, against 1.111 ns at the released grade. The layout is ``build/oei_tile_1g`` and its views are committed in ``views/oei_tile_1g/`` (a011ec1). Sign-off of this layout is ``oei_tile_1g_signoff_2``.

The grade's means, in the order the plan gives them:

- Combinational cells are LVT in synthesis and in every layout stage (RVT combinational cells are barred), and SLVT where synthesis or a repair needs the speed. Flops keep the flavour that synthesis chose: RVT except 216 of 8,907, of which 128 are the ``red_data`` output registers, that is the port paths.
- Setup repair changes a cell's flavour before its size (``repair_timing -sequence vt_swap`` ahead of the full repair, at the tree and global-route stages).
- Hold repair alone may take RVT buffers and the kit's hold cells (``HB1xp67`` to ``HB4xp67``, RVT), which give more delay for their area than LVT buffers.
- Every pin stands where the released tile's floorplan has it (``pin_reference``), so the grade's abstract is the released tile's ``oei_tile.lef``, byte for byte.
- No stage is added, no useful skew is used, and the constraints are the released ones with the period at 1000 ps.

Attempts
--------

Each row is a whole build from synthesis to the final stage. Figures are the final stage's at SS (setup) and FF (hold), with the tile alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold
     - Cells (um2, share of the 11,297 um2 core)
   * - ``oei_tile_1g_1``
     - LVT barred nowhere in layout. Timing-driven placement swapped LVT cells back to RVT, so the layout came out 86% RVT
     - +46.2, +8.2 ps
     - 6,719 (59.5%)
   * - ``oei_tile_1g_2``
     - RVT combinational cells barred in every stage
     - +33.7, +7.6 ps
     - 6,721 (59.5%)
   * - ``oei_tile_1g_3``
     - RVT buffers freed for hold repair alone
     - +41.3, +9.9 ps
     - 6,711 (59.4%)
   * - ``oei_tile_1g_4``
     - area recovery after placement (``repair_timing -recover_power 100`` down to a 50 ps margin)
     - the step changed no cell, and the run was stopped after the repair stage
     - (not finished)
   * - ``oei_tile_1g_5``
     - hold cells freed for hold repair, flavour before size in setup repair
     - +30.1, +9.4 ps
     - 6,667 (59.02%)
   * - ``oei_tile_1g_6`` (this run)
     - as ``_5``, with the released tile's pins in place of the pin placer's
     - +36.0, +10.1 ps
     - 6,652 (58.88%)

The area above the released tile's (6,635 um2 by the same count) is hold padding and placement buffering. The scan hops need hold buffers at their scan inputs (1,901 of the 2,404 hold buffers of ``oei_tile_1g_2`` drive an ``SI`` pin, against 1,561 of 1,938 in the released tile), and timing-driven placement added 1,980 repair inverters where the released tile kept 1,406. The hold cells took the fill from 59.41% to 59.02%. Runs ``_1`` to ``_5`` also had pins of the pin placer's choosing, which on this netlist differed from the released tile's in 996 lines of the abstract; with the released pins (``_6``) the placement came out shorter and the fill 58.88%. Each stage's area report ends with the cell area and what is left below 59%:

.. code-block:: text

   6_cts                      cells 6586.2 um2, 58.30% of the core, 79.0 um2 left below 59%    (_5)
   7_global_route             cells 6627.8 um2, 58.67% of the core, 37.4 um2 left below 59%    (_5)
   9_final                    cells 6667.4 um2, 59.02% of the core, -2.2 um2 left below 59%    (_5)
   9_final                    cells 6651.5 um2, 58.88% of the core, 13.6 um2 left below 59%    (_6)

The last 40 um2 of each run come from the hold repair on extracted wires after detailed routing, which pads every end under the 6 ps hold margin. The margin is kept, because a tile's hold reads 4 to 6 ps worse in the top's flat timing than alone. ``make GRADE=1g check-utilization`` passes on ``_6`` (58.88%) and failed on ``_1`` to ``_5``.

Results
-------

Sign-off of this layout is ``oei_tile_1g_signoff_2``: ``signoff run signoff/oei_tile_1g.toml --record -j 4`` at a011ec1, SIGNOFF PASS with 28 checks in 1,137 s (``oei_tile_1g_signoff_1`` had passed on ``_5`` too).

.. list-table::
   :header-rows: 1

   * - Figure
     - Released tile (``oei_tile_signoff_5``)
     - 1 GHz tile (``oei_tile_1g_signoff_2``)
   * - period
     - 1.111 ns
     - 1.000 ns
   * - setup, SS / hold, FF (sign-off, both modes)
     - +40.3 / +6.9 ps
     - +43.5 / +9.2 ps
   * - cells without fill; SLVT / LVT / RVT (``scripts/vt_share.py``)
     - 37,213; 3.0% / 5.5% / 91.5%
     - 37,550; 1.9% / 68.5% / 29.6%
   * - cell area, utilization (sign-off)
     - 6,592 um2, 58.7%
     - 6,609 um2, 58.88%
   * - clock latency / skew (sign-off)
     - 164.6 / 29.2 ps
     - 162.6 / 37.5 ps
   * - power at TT on the tile bench / of it leakage
     - 5.11 / 0.044 mW
     - 6.12 / 0.062 mW
   * - static drop
     - 0.27%
     - 0.47%
   * - die area
     - 12,236.3 um2
     - 12,236.3 um2

The abstract is the released tile's: ``views/oei_tile_1g/oei_tile.lef`` and the released build's ``build/oei_tile/views/oei_tile.lef`` were compared with ``cmp`` and are the same file, so outline, pins and obstructions agree. The timing views differ, as they should.

Views against the routed tile
-----------------------------

``make GRADE=1g records-tile-views`` compares every arc of the slow and fast views with the routed tile's own timing in sessions that read no view: 336 setup and hold arcs and 160 clock-to-output arcs a corner, the largest gap 0.48 ps at SS (``red_valid``), against the 5 ps tolerance, and the clock tree paths equal. The top's flat timing of this tile is in the top's run record.

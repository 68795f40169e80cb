oei_top to GDS on its real netlist
==================================

The first full layout of the top's own netlist, from synthesis to the merged GDS, at commit 4b2d173 (RTL of 129989a, flow with the clock tree of run ``oei_top_cts_3`` and hold repair aimed 30 ps past zero at global route). The tiles enter as the signed-off tile's abstract and timing views. The run before it (``oei_top_final_2``, commit 4af7ed3 with the netlist of 3f62a93) was the first to route and reach GDS, and its flat timing showed the clock at 551.3 to 636.2 ps and hold at FF at -25.3 ps, which the tree rework and the hold margin answered.

Stages
------

::

   placed, ideal clocks         setup +108.7 ps (run oei_top_place_4 on the earlier netlist)
   clock tree stage estimate    clk 478 to 562 ps, skew 84 ps, setup +68.4 ps, hold +6.7 ps at SS
   global route                 no overflow; setup +3.0 ps, hold +30.0 ps over SS and FF, func and shift
   detailed route               0 violations, 0 antenna violations
   final, extracted at SS       clk 454 to 539 ps, skew 85 ps, setup +41.6 ps, hold +61.6 ps

Hold repair added 1,314 buffers behind the tree and 5,054 at global route, most on the scan paths of shift mode at FF. SLVT cells are 19.0% of the top's 54,706 cells (``scripts/vt_share.py``, limit 28%).

Flat timing across both levels
------------------------------

``scripts/flat_timing.tcl`` on both routed netlists, each tile under its own parasitics:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Worst setup (ps)
     - Worst hold (ps)
     - ``clk`` at every flop (ps)
     - Skew (ps)
   * - SS, func
     - +43.9
     - +34.4
     - 454.0 to 538.8
     - 84.8
   * - SS, shift
     - +739.0
     - +34.4
     - 454.0 to 538.8
     - 84.8
   * - FF, func
     - +323.9
     - +5.4
     - 293.9 to 378.1
     - 84.3
   * - FF, shift
     - +938.4
     - +5.4
     - 293.9 to 378.1
     - 84.3

The accumulator loop has +85.6 ps at SS in each of the fourteen tile instances. The tiles' flops see 477 to 530 ps at SS. ``scripts/scan_shift`` shifts all 24 chains of the routed netlists of both levels with no wrong bit.

The same flow run at 6 and at 8 threads gave the same figures. The synthesis of this netlist reads -188.6 ps by its own estimate, which it makes on the floorplan of the run before; placement and its repairs close that.

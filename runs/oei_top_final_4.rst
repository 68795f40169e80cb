oei_top to GDS, final layout
============================

The layout that the last sign-off run judged (``oei_top_signoff_2``), built by ``make top-gds`` at commit 7612214 from the netlist of ``oei_top_final_3`` (RTL of 129989a). It differs from ``oei_top_final_3`` in three steps that the first whole sign-off run called for (``oei_top_signoff_1``): the test controls get port buffers and design repair with their constants lifted, design repair runs once more after the tree, and the global-route stage takes the load and result inputs 40 ps early for hold repair.

::

   clock tree stage estimate    clk 453 to 539 ps, skew 86 ps, setup +8.6 ps, hold +10.5 ps at SS
   global route                 no overflow; setup +30.8 ps; 6,590 hold buffers
   detailed route               0 violations, 0 antenna violations
   final, extracted at SS       clk 449 to 539 ps, skew 91 ps, setup +42.2 ps, hold +58.0 ps

SLVT cells are 16.0% of the top's 54,778 cells (``scripts/vt_share.py``).

Flat timing of both levels (``scripts/flat_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Worst setup (ps)
     - Worst hold (ps)
     - ``clk`` at every flop (ps)
     - Skew (ps)
   * - SS, func
     - +42.2
     - +34.4
     - 448.9 to 539.5
     - 90.6
   * - SS, shift
     - +733.9
     - +34.4
     - 448.9 to 539.5
     - 90.6
   * - FF, func
     - +326.9
     - -2.6
     - 293.9 to 375.2
     - 81.3
   * - FF, shift
     - +935.0
     - -2.6
     - 293.9 to 375.2
     - 81.3

The accumulator loop has +85.6 ps at SS in every tile. ``scripts/scan_shift`` shifts all 24 chains. The hold miss at FF is on the scan inputs' paths, which sign-off reads at -28.3 ps (``oei_top_signoff_2``).

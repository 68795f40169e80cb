Top clock tree, run 3
=====================

The first route of the real netlist (commit 4af7ed3, run ``oei_top_final_2``) gave, by flat timing on extracted parasitics at SS, a clock latency of 551.3 to 636.2 ps at the top's flops and up to 627.4 ps at the tiles' flops, with 84.9 ps of skew, against the specification's 595 ps. The tree stage's own estimate read 615 to 727 ps with 112 ps of skew. This run reworked the tree on a copy of that run's detail-placed database and judged each change on the tree stage's estimate alone.

Causes and fixes
----------------

- The trunk took about 40 ps a stage, and its last stage fired at 450 ps. M6 and M7 list wire widths of 0.032, 0.16 and 0.288 um, and the earlier rule of twice the default width (0.064 um) is not one of them, so the router drew it at the default width. The port net and every trunk net now carry a rule of 0.16 um width and 0.072 um spacing. That alone took the latest unpadded tap from 719 to 631 ps, and the last stage now fires at 412 to 420 ps.
- One west driver stood at x = 180.7 um but was fed from the last stage at x = 103 um, so its branch ran 78 um back east. Every driver, tap and clock-gate tap now hangs on the stage just east of it, and each net's polarity is tracked.
- The gated branches were 80 to 126 ps deep below the netlist's ``ICGx1_ASAP7_75t_L`` gates, three levels. The nine gates are swapped for ``ICGx3_ASAP7_75t_SL`` of the same function before the tree is built, the trees drop to two levels and the gated taps come 18 to 43 ps earlier. ``ICGx4`` gained nothing more.
- The SRAMs hung on register taps, up to 130 um from the north macros' pins, and ``g_boys_table[0]`` saw a clock slew of 260 ps, over the macro's 227 ps. Each macro now has its own inverter or buffer beside its clock pin, fed from its column's driver and padded to 40 ps ahead of the latest tap, so the macros are clocked early for hold without delay cells.
- Each pad stands beside its tap, and each balancing round fills 60% of the gap instead of 80%, which overshot by 15 to 21 ps in four runs.

Tried and dropped: taps within half a step west of a stage hung on that stage (the extra load on the trunk nets took the latest tap to 694 ps), an eight-stage trunk (the west end came no earlier), ending the trunk at 0.4 of the west region (skew 94 ps), larger leaf clusters (every tree moved by 3 ps or less), and SRAM taps on the trunk line (clock slew of 127 to 138 ps at the north macros).

Results
-------

Tree stage estimate at SS on the same placement, with the committed support files of 4af7ed3::

   before  clock clk all  5499 pins, latency 615 to 727 ps, skew 112 ps   setup +25.7 ps, hold +23.6 ps
   after   clock clk all  5499 pins, latency 480 to 557 ps, skew 77 ps    setup +60.2 ps, hold +24.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - registers (5,476 pins)
     - 620 to 678 ps
     - 500 to 557 ps
   * - tiles (14 pins, with 178.4 ps of tile insertion)
     - 630 to 658 ps
     - 506 to 555 ps
   * - SRAMs (9 pins)
     - 615 to 727 ps
     - 480 to 533 ps
   * - pads, hold buffers
     - 153, 1,619
     - 83, 1,229
   * - SRAM clock-pin slew at SS
     - 58 to 260 ps
     - 34 to 53 ps

The margin under the 560 ps aimed at is small, and figures move by about 10 ps from run to run with the pads and the congested global route. The unpadded floor is set by the ``u_load`` gate's branch (593 to 595 ps) and the first tile column (590 ps). The router's keeping of the wide rule along the whole trunk, and the estimate's pricing of its extra capacitance, were not checked in this run: the routed and extracted figures are those of the next full run.

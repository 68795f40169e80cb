oei_top layout with the clock trunk rooted midway along the spine (run oei_top_final_8)
=======================================================================================

``make top-gds`` at commit e2f54d6, with the top's stages at 8 threads, on the tile of run ``oei_tile_final_8``. The build folder had been lost, so both levels were first built again from the committed files at 54ba4e9. Both came out identical to runs ``oei_tile_final_8`` and ``oei_top_final_7``: the tile's final report read +31.00 ps and +10.24 ps, the top's ECO session +13.76 ps and +25.59 ps with 27 hold buffers, and flat timing gave the figures of ``oei_top_final_7`` to the tenth of a picosecond. The change of this run was first built by hand in a scratch folder from the placement of that rebuild, and the make run gave the same ``final.def`` byte for byte.

Cause
-----

Flat timing of ``oei_top_final_7`` with each clock tap's registers listed (``scripts/flat_timing.tcl`` now writes a ``clock_tap`` line for every tap) showed three things.

- At FF the west tiles arrived 89 ps after the east ones (407.7 against 318.6 ps at their earliest flops). The trunk ran 1,070 um from the east end to the west end, and its wire delay changes far less between SS and FF than the pad cells that balance the east taps against it.
- At SS the taps' means spread from 523 to 577 ps. The pad rounds stopped once no gap held more than 0.6 of a pad's measured delay, which was 33 ps in the last round, so a tap could stay early by up to 55 ps.
- The SRAM taps, which aim 40 ps ahead of the latest tap, were 65 to 95 ps ahead of it for the same reason, and they set the earliest arrival at SS (482.1 ps).

Change
------

- The trunk feeds west from its entry 4 um inside the east end, along the spine's middle line, to a root halfway to the middle of the west region (x = 584.2 um). From the root one branch runs west to the west region (x = 103.2 um) and one back east to the east end, eight rows north of the feed. Each half has five stages of 96.2 um, the feed six, so there are 16 INVx13 stages in all and 11 from the clock pin to either end. No tap lies more than half the run from the root. A tap hangs on the branch stage nearer the root than it, and the feed carries no tap.
- Once the coarse pads (BUFx4, LVT) leave no gap of 0.6 of a pad, fine pads (BUFx2, SLVT, counted at 18 ps with the 20% margin) fill each gap to the whole pads that fit. Rounding a fine pad up was tried first, in the scratch folder. Every tap that overshot became the new latest tap, the others followed it, and the latest tap crept from 592 to 669 ps in five rounds, so that run was stopped.
- The global-route estimate reads each register tree about 20 ps slower than extraction, and a tile pin, which hangs on its tap directly, about 5 ps slower. Tiles are counted 12 ps later than their estimate (``clock_tile_estimate_lead``). In the first scratch build without it, the padded tiles were the latest flops, 592.3 ps at SS against 579.4 ps for the latest register tap.
- The tree stage's setup repair hung four registers of the sequencer's lane engines on clock buffers of its own for useful skew, 28 ps later than every other flop, which took the latest arrival to 607.2 ps in the first scratch build. The stage now takes such buffers out again (none were made in this run).
- The ECO's slew repair had listed a driver pin that was over the limit among the loads to buffer, and stopped there. It now takes only input pins, since the driver's loads are listed too.

Results
-------

The tree stage added 146 pads: 92 coarse in three rounds and 54 fine in two. The tree estimate's register and tile taps then lay within 21 ps of each other (586 to 607 ps), where they had spread by 52 ps. The ECO stage added 6 test-enable buffers, 24 slew buffers and 64 hold buffers. Its session read setup +13.81 ps and hold +18.20 ps after them. The top holds 56,778 cells without taps, with SLVT at 13.6% (``scripts/vt_share.py``). All 24 chains shift (``make top-scan-shift``), and the accumulator loop has +31.0 ps in all fourteen tiles at SS.

.. list-table::
   :header-rows: 1

   * - Flat timing (``make top-flat-timing``)
     - ``oei_top_final_7``, SS
     - this run, SS
     - ``oei_top_final_7``, FF
     - this run, FF
   * - setup, func
     - +20.1 ps
     - +28.0 ps
     - +303.8 ps
     - +287.3 ps
   * - hold, func and shift
     - +33.6 ps
     - +33.6 ps
     - +10.2 ps
     - +9.4 ps
   * - ``clk`` at 130,183 flops, earliest to latest
     - 482.1 to 580.4 ps
     - 528.4 to 586.8 ps
     - 318.6 to 443.9 ps
     - 374.0 to 452.1 ps
   * - skew through the hierarchy
     - 98.2 ps
     - 58.4 ps
     - 125.3 ps
     - 78.1 ps
   * - the top's own 5,485 flops and SRAMs
     - 482.1 to 576.8 ps
     - 528.4 to 583.2 ps
     - 359.0 to 443.9 ps
     - 384.5 to 452.1 ps
   * - tiles, earliest to latest flop
     - 515.6 to 580.4 ps
     - 535.7 to 586.8 ps
     - 318.6 to 434.9 ps
     - 374.0 to 437.8 ps

At SS the earliest flops are now the SRAMs (528.4 to 540.1 ps) and the latest the flops of tiles 4 and 11 (586.7 ps), 8.2 ps inside the 595 ps limit. At FF the earliest are tiles 3 and 10, next to the root (374.0 ps), and the latest the west taps of the top (452.1 ps). Setup is now bound at the load port's inputs, on ``u_load.tag_valid[1]`` (+28.0 ps), and hold at FF on ``u_result.res_data`` (+9.4 ps).

The picture ``doc/images/oei_top.png`` was drawn from this run's DEF by ``scripts/layout_image.tcl``.

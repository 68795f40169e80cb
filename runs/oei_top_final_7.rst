oei_top layout with scan enable timed and the trunk at the default width (run oei_top_final_7)
==============================================================================================

``make top-gds`` at commit 84493f5 (flow and constraints of 4f7fab9), with the top's stages at 8 threads, on the tile of run ``oei_tile_final_8``. The new tile views made synthesis run again, so the netlist differs from the one of run ``oei_top_eco_1``. Three layouts came before this one, each in a build folder of its own, and sign-off's timing group was run on each.

Scan enable in shift mode
-------------------------

Shift mode now leaves ``scan_en`` free, with its 0 to 4,000 ps budget against each clock, because its tree reaches the flops of both domains. A first try gave the budget against ``clk`` alone. The crossings' one-cycle bound from ``clk`` to ``apb_clk`` then applied to the 4 ns input delay, and setup failed by 4.1 ns at 280 APB flops. A second try false-pathed the launch on the other domain's clock. Sign-off's constrained check then counted 5,750 unbounded crossings, and its exceptions check found that neither false path matched a path. The constraints now bound the scan enable to every flop of either clock to one shift cycle with ``set_max_delay -ignore_clock_latency``. On the layout of ``oei_top_eco_1`` the enable's hold failed at 398 SE pins in shift mode, -78 ps at FF, because the pins' clocks arrive after the mean arrival that the port's budget counts from. The route stage and the ECO now repair those hold ends. The route stage takes ``scan_en`` early with the core inputs. The ECO lifts its constant in its func-mode session, so that the enable's slews are checked as well.

Clock trunk at the default width
--------------------------------

The first layout with the new constraints kept the 0.16 um trunk (run ``oei_top_final_5``). Sign-off's timing group passed slack there, but electrical failed on 25 SE pins of ``u_boys_server`` at 358 ps of slew. The ECO's func-mode session could not see them, since ``scan_en`` was constant in it. The correlation of the two extractions then found that sign-off prices the trunk at its layer's one rule width (record "oei_top parasitics, the flow's extraction against sign-off's"). The trunk now uses the default width at double spacing. The route stage's port lead fell from 40 to 10 ps, and the ECO's port lead and hold margin fell from 25 and 12 ps to 5 and 8 ps. Each figure comes from the new correlation table on that layout (run ``oei_top_final_6``). The ECO's hold repair also keeps setup ends above 15 ps, because in ``oei_top_final_6`` it took setup from +27.0 to +4.6 ps on the paths from ``res_ready`` into ``u_result``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off timing group, SS setup / FF hold
     - Failed there
   * - ``oei_top_final_5``
     - scan enable timed, 0.16 um trunk
     - pass
     - electrical: 25 SE pins at 358 ps
   * - ``oei_top_final_6``
     - default-width trunk, ECO lead 10 and margin 12 ps
     - +5.6 / +24.3 ps
     - constrained, exceptions (the false paths above)
   * - ``oei_top_eco_2``
     - ECO lead 5, margin 8, setup kept above 15 ps
     - +16.9 / +24.3 ps
     - constrained, exceptions (the false paths above)
   * - ``oei_top_final_7``
     - the scan enable bounded by ``set_max_delay``
     - layout identical to ``oei_top_eco_2``
     - see ``oei_top_signoff_4``

The constraint change of the last run left every database the same as in ``oei_top_eco_2``, down to the DEF of every stage, because no repair acted on the scan enable's setup paths.

Results
-------

The ECO stage added 6 test-enable buffers and 27 hold buffers at 25 ends. Its session read setup +13.8 ps and hold +25.6 ps after it. The top holds 55,991 cells without taps, with SLVT at 20.5%. Flat timing of both levels (``make top-flat-timing``) is given below. The accumulator loop has +31.0 ps in all fourteen tiles at SS, and ``make top-scan-shift`` shifts all 24 chains.

.. list-table::
   :header-rows: 1

   * - Flat timing
     - SS
     - FF
   * - setup, func
     - +20.1 ps
     - +303.8 ps
   * - hold, func and shift
     - +33.6 ps
     - +10.2 ps
   * - ``clk`` at 130,183 flops
     - 482.1 to 580.4 ps, skew 98.2 ps
     - 318.6 to 443.9 ps, skew 125.3 ps
   * - the top's own 5,485 flops
     - 482.1 to 576.8 ps
     - 359.0 to 443.9 ps

The skew through the hierarchy is 125.3 ps at FF. That exceeds the 100 ps target, which the plan states at the slow corner. The trunk runs 1,070 um from the east end to the west, and the pads that balance its taps are cells. The trunk's wire delay changes little between the corners while the cells speed up, so at FF the west tiles (407.7 to 434.9 ps) arrive 89 ps after the east ones (318.6 to 345.9 ps). The earlier layouts' flat figure (81.3 ps at FF) was read on the router's extraction of the 0.16 um trunk. On sign-off's parasitics, their west taps were 62 ps later still at FF (correlation record). A trunk whose stages are short enough to be dominated by cell delay, or a root in the middle of the spine, would track the corners. Neither has been tried.

The picture ``doc/images/oei_top.png`` was drawn from this run's DEF by ``scripts/layout_image.tcl``.

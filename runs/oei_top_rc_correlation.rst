oei_top parasitics, the flow's extraction against sign-off's
=============================================================

The layout of run ``oei_top_eco_1`` (``10_final.odb`` and ``final.def`` of the top) was extracted by the router as the flow's final stage does it, and the result was compared with the SPEF of sign-off run ``oei_top_signoff_3``, net by net and path by path. ``scripts/rc_correlation.tcl`` and ``scripts/rc_correlation.py`` were run on commit 2670ff8 as they stand beside this record.

Cause
-----

Sign-off's extraction prices the clock trunk as if it were drawn at the default width. The wide rule reaches sign-off intact. ``final.def`` lists ``clock_trunk_wide`` in its NONDEFAULTRULES section (``LAYER M6 WIDTH 160 SPACING 72`` and the same on M7), every trunk net names the rule, and the trunk wires are 0.160 um wide on M6 and M7 both in the flow's database and in the database that sign-off builds from the DEF. Both carry the same single-cut VIA56 and VIA67, since the rule names no vias. Both sides read the kit's ``rcx_patterns.rules``, which holds a single model, and use the same cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7). The router gives the same figures for every net shown below whether it runs the flow's commands on the flow's database, sign-off's commands on that database, or sign-off's commands on the DEF.

The rules list one width for each layer (``Metal 6 RESOVER``, ``WIDTH Table 1 entries: 0.032``, 0.0118795 kohm/um). Sign-off's extraction applies that figure to the drawn wire whatever its width, while the router scales resistance and capacitance to the width. On ``clk_trunk_net_0`` sign-off's two M6 resistors are 669.053 and 610.891 ohm for the net's 107.744 um of M6, which is 11.88 ohm/um, the rules' value at 0.032 um. Between the same via stacks the router gives that M6 254 ohm, 2.36 ohm/um, a fifth of it, as the ratio of the widths predicts. When the router extracts a copy of the DEF whose trunk rule is narrowed to 0.032 um, it gives that net 1,453 ohm from driver to far load and 13.0 fF, against sign-off's 1,462 ohm and 13.5 fF.

.. list-table::
   :header-rows: 1

   * - Net (rule)
     - Routed length (um)
     - Resistor sum, flow / sign-off (ohm)
     - Per um (ohm)
     - Capacitance, flow / sign-off (fF)
     - Per um (fF)
   * - ``clk_trunk_net_0`` (trunk, 0.16 um)
     - 109.4
     - 508 / 1,541
     - 4.65 / 14.09
     - 24.9 / 13.5
     - 0.227 / 0.123
   * - ``clk_trunk_net_3`` (trunk, 0.16 um)
     - 111.2
     - 663 / 1,724
     - 5.96 / 15.50
     - 26.5 / 13.0
     - 0.238 / 0.117
   * - ``clk_trunk_net_7`` (trunk, 0.16 um)
     - 128.1
     - 1,110 / 2,238
     - 8.66 / 17.47
     - 31.1 / 17.7
     - 0.242 / 0.138
   * - ``clk_trunk_net_9`` (trunk, 0.16 um)
     - 90.7
     - 615 / 1,465
     - 6.78 / 16.15
     - 22.6 / 11.9
     - 0.249 / 0.131
   * - ``clk_west_net_0`` (default)
     - 246.5
     - 3,465 / 3,483
     - 14.06 / 14.13
     - 28.3 / 27.0
     - 0.115 / 0.109
   * - ``clk_tap_net_col0`` (tree rule, default width, double spacing)
     - 92.1
     - 1,701 / 1,725
     - 18.47 / 18.73
     - 13.5 / 13.6
     - 0.147 / 0.147
   * - ``apb_clk`` (tree rule)
     - 109.8
     - 1,421 / 1,424
     - 12.94 / 12.97
     - 14.7 / 16.5
     - 0.134 / 0.150
   * - ``_06000_`` (signal, M2 to M7)
     - 43.8
     - 1,025 / 1,038
     - 23.38 / 23.67
     - 10.2 / 10.2
     - 0.233 / 0.233
   * - ``net155795`` (signal, M2 to M4)
     - 79.2
     - 2,619 / 2,636
     - 33.09 / 33.30
     - 21.3 / 17.9
     - 0.269 / 0.227

From driver to far load the ten trunk nets read 1.7 to 3.5 times the flow's resistance at sign-off (1,462 against 432 ohm on ``clk_trunk_net_0``), with about half the capacitance. The lower ratios belong to the two nets with 25 to 35 um of M4 on their way. Nets at the default width agree within 2.5% in resistance, and their capacitance differs by up to 16% either way. For the drawn 0.16 um wire the router's figures are the physically sounder ones, but the top is judged by sign-off's, so the flow has to time what sign-off times. Nothing in the DEF that the flow writes or in its extraction command is at fault.

The clock reaches the west end later at sign-off, by a growing amount along the ten stages. The arrival at ``clk_trunk_9/Y`` is 33.2 ps later at SS and 70.6 ps later at FF, and the taps follow. The pads were balanced on the flow's figures, so at FF the west column taps (``clk_tap_col0``, ``clk_tap_tile0``, ``clk_tap_sram0``) are 62 to 63 ps later at sign-off and the east tile tap ``clk_tap_tile6`` 4.3 ps later. The core ports count their budgets from the mean clock arrival, which therefore moves by a different amount than the register that captures a given port.

Change
------

The trunk rule keeps its spacing and gives up its width, so that both extractions see a wire that their rules describe. ``flow/oei_top/cts.tcl`` now creates ``clock_trunk_spaced`` with ``-spacing`` alone, so that the width defaults to the layer's own, and ``clock_trunk_width`` has left ``flow/oei_top/settings.tcl``. The router already extracted the tree's own nets, which have the default width and double spacing, within 1.4% of sign-off (``clk_tap_net_col0`` above). Sign-off's view of the trunk hardly changes, since it priced the trunk as a default-width wire before, while the flow's trunk becomes as slow as sign-off reads it and the pads are balanced against that. The layout was rebuilt from the floorplan on (run ``oei_top_final_6``) and the correlation below was run again on it.

Correlation
-----------

Each corner and each set of parasitics has its own session, four in all, at two threads each. They run the router on ``scripts/rc_correlation.tcl`` with ``RC_CORNER`` (slow or fast), ``RC_PARASITICS`` (``flow`` for the flow's own extraction, or a SPEF) and ``RC_TABLE``, and with the flow's environment for the top (``OEI_TOP_DIR``, ``OEI_TOP_SDC``, ``OEI_TILE_LIB``, ``FLOW_HOME``). A session reads the flow's libraries of its corner, the routed database and func mode's constraints, which are read again once the parasitics are in, because the port budgets count from the mean clock arrival. It stops if any driver with a load has no parasitics. Sign-off's SPEF leaves the unused ports ``apb_paddr[0]`` and ``apb_paddr[1]`` bare, and both leave 17 unused adder outputs bare, none of which drives a load. For each kind of start (input port, register, tile, SRAM) the worst path to every end is listed, at SS for setup and at FF for hold. ``scripts/rc_correlation.py`` pairs the ends of the two sessions of a corner, stops on an end timed in one only, and printed the table below. Each session took 7 to 30 s and at most 1.2 GB.

With sign-off's SPEF the FF session reads hold +18.52 ps on ``u_seq.feed_data[63]`` SI, as sign-off reported (+18.5 ps). The SS session reads setup +28.52 ps on ``load_data[16]`` to ``u_load.ready`` where sign-off read +34.9 ps. Its port budget counts from ``u_reduce.total_sum[19]`` at 534.6 ps where sign-off's counts from ``u_spine_mid.red_data[8]`` at 528.5 ps, so the two timers pick different registers for the mean arrival. The table compares sessions of one timer, so that difference does not enter it.

The figures are the flow's slack less sign-off's, so a positive figure is slack that the flow reads and sign-off does not. The last column takes only the ends that sign-off reads under 60 ps, where a margin matters. The table was generated by ``scripts/rc_correlation.py``.

.. list-table::
   :header-rows: 1

   * - Check
     - Path class
     - Clock
     - Ends
     - Worst slack, flow (ps)
     - Worst slack, sign-off (ps)
     - Flow less sign-off, mean (ps)
     - Flow less sign-off, largest (ps)
     - Largest where sign-off reads under 60 ps (ends)
   * - setup, SS
     - input ports to registers
     - clk
     - 495
     - +43.4
     - +28.5
     - +17.1
     - +24.6
     - +18.6 (136)
   * - setup, SS
     - input ports to registers
     - apb_clk
     - 263
     - +5044.2
     - +5064.7
     - -16.4
     - +0.5
     - none
   * - setup, SS
     - register to register
     - clk
     - 16066
     - +42.2
     - +40.8
     - -4.9
     - +40.9
     - +1.4 (1)
   * - setup, SS
     - register to register
     - apb_clk
     - 556
     - +9010.7
     - +9030.4
     - -8.6
     - -0.2
     - none
   * - setup, SS
     - tile outputs to registers
     - clk
     - 379
     - +145.5
     - +158.3
     - -4.6
     - +22.5
     - none
   * - setup, SS
     - SRAM outputs
     - clk
     - 1152
     - +313.0
     - +325.2
     - +7.9
     - +44.3
     - none
   * - setup, SS
     - registers to output ports
     - clk
     - 131
     - +201.6
     - +191.3
     - +10.0
     - +13.8
     - none
   * - setup, SS
     - registers to output ports
     - apb_clk
     - 36
     - +5169.0
     - +5183.8
     - -6.5
     - -0.5
     - none
   * - setup, SS
     - input to output ports
     - apb_clk
     - 33
     - +1180.2
     - +1193.0
     - -5.4
     - -0.3
     - none
   * - setup, SS
     - clock crossings
     - apb_clk to clk
     - 261
     - +733.9
     - +745.6
     - -3.4
     - +1.5
     - none
   * - setup, SS
     - clock crossings
     - clk to apb_clk
     - 11
     - +883.2
     - +885.4
     - -2.4
     - -1.0
     - none
   * - setup, SS
     - reset inputs (delay bound)
     - clk
     - 1
     - +573.2
     - +565.2
     - +8.0
     - +8.0
     - none
   * - setup, SS
     - reset inputs (delay bound)
     - apb_clk
     - 1
     - +5873.5
     - +5876.4
     - -3.0
     - -3.0
     - none
   * - hold, FF
     - input ports to registers
     - clk
     - 492
     - +56.8
     - +27.6
     - +31.0
     - +39.3
     - +39.3 (474)
   * - hold, FF
     - input ports to registers
     - apb_clk
     - 260
     - +33.7
     - +33.2
     - +0.5
     - +5.2
     - +3.1 (73)
   * - hold, FF
     - register to register
     - clk
     - 16066
     - +22.5
     - +18.5
     - +4.3
     - +51.4
     - +16.6 (8326)
   * - hold, FF
     - register to register
     - apb_clk
     - 556
     - +29.2
     - +28.7
     - +1.0
     - +3.3
     - +2.0 (451)
   * - hold, FF
     - tile outputs to registers
     - clk
     - 379
     - +55.5
     - +53.9
     - +5.1
     - +47.4
     - +1.6 (6)
   * - hold, FF
     - SRAM outputs
     - clk
     - 1152
     - +126.0
     - +126.9
     - -0.7
     - +15.3
     - none
   * - hold, FF
     - registers to output ports
     - clk
     - 154
     - +57.7
     - +62.7
     - +3.0
     - +98.1
     - none
   * - hold, FF
     - registers to output ports
     - apb_clk
     - 36
     - +87.0
     - +87.7
     - -0.6
     - +6.7
     - none
   * - hold, FF
     - input to output ports
     - apb_clk
     - 33
     - +134.0
     - +131.3
     - -1.3
     - +4.1
     - none

Crossings have no hold rows, because hold between the two clocks is a false path. The 290 register and tile ends that differ by 40 ps or more at FF lie in the west column of tiles (``g_tile[0]`` and ``g_tile[7]``), the west spine and ``u_boys_server``, and sign-off reads every one of them at 144 ps or more.

After the change
----------------

The same four sessions were run on the layout of run ``oei_top_final_6`` (trunk at the default width, before the ECO's margins below), against the SPEF of the sign-off timing run on that layout. The table was generated by ``scripts/rc_correlation.py``.

.. list-table::
   :header-rows: 1

   * - Check
     - Path class
     - Clock
     - Ends
     - Worst slack, flow (ps)
     - Worst slack, sign-off (ps)
     - Flow less sign-off, mean (ps)
     - Flow less sign-off, largest (ps)
     - Largest where sign-off reads under 60 ps (ends)
   * - setup, SS
     - input ports to registers
     - clk
     - 495
     - +3.9
     - +5.1
     - -2.1
     - +12.2
     - +0.2 (193)
   * - setup, SS
     - input ports to registers
     - apb_clk
     - 263
     - +5004.3
     - +5021.6
     - -15.4
     - -1.8
     - none
   * - setup, SS
     - register to register
     - clk
     - 16066
     - +63.0
     - +98.7
     - -6.4
     - +14.2
     - none
   * - setup, SS
     - register to register
     - apb_clk
     - 556
     - +8900.2
     - +8917.5
     - -8.4
     - -0.4
     - none
   * - setup, SS
     - tile outputs to registers
     - clk
     - 379
     - +135.4
     - +166.7
     - -11.3
     - +9.9
     - none
   * - setup, SS
     - SRAM outputs
     - clk
     - 1152
     - +259.4
     - +264.0
     - +1.3
     - +13.1
     - none
   * - setup, SS
     - registers to output ports
     - clk
     - 131
     - +256.2
     - +252.2
     - -2.2
     - +4.0
     - none
   * - setup, SS
     - registers to output ports
     - apb_clk
     - 36
     - +5140.2
     - +5158.1
     - -10.7
     - -3.6
     - none
   * - setup, SS
     - input to output ports
     - apb_clk
     - 33
     - +1178.0
     - +1190.2
     - -5.8
     - -0.2
     - none
   * - setup, SS
     - clock crossings
     - apb_clk to clk
     - 261
     - +734.6
     - +744.3
     - -3.3
     - +3.0
     - none
   * - setup, SS
     - clock crossings
     - clk to apb_clk
     - 11
     - +884.0
     - +887.1
     - -2.1
     - -1.2
     - none
   * - setup, SS
     - reset inputs (delay bound)
     - clk
     - 1
     - +547.7
     - +547.6
     - +0.1
     - +0.1
     - none
   * - setup, SS
     - reset inputs (delay bound)
     - apb_clk
     - 1
     - +5857.6
     - +5860.1
     - -2.5
     - -2.5
     - none
   * - hold, FF
     - input ports to registers
     - clk
     - 492
     - +38.9
     - +43.8
     - +1.1
     - +3.9
     - +3.9 (456)
   * - hold, FF
     - input ports to registers
     - apb_clk
     - 260
     - +33.1
     - +30.6
     - -0.1
     - +3.2
     - +2.4 (80)
   * - hold, FF
     - register to register
     - clk
     - 16066
     - +25.6
     - +24.4
     - +2.0
     - +20.4
     - +5.4 (8375)
   * - hold, FF
     - register to register
     - apb_clk
     - 556
     - +29.1
     - +28.5
     - +0.9
     - +3.3
     - +2.2 (449)
   * - hold, FF
     - tile outputs to registers
     - clk
     - 379
     - +57.1
     - +56.9
     - +0.7
     - +11.6
     - +2.1 (7)
   * - hold, FF
     - SRAM outputs
     - clk
     - 1152
     - +135.0
     - +135.3
     - -1.0
     - +2.6
     - none
   * - hold, FF
     - registers to output ports
     - clk
     - 154
     - +51.2
     - +50.8
     - +0.9
     - +23.0
     - +1.9 (81)
   * - hold, FF
     - registers to output ports
     - apb_clk
     - 36
     - +78.4
     - +79.0
     - -0.9
     - +3.2
     - none
   * - hold, FF
     - input to output ports
     - apb_clk
     - 33
     - +137.2
     - +135.1
     - -0.3
     - +3.4
     - none

The trunk no longer separates the two extractions. The core clock's input ports, which the flow read 31 ps optimistic on average at FF, now differ by 1.1 ps on average and by 3.9 ps at most among the ends that sign-off reads under 60 ps. Register ends differ by 5.4 ps at most among those, and the largest difference anywhere is 23 ps, on ends with more than 50 ps of slack. At SS the ports' setup differs by 0.2 ps among the ends under 60 ps.

Hold margins of the ECO
-----------------------

Before the change the ECO took the core clock's input ports 25 ps early and kept a 12 ps margin at every end. On the wide trunk every one of the ports' 492 ends was read 12.7 to 39.3 ps optimistic by the flow (31.0 ps on average), so even those 37 ps did not cover the largest difference. On the default-width trunk the ECO takes the ports 5 ps early, which covers their 3.9 ps, and keeps 8 ps at every end, which covers the registers' 5.4 ps. Hold repair is asked to leave every setup end above 15 ps. The route stage's lead for the ports fell from 40 to 10 ps with the same reasoning, and its 30 ps margin stays for the difference between the global-route estimate and the extracted wires.

Not checked
-----------

Both sessions of a corner use the flow's libraries. Sign-off reads its own copy of the sequential libraries, in which the clock gates (``ICG*``) lose a ``when`` condition on some of their timing arcs, and so its absolute slacks can differ from the table's by a few picoseconds. TT and shift mode were not timed. The correlation was not repeated after the ECO with the new margins (runs ``oei_top_eco_2`` and ``oei_top_final_7``), whose hold and setup are judged by sign-off itself. Neither extraction was compared with a field solver.

Tile views against the routed tile
==================================

The top's sign-off times each of the 14 ``oei_tile`` instances by the tile's timing views (``oei_tile_{slow,typical,fast}.lib``), which ``flow/oei_tile/10_views.tcl`` writes from the routed tile of run ``oei_tile_final_8``, one corner a session. Until now these views were compared only with each other (``make records-views``). A view whose clock-to-output at FF is shorter than the routed tile's own would hide a hold miss at the top, so each arc of the SS and FF views is now compared with the routed tile's extracted timing, in the way ``make handoff-check-model`` compares the top's models with flat timing.

What was run
------------

``make records-tile-views`` and ``make records-tile-views-test`` with ``THREADS=4 RECORDS_DIR=build/records_r5``, on the work tree at 0c8a81f with the scripts and rules that come with this record.

For each of SS and FF, ``scripts/records_tile_views.tcl`` opens a timer session of its own in the router. It reads the kit's standard cells of that corner (the same 15 Liberty files as the views' sessions), the routed netlist ``build/oei_tile/views/oei_tile.v`` and that corner's SPEF. No view of the tile is read, so the figures cannot come from the view under test. The session fails if any library holds a cell named ``oei_tile``, and the report lists every library read, which the comparison checks again. The constraints are ``constraints/oei_tile_func.sdc`` without its ``set_driving_cell`` lines, which is how the views' sessions write theirs. The rule compares this copy with ``build/oei_tile/10_views_{slow,fast}.sdc`` and stops if they differ.

The session then times every port against the ideal edge at ``clk``, as the views do. Each input gets an input delay of 0 and each output an output delay of 0, and the clock uncertainty is removed, since the views leave it to the top. Setup and hold come from the worst path of each input, with the 5% derates, since the views carry them in their checks. Clock-to-output (latest and earliest) and the clock insertion delay are taken with the derates removed, because the views hold them nominal for the top to derate.

``scripts/records_tile_views.py`` reads each view with the hand-off checks' Liberty reader and takes every setup, hold and clock-to-output arc at ideal slews. The late clock-to-output comes from the arcs without an ``sdf_cond`` and the early one from those with one. It also takes the view's ``max_clock_tree_path`` and ``min_clock_tree_path`` against the latest and earliest nominal clock arrival at a register. The check fails on any arc that differs by more than the hand-off tolerance (``HANDOFF_TOLERANCE``, 5 ps), on an arc that only one side has, on a view of another corner, on a line of the timing report that it cannot read, and on a driver whose net has loads but no parasitics.

Load on the outputs
-------------------

The output tables of a view are indexed by the total capacitance on the output net. Each output pin also lists a capacitance of its own, which is the tile's wire from the driver to the pin (0.24 to 9.23 fF in the slow view). A timer that reads the view adds that capacitance to the load outside. With one view instance driving a port with a 10 fF load, both the router and OpenSTA give ``red_data[95]`` a load of 15.18 fF at FF and a clock-to-output of 180.73 ps late and 170.09 ps early. This was run by hand, in ``build/records_r5/probe``. The routed tile gives 180.55 and 170.14 ps. So the check reads every output table at the constraints' 10 fF plus the pin's own capacitance.

Read at 10 fF alone, as ``scripts/handoff_liberty.py`` reads the top's models, the tile's views would seem optimistic by up to 14.07 ps at FF and 27.05 ps at SS (``scan_out[3]``), on 83 late FF arcs and 116 late SS arcs. That gap comes from the reading of the table, and the timer does not see it.

Results
-------

Both corners pass. The table gives the largest difference, view minus routed tile, for each corner and kind of arc.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 25 25

   * - Arc
     - Arcs
     - Corner
     - Largest difference (ps)
     - At
   * - setup
     - 336
     - SS / FF
     - +0.01 / -0.01
     - ``feed_data[224]`` / ``feed_data[162]``
   * - hold
     - 336
     - SS / FF
     - 0.00 / 0.00
     - every input
   * - clock-to-output, late
     - 160
     - SS / FF
     - +0.62 / +0.30
     - ``red_data[60]`` / ``scan_out[0]``
   * - clock-to-output, early
     - 160
     - SS / FF
     - -0.40 / -0.27
     - ``boys_index[0]`` / ``red_data[81]``
   * - insertion, latest
     - 1
     - SS / FF
     - 0.00 / 0.00
     - 169.97 / 113.97 ps
   * - insertion, earliest
     - 1
     - SS / FF
     - 0.00 / 0.00
     - 127.15 / 82.46 ps

``scan_en`` and ``test_mode`` are held by case analysis, so they are untimed on both sides. The view has no arc for either. In both sessions the 19 drivers without parasitics are full-adder ``CON`` outputs with no load. The FF part of ``build/records_r5/tile_views.txt`` reads:

.. code-block:: text

   setup       336 arcs, largest view - routed -0.01 ps at feed_data[162]
   hold        336 arcs, largest view - routed +0.00 ps at feed_addr[0]
   output_max  160 arcs, largest view - routed +0.30 ps at scan_out[0]
   output_min  160 arcs, largest view - routed -0.27 ps at red_data[81]
   max_clock_tree_path view 113.97 ps, routed tile 113.97 ps, +0.00 ps
   min_clock_tree_path view 82.46 ps, routed tile 82.46 ps, +0.00 ps
   untimed in the routed tile: scan_en test_mode
   tile view check fast: pass

The TT view was compared once by hand in the same way and passes too (largest difference 0.38 ps, ``scan_out[1]``). The rule checks SS and FF only.

Failing test
------------

``make records-tile-views-test`` runs the FF session again and gives the check four broken inputs. The first is a copy of the FF view in which the early clock-to-output of ``red_data[95]`` is made 8 ps faster (``scripts/records_tile_spoil.py``). The second is a timing report with one figure cut off, and the third is one without the hold figure of ``feed_addr[0]``. The last is a timing report that lists the view among the libraries read. Each fails, and the spoiled view fails on exactly one arc:

.. code-block:: text

   fault: output_min red_data[95] from clk: view 162.09 ps, routed tile 170.14 ps, -8.05 ps
   records tile views: build/records_r5/test/tile_views/cut.rpt:694: cannot read 'output_min boys_buf clk'
   fault: hold feed_addr[0] from clk: view 70.70 ps, no path in the routed tile
   fault: the timing session read the tile's own view oei_tile_fast
   records_tile_views failed on all four broken inputs

A session given a missing SPEF, and a session that read the FF view before the kit's cells, both stopped with an error. These were tried by hand and are not part of the test.

What this does not show
-----------------------

The views and the reference come from the same timer and the same extraction. So this shows that the views carry the routed tile's timing faithfully, not that this timing agrees with sign-off's extraction (see the record "oei_top parasitics, the flow's extraction against sign-off's"). Each table is checked at one point only: ideal slews, and 10 fF plus the pin's own capacitance. The slews that the top's clock tree and spine actually give at the tile's pins are not checked. The kit has one set of extraction rules, so the three corners' SPEF files are the same file. The check reads the views where the tile's build leaves them, and it does not rebuild them.

Worst path of each class at SS and FF
=====================================

The design is timed flat, with the routed netlist of each tile and its parasitics read below the tile's instance, as ``scripts/flat_timing.tcl`` does. These paths are taken from the layout of run ``oei_top_final_8`` (``final.v``, ``final.spef``) and the tile of run ``oei_tile_final_8`` (``views/oei_tile.v`` and the view's SPEF of each corner), at commit e2f54d6 with the record scripts as they stand in the work tree. ``make records-paths`` runs ``scripts/records_paths.tcl`` in one router session a corner, on the functional constraints (``constraints/oei_top_func.sdc``), and ``scripts/records_paths.py`` writes both corners to ``build/records/paths.txt``. The target took 2 minutes 27 seconds with one thread (``THREADS=1``).

Each class is one set of options to ``find_timing_paths``, and the worst path over all path groups is kept, for setup and for hold at each corner. A class that finds no path fails the timing session, after its report is written. The script fails as well on a missing or unreadable input, on a line it cannot read, on a class or a section that is missing from either corner's report, and on negative slack. ``make records-test`` gives the timing session a missing tile SPEF, which stops it with ``RECORD_TILE_SPEF build/records/test/missing.spef cannot be read``, and gives the script the SS report without its first accumulator line, which fails with ``no setup path of the class accumulator``. A class with no path was tried once by hand, with a false path from the load inputs added to a copy of the constraints: the SS session wrote ``none`` for both checks of ``load_inputs`` and stopped with ``no path for load_inputs setup, load_inputs hold``, and the script failed on that report.

.. list-table::
   :header-rows: 1

   * - Class
     - Paths taken
   * - load stream inputs, output
     - from the input ports ``load_*``, and to ``load_ready``
   * - result stream input, outputs
     - from ``res_ready``, and to the output ports ``res_*``
   * - APB inputs, outputs
     - from the input ports ``apb_*``, and to the output ports ``apb_*``
   * - from and into spine registers
     - from, and to, the registers of ``u_spine_west`` and ``u_spine_mid``
   * - tiles' feed inputs
     - through the ``feed_*`` pins of every tile instance
   * - SRAM outputs
     - from the nine fakeram macros, whose ``rd_out`` feeds the 2:1 buffer select ahead of the feed register
   * - from and into ``u_cdc_*`` registers
     - from, and to, the registers of ``u_cdc_apb`` and ``u_cdc_core``
   * - apb_clk to clk, clk to apb_clk
     - between the clocks, setup only, since hold is false between them
   * - accumulator loop
     - from ``u_acc_bank.acc`` to ``u_acc_bank.acc`` in every tile

Results
-------

Slacks are in ps. The paths of the least slack at each corner and check follow the table.

.. list-table::
   :header-rows: 1

   * - Class
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - load stream inputs
     - 28.0
     - 140.3
     - 287.3
     - 21.3
   * - load stream output
     - 229.6
     - 211.2
     - 402.9
     - 126.5
   * - result stream input
     - 29.7
     - 154.0
     - 300.7
     - 9.4
   * - result stream outputs
     - 206.9
     - 97.6
     - 351.9
     - 72.0
   * - APB inputs
     - 1,158.6
     - 111.9
     - 1,579.6
     - 48.4
   * - APB outputs
     - 1,158.6
     - 176.0
     - 1,579.6
     - 79.7
   * - from spine registers
     - 75.7
     - 71.2
     - 502.1
     - 25.9
   * - into spine registers
     - 179.8
     - 53.5
     - 493.1
     - 25.9
   * - tiles' feed inputs
     - 115.6
     - 156.2
     - 502.1
     - 62.5
   * - SRAM outputs
     - 263.2
     - 109.4
     - 544.4
     - 148.5
   * - from ``u_cdc_*`` registers
     - 551.2
     - 78.0
     - 810.1
     - 28.0
   * - into ``u_cdc_*`` registers
     - 624.7
     - 78.5
     - 858.7
     - 30.3
   * - apb_clk to clk
     - 742.3
     - not timed
     - 939.5
     - not timed
   * - clk to apb_clk
     - 885.7
     - not timed
     - 1,003.5
     - not timed
   * - accumulator loop
     - 31.0
     - 46.2
     - 516.3
     - 12.1

::

   least setup slack at SS: 28.0 ps, load stream inputs
     load_data[5] (clk) -> u_load.tag_valid[1]$_DFFE_PP_/D (clk)
   least hold slack at SS: 46.2 ps, accumulator loop
     g_tile[0].u_tile/u_acc_bank.acc[3][118]$_DFFE_PP_/QN (clk) -> g_tile[0].u_tile/u_acc_bank.acc[3][111]$_DFFE_PP_/SI (clk)
   least setup slack at FF: 287.3 ps, load stream inputs
     load_data[5] (clk) -> u_jobctl.next_buf$_DFFE_PP_/D (clk)
   least hold slack at FF: 9.4 ps, result stream input
     res_ready (clk) -> u_result.res_data[80]$_DFFE_PP_/D (clk)

The startpoint and endpoint of every entry are in ``build/records/paths.txt``. The least setup slack of the classes at SS (28.0 ps, ``load_data``) and the least hold slack at FF (9.4 ps, ``res_ready``) equal the worst of the whole design in the flat timing of the same layout (``reports/flat_slow_func.rpt`` and ``flat_fast_func.rpt``). The design's worst hold at SS (33.6 ps) lies outside these classes. The accumulator loop has 31.0 ps at SS in the flat timing too. The SRAM class's worst setup path at both corners runs from ``g_pair_table[0]`` through the buffer select into ``u_seq.feed_data``, with 263.2 ps to spare at SS.

Several hold paths end at a scan input (``SI``) of the next flop of a chain. The functional constraints hold ``scan_en`` low by case analysis, but the router still times the hold of the scan input, which is the shortest path from the spine, the ``u_cdc_*`` registers and the accumulator. These are real checks of the layout, as the chains are wired, though they carry no functional data. The worst APB input path is the combinational path from ``apb_paddr`` to ``apb_prdata``, so it stands for both APB classes.

What was not checked
--------------------

Only the functional mode was timed; shift mode is left to the flat timing and sign-off. The SRAM macros have typical views alone, timed at both corners with twice the cell derate that the constraints give them. Each corner reports 279 drivers without parasitics, as the flat timing does, and these were not looked into. A class is taken as its options select paths, so a spine path that passes through the tiles' feed pins is counted in both classes.

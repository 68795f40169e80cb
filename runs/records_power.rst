Power at TT on the (d|d) workload
=================================

The design is 14 instances of ``oei_tile``, the top's own cells and nine SRAM macros (seven ``fakeram7_256x256``, two ``fakeram_256x64``). Its power is taken from the layout of run ``oei_top_final_8`` (``final.v``, ``final.spef``) and the tile of run ``oei_tile_final_8`` (``views/oei_tile.v``, ``views/oei_tile_typical.spef``), read flat with each tile's parasitics below its instance, at commit e2f54d6 with the record scripts as they stand in the work tree. The corner is the typical one (TT, 0.7 V, 25 C), the only corner of the SRAM macros' views and the one that sign-off's power check uses. Clocks run at the functional constraints' periods (1,111 ps and 10 ns).

``make records-power`` runs the top bench's workload (``+test=workload +period_ns=1.111``, the run that sign-off's power check takes) in the simulator with a dump of the whole design, keeps the top's 26 ports of it (``scripts/records_ports.py``), and removes the full dump, which is 2.6 GB. The router then reads both levels at TT, plays the port dump through the flat netlist (the router's own step, kept in ``tools/``, as its README says) and writes the power of every leaf cell (``scripts/records_power.tcl``). ``scripts/records_power.py`` groups the cells by tile, top and macro and writes ``build/records/power.txt``. It fails on a missing or unreadable file, a line it cannot read, a missing section, a cell with no threshold flavour, fill or taps that draw power, and cells whose sum differs by more than 0.1% from the router's own total. The whole target took 24 minutes 17 seconds with two threads (``THREADS=2``), nearly all of it in the router's simulation. ``make records-test`` gives the port filter a dump without ``load_valid`` (it fails with ``scope oei_top_tb.dut has no signal for the ports load_valid``), the power session a missing dump (``RECORD_VCD build/records/test/missing.vcd cannot be read``) and the script a summary without the clock group (``group 'clock' is missing``).

Activity
--------

The switching activity comes from the workload, simulated through the routed gates of both levels. The bench's run covers 55,160 cycles of ``clk`` and 6,128 of ``apb_clk`` (61.3 us, from reset to the last result), and the power is the mean over the whole run, as sign-off takes it. The router reports:

::

   Toggle coverage: 587557 of 605588 nets moved, with 89.1% of the capacitance; 179514 in under 1 cycle in 1000, with 35.2%.
   Played 55160 cycles of clock clk from 64 starts of the registers with no delays.
   Outputs with no function: 1920. They move at random, 0.100 times a cycle at duty 0.50.
   Energy:         9.998206e-06 J in 6.128220e-05 s: registers 36.4%, logic 35.0%, clock 14.2%, blocks and pads 14.4%; of all, glitches 0.0%, ports' nets 0.0%.

These assumptions follow from it:

* The gates are simulated with no delays, so glitches are not counted.
* The registers start from 64 random states. The resets clear the control registers at the start of the run, and a data register keeps its random start until it is first written.
* The SRAM macros' views have no function, so their 1,920 read-data outputs are moved at random, 0.1 times a cycle at a duty of 0.5. The logic that they feed (the buffer selects, the feed and Boys registers) is charged for that activity, whatever the workload reads.
* The clock gates are taken to be simulated like other cells, so that a gated tree moves only in the cycles that its enable allows. This was not checked net by net.

With the router's default activity instead (0.1 transitions a cycle at every input, propagated through the logic), the same layout gives 1,156 mW. That figure was read by hand on the scratch copy of this layout (``build/exp_mid2``) and is not used here, since it toggles the tiles' datapaths far more than the workload does.

Results
-------

.. list-table::
   :header-rows: 1

   * - mW
     - Internal
     - Switching
     - Leakage
     - Total
   * - one tile (``g_tile[0]`` to ``g_tile[13]``)
     - 5.470 to 5.477
     - 3.702 to 3.709
     - 0.043
     - 9.216 to 9.229
   * - 14 tiles
     - 76.636
     - 51.888
     - 0.602
     - 129.126
   * - top, own cells
     - 5.594
     - 4.802
     - 0.203
     - 10.599
   * - one SRAM macro
     - 2.421 to 2.422
     - 0.002 to 0.072
     - 0.129
     - 2.552 to 2.623
   * - 9 SRAM macros
     - 21.794
     - 0.471
     - 1.160
     - 23.425
   * - design
     - 104.025
     - 57.161
     - 1.965
     - 163.150

The tiles draw 79.1% of the design's power, the top's own cells 6.5% and the SRAM macros 14.4%. Every tile is within 0.15% of the others. A tile draws 9.22 mW here, against the 5.11 mW of the tile's own sign-off run on its own bench. Of the router's groups, registers take 59.4 mW, logic 57.2 mW and the clock trees 23.2 mW.

The SRAM macros are counted at their Liberty power. Their views charge an energy on each edge of the clock pin, whether or not the macro is enabled, so each draws 2.42 mW of internal power while idle, and the nine leak 1.16 mW together. Sign-off adds the specification's budgets (4.0 mW for each ``fakeram7_256x256``, 1.2 mW for each ``fakeram_256x64``, 30.4 mW in all) on top of that Liberty power. With the budgets added in the same way, the design draws 193.6 mW.

Leakage by flavour
------------------

Leakage is Liberty's at TT, weighted by the simulated state of each cell. Fill, decap, taps and end caps have no power views and are not counted.

.. list-table::
   :header-rows: 1

   * - uW
     - LVT
     - RVT
     - SLVT
     - All
   * - one tile, mean
     - 2.3
     - 5.3
     - 35.4
     - 43.0
   * - 14 tiles
     - 31.6
     - 74.3
     - 496.2
     - 602.1
   * - top, own cells
     - 20.3
     - 5.9
     - 176.4
     - 202.5
   * - all cells
     - 51.9
     - 80.1
     - 672.6
     - 804.6
   * - SRAM macros
     -
     -
     -
     - 1,160.1
   * - number of cells, all levels
     - 38,723
     - 515,784
     - 23,253
     - 577,760

SLVT cells are 4.0% of the cells of this layout and leak 83.6% of the cells' leakage. The SRAM macros' fixed 128.9 uW each adds up to more than the leakage of all the cells.

Against sign-off
----------------

Sign-off's power check of the release run ``oei_top_signoff_5`` gives 135.1 mW for the top on the same workload at TT, of which 125.0 mW is in macros. That matches, within 0.4 mW, the SRAMs' Liberty power and budgets (53.8 mW in this record) and the fourteen tiles at the 5.11 mW that the tile's own whole run measured on the tile's bench (71.6 mW). The top's own cells come to 10.1 mW there, against 10.6 mW here. The earlier run ``oei_top_signoff_4`` gave 63.3 mW, which holds no tile power; that run started while the tile's whole run was still in progress.

The tiles differ most: 9.2 mW each here against the tile run's 5.11 mW. The tile's own bench is not the top's workload, and here each tile is simulated in place with the workload's activity through its own gates. On this record the design draws 163.2 mW without the SRAM budgets and 193.6 mW with them, 1.43 times sign-off's figure. The causes of the gap at the top's own cells (0.5 mW) were not split: the two simulations differ (sign-off simulates the top's netlist with the tiles as blocks, the router the flat gates with random SRAM read data), and a top net that runs into a tile carries the tile's own wires and pins in the flat read.

What was not checked
--------------------

Only the typical corner was run, since the SRAM macros have no other views. The 279 drivers without parasitics that the flat timing also reports were not looked into. The SRAM power relies on the fakeram views, which are placeholders whose energy is nearly all on the clock pin, whether the macro reads, writes or idles. The figures above are from a router session started by hand with the target's settings, on the port dump of the bench at commit e2f54d6. The whole target was then run on the bench of commit 780a001, which adds directed tests outside the workload, into a separate folder (``RECORDS_DIR=build/records/make_check``). Its port dump had the same 125,873 changes over 53,626 bench cycles, and its ``power.txt`` is identical to that of the first session. The simulation step was last changed to the bench rule of the tools' make include, and gave the same port dump again. The simulation and the activity step then moved into the tools' make include and a hook of the router's (``tools/hooks/power_activity.tcl``), and the whole target was run once more at commit 2699b50 with ``THREADS=3`` into ``build/records_check``: its ``power.txt`` is the same but for sign-off's figure, which it reads from ``runs/signoff.csv`` and which is now 135.1 mW.

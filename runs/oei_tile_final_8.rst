oei_tile layout with scan enable timed in shift mode (run oei_tile_final_8)
===========================================================================

``make tile-views tile-gds`` with the tile's layout stages at 8 threads, on the constraints of commit 4f7fab9, into a separate build folder (``TILE_DIR``) that then replaced the tile's own. The front half, from the floorplan to detailed placement, came out the same as run ``oei_tile_final_7`` (identical DEFs), because only the shift-mode constraints changed. The stages from the clock tree on were rebuilt, in 5 minutes 15 seconds in all.

Cause
-----

Shift mode held ``scan_en`` at 1 by case analysis, so its tree to the scan flops and clock gates was timed in neither mode. With the constant lifted, sign-off's timing of the old layout showed one hold miss in shift mode at every corner, from ``scan_en`` through its port buffer to ``red_data[3]`` SE, -12.7 ps at FF. The flop's clock arrives 17 ps after the mean arrival that the port's budget counts from, and the path is two cells long. ``test_mode`` stays held at 1 in shift mode, since it is static for a whole test session.

Fix
---

``constraints/oei_tile_shift.sdc`` leaves ``scan_en`` free with the tile's port budget (0 to 6,000 ps of the 10 ns shift period). The flow reads both modes in every repair session, so the clock-tree stage repaired the scan enable's hold ends with the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oei_tile_final_7``
     - This run
   * - flow's final slack, SS setup / FF hold
     - +58.4 / +10.2 ps
     - +31.0 / +10.2 ps
   * - hold buffers (clock-tree stage)
     - 739
     - 794
   * - cells placed, without taps
     - 36,982
     - 37,213
   * - SLVT share (``scripts/vt_share.py``)
     - 3.6%
     - 3.0%

Sign-off's timing group on this layout (``signoff run ... --only timing``, a copy of the configuration pointing at the new folder) passes: slack 30 of 30 items, electrical, parasitics and corners. Setup now binds on the accumulator loop (``u_acc_bank.acc[1][35]`` to ``acc[3][76]``), 31 ps in the flow's final report. Two more draws of sign-off's DRC windows (``--seed 2`` and ``--seed 3``, 36 of the die's 132 windows each) pass, with no marker outside the rules that stock blocks break too. The whole sign-off run on this layout is ``oei_tile_signoff_2``.

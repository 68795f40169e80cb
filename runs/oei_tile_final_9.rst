Tile with the 14-bit wrap count (runs oei_tile_final_9 and oei_tile_1g_7)
=========================================================================

``make tile-views`` at 6 threads and ``make GRADE=1g tile-views`` at 5 threads, at commit 0b86ed4, from the tile's RTL with the accumulators' wrap count widened from 12 to 14 bits. The count is updated a cycle after the add, outside the accumulator loop, so the change adds eight count flops and two read-out flops and moves no stage. The floorplan takes the read-out's width from the netlist, so the two new ``red_wrap`` pins join the east group in bit order and the pins after them move east by two pin pitches. The 1 GHz tile takes every pin from the 900 MHz tile's floorplan, so both tiles have the same abstract again (``cmp``).

The 1 GHz tile was built a second time at 5 threads after a change to the grade's settings file that touches only the top, and gave the same DEF (``98b9d3ce...``) and views.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's final stage)
     - ``oei_tile_final_8`` (12-bit)
     - ``oei_tile_final_9``
     - ``oei_tile_1g_6`` (12-bit)
     - ``oei_tile_1g_7``
   * - setup at SS
     - +31.0 ps
     - +28.6 ps
     - +36.0 ps
     - +29.4 ps
   * - hold at FF
     - +10.2 ps
     - +10.0 ps
     - +10.1 ps
     - +9.6 ps
   * - cells without taps
     - 37,213
     - 37,357
     - 37,550
     - 37,472
   * - cell area, share of the 11,297 um2 core
     - 6,592 um2
     - 6,642.7 um2, 58.80%
     - 6,652 um2, 58.88%
     - 6,633.0 um2, 58.72%
   * - SLVT share
     - 3.0%
     - 2.9%
     - 1.9%
     - 2.4%
   * - mean register clock arrival at SS (views)
     - 147.6 ps (rebuilt at 75bc656)
     - 145.2 ps
     - not recorded
     - 145.5 ps
   * - final DEF
     - ``a52dfe11...``
     - ``1c490931...``
     - not recorded
     - ``98b9d3ce...``

``make check-utilization`` passes both (57 to 59% of the core), and ``scripts/vt_share.py`` gives 2.9% and 2.4% against the 28% cap. The released tile was rebuilt from commit 75bc656 in a scratch folder to compare its clock: its mean arrival is 2.4 ps later than the widened tile's, so the tile is not the cause of the later clock that the first top on it showed (``runs/oei_top_final_13.rst``).

The sign-off runs of these layouts are ``oei_tile_signoff_6`` and ``oei_tile_1g_signoff_3`` (``runs/signoff.csv``).

oei_top layout with the tile's tap master (run oei_top_final_9)
==============================================================

``make top-gds`` with the top's stages at 8 threads, on the tile of run ``oei_tile_final_8``, from the floorplan stage of the layout of run ``oei_top_final_8``. The only change is the tap master of the top's rows.

Cause
-----

Sign-off's lvs check of ``oei_top_signoff_5`` counted 2,562 n-wells that reach no tap, every row pair of the fourteen tiles (14 x 183), each reported at the middle of its tile. Its wells item knows a cell as a tap by the LEF class of the masters that the top's own database instantiates. The top's rows used ``TAPCELL_ASAP7_75t_L`` and the tile's rows ``TAPCELL_ASAP7_75t_R``. No instance of the top used the tile's master, so the tile's taps were not taken as taps at the top. The pending row had put the fault on the tool, which traces the tile only to its pins; that was not the cause.

Change
------

The top's rows take the tile's master, ``TAPCELL_ASAP7_75t_R`` (``flow/oei_top/settings.tcl``). Both masters are of class CORE WELLTAP and 0.108 x 0.27 um, so every tap and endcap stays where it was.

Results
-------

- Placement, clock tree and routing are those of ``oei_top_final_8``: the ``NETS`` and ``SPECIALNETS`` sections of ``final.def`` are byte-identical, and the four reports of ``make top-flat-timing`` are byte-identical to that run's. All 24 chains shift (``make top-scan-shift``).
- The components differ in the taps and in the fill. The final stage's filler placement gives a gap the flavour of the cells beside it, so with RVT taps 116,044 fill and decap cells changed from LVT to RVT (fill and decap cells by flavour, LVT, RVT and SLVT: 150,840, 90,314 and 19,384 before, 34,796, 206,358 and 19,384 now). Sign-off's leakage figure on the workload is unchanged by it (1.373 mW in ``oei_top_ir_1``, as in ``oei_top_signoff_5``).
- ``signoff run signoff/oei_top.toml --only lvs --out build/signoff/oei_top_lvs_r41``: PASS, 7 of 7 items, 424 s. Its wells item reads "0 n-wells reach no tap", against 2,562 in ``oei_top_signoff_5`` on ``oei_top_final_8``.

.. list-table::
   :header-rows: 1

   * - lvs item (sign-off 1.6d)
     - ``oei_top_signoff_5`` (``oei_top_final_8``)
     - this run
   * - wells
     - fail, 2,562 n-wells reach no tap
     - pass, 0
   * - gds/wires, gds/cells, devices, ports, shorts, opens
     - pass
     - pass (0 of 529 ports unlabelled, 0 of 61,659 nets open)

The ``oei_top:lvs`` row is taken out of ``signoff/pending``. ``scripts/well_taps.py`` and ``scripts/gds_cell_names.py``, which stood in for the wells item and served only that row, are taken out with their make targets.

Release 1.1
===========

Release 1.1 of Spirula-OEI is commit a8c5eca. It holds the RTL frozen at 129989a, unchanged since release 1.0, the tile of run ``oei_tile_final_8``, unchanged and still signed off, the top of run ``oei_top_final_9`` and the hand-off views of the top in ``views/oei_top/``.

What changed since 1.0
----------------------

Release 1.0 (2699b50) delivered the top at SIGNOFF OPEN, open on the n-well item of lvs alone, which was kept as a tool row. Three findings of a reading of that release (Design review, R4-1 to R4-3) were fixed.

- The n-well row had a cause on the project's side. Sign-off's wells item knows a cell as a tap by the masters that the top's database instantiates, and the top's rows used ``TAPCELL_ASAP7_75t_L`` where the tile's use ``TAPCELL_ASAP7_75t_R``, so none of the tile's taps counted. The top now uses the tile's master. The top was built again from its floorplan stage (run ``oei_top_final_9``). Its nets, special nets and flat timing reports are byte-identical to those of ``oei_top_final_8``, and the fill beside the taps follows their flavour. The wells item counts 0 untied n-wells, against 2,562 (``runs/oei_top_final_9.rst``). The pending row is gone, and so are ``scripts/well_taps.py`` and ``scripts/gds_cell_names.py``, which stood in for that item.
- The top's sign-off power gives each tile 9.23 mW, its power on the top's workload from the power record, in place of the 5.11 mW of the tile's own bench. Sign-off's drop files show every tile drawing its current through the top's grid, with the worst drop at the SRAM macros (``runs/oei_top_ir_1.rst``, ``make records-ir``). The project's own drop check of the routed top (``make top-ir-final``) is removed. The grid stage's check keeps a test (``make top-ir-test``).
- The packaged constraints are plain SDC, one file for each mode and corner, and are read without sign-off's helper (``flow/oei_top/handoff_sdc.tcl``). ``make handoff-check-sdc`` reads each alone and matches every port's slack to the committed SDC's within 0.1 ps, and its test fails with the ``source`` line kept and with one budget changed. The committed constraints that the flow and sign-off read are unchanged.

Runs
----

All at commit a8c5eca, in a clean clone with an empty ``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS="--record -j 10"``
     - exit 0 in 5,826 s (97 minutes). Both levels were built from the RTL, followed by both whole sign-off runs, the top's small views, flat timing of both levels and the scan shift. The layouts, netlists and flat timing reports are byte-identical to the work tree's build of ``oei_tile_final_8`` and ``oei_top_final_9``. ``--record`` rewrote ``runs/signoff.csv`` unchanged.
   * - ``oei_tile_signoff_4`` (inside that run)
     - SIGNOFF PASS, 27 checks passed
   * - ``oei_top_signoff_6`` (inside that run)
     - SIGNOFF PASS, 30 checks passed, lvs among them. The drc check ran 584 windows clean in 3,376 s; the rebuilt check found 8 of 8 views equal
   * - ``signoff run signoff/oei_tile.toml --release -j 4``
     - SIGNOFF PASS, 28 checks passed, the record check within 2% of ``runs/signoff.csv`` among them; 1,354 s
   * - ``signoff run signoff/oei_top.toml --release -j 5``
     - SIGNOFF PASS, 31 checks passed, the record check within 2% of ``runs/signoff.csv`` among them; drc 584 windows clean; 5,881 s
   * - ``.ci/run`` (``make ci``), ``THREADS=4``
     - 9 of 9 targets passed in 765 s
   * - ``make handoff HANDOFF_RUN=oei_top_final_9``, ``make handoff-check``, ``make handoff-test``
     - exit 0 in 201 s. 27 views were written to the manifest. The model check, the abstract check, the files check and the SDC check all pass (the largest gap between a model and flat timing is 2.55 ps), and each test sees its check fail

Before the release commit, the layout of ``oei_top_final_9`` was checked in the work tree. ``signoff run --only lvs`` passed (``oei_top_lvs_1``), ``--only drc`` passed 584 windows (``oei_top_drc_final_9``) and ``--only power,ir`` with the new tile power passed (``oei_top_ir_1``). ``--only power --record`` renewed the power figure in ``runs/signoff.csv`` (192.72 mW), so that the record check of the release runs compares against the new power.

Targets
-------

Sign-off figures come from ``oei_top_signoff_6`` and ``oei_tile_signoff_4``. Flat timing of both levels is from ``make top-flat-timing`` in the same build, and is byte-identical to ``oei_top_final_8``'s.

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Target (the specification's)
     - Limit
     - Measured
     - Run
   * - core clock at SS
     - 1.111 ns
     - tile +40.3 ps; top +17.1 ps (sign-off), +28.0 ps (flat, both levels)
     - ``oei_tile_signoff_4``, ``oei_top_signoff_6``, ``oei_top_final_9``
   * - hold at SS and FF
     - 0 ps
     - tile +6.9 ps; top +17.8 ps at FF and +37.6 ps at SS (sign-off), +9.4 ps at FF and +33.6 ps at SS (flat)
     - as above
   * - insertion delay to every flop through the hierarchy
     - 595 ps
     - 528.4 to 586.8 ps at SS, 374.0 to 452.1 ps at FF (flat); 522.5 ps (sign-off's figure, the mean at the top's flops)
     - ``oei_top_final_9``, ``oei_top_signoff_6``
   * - skew
     - 100 ps
     - 58.4 ps at SS, 78.1 ps at FF (flat, every flop of both levels); 54.6 ps (sign-off, the top's flops); 29.2 ps in the tile
     - ``oei_top_final_9``, ``oei_top_signoff_6``, ``oei_tile_signoff_4``
   * - tile insertion delay (plan's budget)
     - 170 ps
     - 164.6 ps
     - ``oei_tile_signoff_4``
   * - accumulator loop in each tile instance
     - positive
     - +31.0 ps at SS in all fourteen
     - ``oei_top_final_9``
   * - SLVT share
     - 28%
     - tile 3.0%, top 13.6%
     - ``scripts/vt_share.py`` in ``make signoff``
   * - tile outline and utilization
     - 1.0 to 1.25, 58%; die 12,050 to 12,450 um2
     - 1.15, 58.4%, 12,236 um2
     - ``oei_tile_signoff_4``
   * - top outline
     - 290,000 um2
     - 286,953 um2
     - ``oei_top_signoff_6``
   * - throughput, (d|d) over 256 charges, scaled to 16 tiles
     - 15 micro-ops a cycle
     - 15.13 (13.235 on 14 tiles), measured at the tiles and equal to the model
     - ``make bench-monitors``, ``oei_top_signoff_6``
   * - Boys lookup without contention
     - 10 cycles
     - 9 cycles to the landing buffer, measured at the tiles; sign-off's goal reads the model's 8
     - ``make bench-monitors``, ``oei_top_signoff_6``
   * - static drop per rail
     - 1% tile, 2% top
     - tile 0.27%; top 1.29% (VSS, at the SRAMs), 0.83% (VDD), with each tile at 9.23 mW; 0.46 to 0.74% at the tiles
     - ``oei_tile_signoff_4``, ``oei_top_signoff_6``, ``oei_top_ir_1``
   * - coverage of lines and branches
     - 90%
     - tile 100% and 100%; top 99.85% and 99.86%
     - both whole runs
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - tile 29 and 20; top 27 and 14 (draw 3: 28 and 15; draw 2: 21 and 16, below the bar)
     - both whole runs, ``runs/mutants.rst``
   * - placed cells of the design
     - 498,000
     - 607,024 with taps, 577,760 without
     - ``make records`` on ``oei_top_final_8`` (same cells)

Power at TT on the workload: sign-off 192.7 mW for the top, with each tile at 9.23 mW; the power record 163.2 mW for the design without the SRAM budgets, 129.1 mW of it in the tiles (``runs/records_power.rst``).

Views
-----

The committed views are unchanged since 1.0: the clean build's copies of ``make handoff-built`` equal them (sign-off's rebuilt check, 8 of 8), since the tap master moves nothing that the abstract or the models hold. The large views and the SDCs are outputs of ``make handoff`` and are not committed. Checksums from the manifest of the clean build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - sha256
   * - ``views/oei_top/oei_top.lef``
     - c729b686226733d2dfe86d9c7c3575177fb213bc25b03a91411c9095c508aebf
   * - ``views/oei_top/oei_top_func_slow.lib``
     - c50171daeaf1361a5b1968e09781e0b9806260764fd20f3e7bc084ed777a037d
   * - ``views/oei_top/oei_top_func_typical.lib``
     - 008aa07841fa70f434d4ad5634f5a55f90a0049f879dcb7e4ca4c63867994382
   * - ``views/oei_top/oei_top_func_fast.lib``
     - c4595a0dcd48c32e6517cd666b25780707e3371837b408a5beaa13c3b2b2a29d
   * - ``views/oei_top/oei_top_shift_slow.lib``
     - 83c3ebce84017d20f0ef6ba0135d182c1878c982e7d661ad6cb02475a932a319
   * - ``views/oei_top/oei_top_shift_typical.lib``
     - 3ba89d4fba5a9146ef349027bb2bcf579725eaca19895ebf2685a3186f5efb9b
   * - ``views/oei_top/oei_top_shift_fast.lib``
     - 0e062cde0e651eab55b0bd9877aa6a8cd152e6fd17625bcda3f6d8fa340e45f4
   * - ``views/oei_top/oei_top_scan.json``
     - b8e2852fad5b100dac473b4104051cf73aa98f826e9e5b04c387b6fd892cabca
   * - ``oei_top.def``
     - 34202c4dbc6b6216bc25f04eb7498c250606a152697238df8fc8551f1d2ea755
   * - ``oei_top.gds`` (as sign-off judged it in the clean build)
     - 7a3bb100be9afbb79fbb9a43a30bd76e1d771e82e2a84eb5e624f77417faf518
   * - ``oei_top.v``
     - 8990e330348a827cb48b55780654ca7d4442502a4f1830f810a3f6a9ffb46db8
   * - ``oei_top_slow.spef``, ``_typical``, ``_fast`` (the three are equal)
     - d3eeba4cd9061ee2c2ece069315eb3bfc428744a574fec796f9ee337114c6534
   * - ``oei_top_func_fast.sdc``
     - f5e6e01bb929982a9d57ca9494e5e3ee005c604f2ec5a57a0cbe4f8df92b62c6
   * - ``oei_top_func_fast_model.sdc``
     - 7e1cd5fbd01fbfb27730fbc20b829804db45c44d40e93dc581460f4d85dd4033
   * - ``oei_top_func_slow.sdc``
     - 4fe7f26a1ad37149356b6e0716410af56afd2bacf3577511c159757779fdf14d
   * - ``oei_top_func_slow_model.sdc``
     - a04dc9687f9b2f495a5493d68f55c81e7699366cec9ab3752bcd7a0918bc7892
   * - ``oei_top_func_typical.sdc``
     - 2adf96b3c4a875565021bc693fdfc2a273c18ac6c4bca08e3f20de882a2e9ad4
   * - ``oei_top_func_typical_model.sdc``
     - 966e3f57712a1804ea23bac9df21ef6df6a574828f77993d9c7c593aa0a905bf
   * - ``oei_top_shift_fast.sdc``
     - 7299d65035226f41a905ab65b359c3a171b041c4828760cb3a7b05383ccc6ee4
   * - ``oei_top_shift_fast_model.sdc``
     - 7328caecfb96bc08ca7e0ab6493d0667b8f2cbfde09792388628dc7323d6fa03
   * - ``oei_top_shift_slow.sdc``
     - c22bde5001fd7d450a5a8e9b4338e0ccc0c3c40c5943f41e4731efd1bf810cf7
   * - ``oei_top_shift_slow_model.sdc``
     - d84fce6945698863884a9a65fa1d8eab6379e9c7fd88bcbb258f2620660b9510
   * - ``oei_top_shift_typical.sdc``
     - cb89dfb0ebd9c295c0468ff4f89d0fd613e57e8a69f71fdf47b04e55b07bb20d
   * - ``oei_top_shift_typical_model.sdc``
     - 11d6ae98cc59806c62dcec2f2c2b60777e91b4a490c0aa3ea14ca7222790de0a

The GDS carries the time at which it was written, so its checksum differs between builds. The DEF, the netlist and the SPEF are byte-identical to the work tree's build.

Excerpt of the top's release run::

   signoff 1.6d: oei_top (block, asap7)
   PASS  lock rebuilt size structure design placement crossings grid electrical parasitics
         slack corners equiv bench lvs power coverage rtl macros clocks constrained exceptions
         sdc ir gatesim routing mutants drc levels goals record
   N/A   frozen (the configuration freezes nothing), antenna (the kit has no rules),
         faults (no [[fault]] is listed)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 5872 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS oei_top: 31 passed; not applicable: frozen, antenna, faults

``signoff/pending`` is empty: no item is open at either level.

After the release commit
------------------------

Only documents, run records and one record script followed the release commit. ``make records-views`` (``scripts/records_views.py``) reads the tile's views and the top's models at SS, TT and FF and shows that every clock arc is slower at each corner than at the next faster one, so no view carries the slow corner's delays (``runs/records_views.rst``). It builds nothing and changes no view.

Open items
----------

- Sign-off's second mutant draw at the top catches 21 of 30, below the bar of 26. Its survivors are argued, not proved, out of reach.
- Sign-off's Boys latency goal reads the model's figure. The bench's monitors measure 9 cycles, outside sign-off.
- Two departures from the plan remain, as the README lists them: the 2:1 buffer select ahead of the feed register, and the tile's feed clock gate enabled from its input pin.
- Insertion delay at SS lies 8.2 ps inside its limit.
- The packaged SDCs take their reference registers and mean arrivals from the router's extraction of the packaged SPEF, and sign-off from its own extraction. They differ by up to 0.74 ps in the reset bounds at SS, and the ``apb_clk`` reference register is another of its registers of nearly the same arrival. The files keep the committed constraints' Tcl variables and loops, which a timer that reads Tcl takes.

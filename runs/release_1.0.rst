Release 1.0
===========

Release 1.0 of Spirula-OEI is commit 2699b50. It holds the RTL frozen at 129989a, the tile of run ``oei_tile_final_8`` and the top of run ``oei_top_final_8``, and the hand-off views of the top in ``views/oei_top/``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Run
     - Commit
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS="--record -j 10"``, clean clone, empty ``HOME``
     - 780a001
     - exit 0 in 5,586 s (93 minutes): both levels built from the RTL, both whole sign-off runs, the top's small views, flat timing, scan shift, the n-well and cell-name checks and their tests
   * - ``oei_tile_signoff_3`` (inside that run)
     - 780a001
     - SIGNOFF PASS, 27 checks passed, 634 s
   * - ``oei_top_signoff_5`` (inside that run)
     - 780a001
     - SIGNOFF OPEN, 29 checks passed, lvs open on the n-well tool row alone
   * - ``.ci/run`` (``make ci``), clean clone, empty ``HOME``, ``THREADS=4``
     - b5ba8c8
     - 9 of 9 targets passed in 867 s
   * - ``.ci/run`` (``make ci``), clean clone, empty ``HOME``, ``THREADS=8``
     - 41dfb0c
     - 9 of 9 targets passed in 578 s
   * - ``signoff run signoff/oei_tile.toml --release``
     - 2699b50
     - SIGNOFF PASS, 28 checks passed (the record check among them, within 2% of ``runs/signoff.csv``), 908 s
   * - ``signoff run signoff/oei_top.toml --release``
     - 2699b50
     - SIGNOFF FAIL: 30 checks passed (the record check among them), lvs failed on the n-well tool row, which a release run may not leave open; 3,459 s
   * - ``signoff run signoff/oei_top.toml --only drc --seed 3``
     - c5c425a
     - 584 further windows clean on the same layout

The commits from 780a001 to 2699b50 change the record scripts and their make rules, the project's own drop check (``make top-ir-final``), a tools hook for the power record, run records and documents (``git diff --stat 780a001 2699b50``). No layout stage reads them, and neither does sign-off. The DEF and the netlist of the clean build equal those of the work tree's build of ``oei_top_final_8`` byte for byte. The GDS files differ between the two builds only because each carries the time at which it was written.

Targets
-------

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
     - ``oei_tile_signoff_3``, ``oei_top_signoff_5``, ``oei_top_final_8``
   * - hold at SS and FF
     - 0 ps
     - tile +6.9 ps; top +17.8 ps at FF and +37.6 ps at SS (sign-off), +9.4 ps at FF (flat)
     - as above
   * - insertion delay to every flop through the hierarchy
     - 595 ps
     - 528.4 to 586.8 ps at SS, 374.0 to 452.1 ps at FF (flat); 522.5 ps (sign-off's figure)
     - ``oei_top_final_8``, ``oei_top_signoff_5``
   * - skew
     - 100 ps
     - 58.4 ps at SS, 78.1 ps at FF (flat, every flop of both levels); 54.6 ps (sign-off, the top's flops); 29.2 ps in the tile
     - ``oei_top_final_8``, ``oei_top_signoff_5``, ``oei_tile_signoff_3``
   * - tile insertion delay (plan's budget)
     - 170 ps
     - 164.6 ps
     - ``oei_tile_signoff_3``
   * - accumulator loop in each tile instance
     - positive
     - +31.0 ps at SS in all fourteen
     - ``oei_top_final_8``
   * - SLVT share
     - 28%
     - tile 3.0%, top 13.6%
     - ``make records``
   * - tile outline and utilization
     - 1.0 to 1.25, 58%; die 12,050 to 12,450 um2
     - 1.15, 58.4%, 12,236 um2
     - ``oei_tile_signoff_3``
   * - top outline
     - 290,000 um2
     - 286,953 um2
     - ``oei_top_signoff_5``
   * - throughput, (d|d) over 256 charges, scaled to 16 tiles
     - 15 micro-ops a cycle
     - 15.13 (13.235 on 14 tiles), measured at the tiles and equal to the model
     - ``make bench-monitors``, ``oei_top_signoff_5``
   * - Boys lookup without contention
     - 10 cycles
     - 9 cycles to the landing buffer, measured at the tiles; sign-off's goal reads the model's 8
     - ``make bench-monitors``, ``oei_top_signoff_5``
   * - static drop per rail
     - 1% tile, 2% top
     - tile 0.27%; top 1.29% (sign-off), 1.93% VDD and 1.88% VSS with every tile at its 25 mW budget (own check)
     - ``oei_tile_signoff_3``, ``oei_top_signoff_5``, ``make top-ir-final``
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
     - ``make records``

Power at TT on the workload: sign-off 135.1 mW for the top with each tile at its own run's 5.11 mW; the power record 163.2 mW for the design, 129.1 mW of it in the tiles (``runs/records_power.rst``).

Views
-----

The committed views are those that ``make handoff-views`` copied from the build of ``oei_top_final_8``. Sign-off's rebuilt check in ``oei_top_signoff_5`` found the clean build's copies equal (8 of 8). The large views are outputs of ``make handoff`` and are not committed.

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
   * - ``oei_top.def`` (``make handoff``)
     - afea9d236fb8f5c76507cbff8cd2302c00cc57c737d8cf64d2d9f77f6dd7db35
   * - ``oei_top.gds`` (``make handoff`` on the clean build, as sign-off judged it)
     - b5a1b48990e3a6f2c81776dd53419af395545bc7ccef32727e9f0ad991fa3b8d
   * - ``oei_top.v`` (``make handoff``)
     - 9811dea6d3e85d43acd99f279b7059f8ce37a618af1991bceb51ed6a43e06f28
   * - ``oei_top_slow.spef``, ``_typical``, ``_fast`` (``make handoff``)
     - d3eeba4cd9061ee2c2ece069315eb3bfc428744a574fec796f9ee337114c6534 (the three are equal)

``make handoff-check-model`` and ``make handoff-check-abstract`` passed on this layout, with their tests (the largest model gap 2.55 ps against 5 ps). ``make handoff HANDOFF_RUN=oei_top_final_8`` at 2699b50 on the clean build wrote the manifest (19 views, commit 2699b50), and ``make handoff-check-files`` found the packaged DEF, GDS and SDCs equal to those that ``oei_top_signoff_5`` judged, the netlist wired as the DEF, and the SPEFs equal to the layout's; ``make handoff-check-files-test`` failed it on a netlist with one buffer input moved.

Open items and tool rows
------------------------

- ``oei_top:lvs``, a tool row in ``signoff/pending``: sign-off's n-well item counts the tiles' 2,562 n-wells without their taps. Tried again with sign-off 1.6d on this layout, same count. ``make top-well-taps`` stands in (every n-well of the tile and of the top's rows holds a tap's well tie) and ``make top-well-taps-test`` shows it fail.
- Sign-off's drop figure for the top did not move when its power came to include the tiles; ``make top-ir-final`` stands beside it with the tiles' current.
- Sign-off's second mutant draw at the top catches 21 of 30, below the bar; its survivors are argued, not proved, out of reach.
- Sign-off's Boys latency goal reads the model's figure; the bench's monitors measure 9 cycles outside sign-off.
- The 2:1 buffer select ahead of the feed register, and the tile's feed clock gate enabled from its input pin, as the README lists them.
- Insertion delay at SS lies 8.2 ps inside its limit.
- The top's release run fails on the n-well tool row alone, so the top is delivered at SIGNOFF OPEN and is not signed off.

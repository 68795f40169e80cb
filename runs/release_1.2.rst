Release 1.2
===========

Release 1.2 of Spirula-OEI is commit c1093ff. It holds release 1.1's tile (run ``oei_tile_final_8``) and released top (run ``oei_top_final_9``), both built again from the frozen RTL, constraints and flow scripts, and the ECO's top (run ``oei_top_perf_7``): the released top's routed database with per-job performance counters added by ``eco/perf_counters.patch`` and the stages of ``flow/oei_top_eco``. ``views/oei_top/`` stays release 1.1's. The ECO's hand-off views are in ``views/oei_top_eco/``.

What changed since 1.1, and why
-------------------------------

- Per-job performance counters. The management processor and sign-off's bench could not see inside the design: sign-off's throughput goal divided the model's micro-op count by the bench's cycle count, and its Boys-latency goal read the model's figure. Five read-only APB registers at 0x03C to 0x04C (``PERF_CYCLES``, ``PERF_UOPS``, ``PERF_BOYS_LOOKUPS``, ``PERF_BOYS_WAITS``, ``PERF_BOYS_LATENCY``) now report each job's figures. The counters run in ``clk`` from admission, saturate, are captured at completion and cross to ``apb_clk`` inside the existing completion handshake (``doc/plan.rst``, Performance counters; ``doc/interface.rst``, Performance registers).
- The change is a functional ECO on the released top, in the specification's ECO form: the RTL, model, case generator and bench changes are one patch that make applies to a copy of the frozen tree, and the layout change is a series of scripted stages on the released top's routed database, with every released cell locked. ``signoff/oei_top_eco.toml`` signs it off with a ``[frozen]`` table whose start is the released top's DEF.
- Design review E-1 to E-8 (``doc/design_review.rst``): one definition for each counter (the opening micro-ops left out, the span to the last element's write, the lookup latency to the landing buffer's write, 9 cycles), clocks and scan chains kept apart, the ECO's views in a folder of their own, and two findings of the layout runs: the new gates' clock taps (E-7) and the ports' output buffers (E-8).
- R5-1: ``make records-tile-views`` compares every arc of the tile's SS and FF views with the routed tile's own extracted timing, within the hand-off tolerance of 5 ps (``runs/records_tile_views.rst``). Its test fails on four broken inputs.
- R5-2: both GDS writers leave out the time of writing, so a rebuild gives the same checksum (``runs/records_gds.rst``). The tile's and the released top's GDS therefore differ in checksum from release 1.1's files, with the same drawing, and both levels are signed off again on them here.
- The hand-off files check reads the whole sign-off run of the configuration that it packages (``HANDOFF_CONFIG``).

Runs
----

All at commit c1093ff, in a clean clone (``/work/rel12``, build folder a link to a cache folder) with an empty ``HOME``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - ``make signoff SIGNOFF_FLAGS="--record -j 10"``, ``THREADS=8``
     - exit 2 after 6,405 s (107 minutes). It built the tile, the released top and its small views from the RTL, ran both whole sign-off runs, the tile's and the top's Vt share and the top's flat timing, and then stopped in the top's scan shift, because the disk was full (``No space left on device``; build folders of earlier runs filled it). The remaining lines of the recipe were run by hand in the same clone, after space was freed: the top's scan shift (all 24 chains shift), the ECO's four-state check, layout, GDS and small views, and the ECO's whole sign-off run. The first ECO run was ended by the kernel's out-of-memory killer at 21:24 UTC, after 16 checks had passed (the last at 763 s) (its main process held 17 GB beside the released top's release run and ``.ci/run``), and it was started again alone at ``-j 8``.
   * - ``oei_tile_signoff_5`` (inside that run)
     - SIGNOFF PASS, 27 checks passed
   * - ``oei_top_signoff_7`` (inside that run)
     - SIGNOFF PASS, 30 checks passed; drc ran 584 windows clean in 3,565 s; rebuilt 8 of 8; levels passes on the tile's run
   * - ``oei_top_eco_signoff_3`` (``signoff run signoff/oei_top_eco.toml --record -j 8``)
     - SIGNOFF PASS, 31 checks passed: frozen 6 of 6, goals 5 of 5 (cells added 3,360 against at most 5,226; ``bench_perf_mismatches`` 0; ``uops_per_cycle_at_16_tiles`` 15.157 and ``bench_boys_latency_max`` 9, both read from the design's counters), rebuilt 8 of 8, levels on the tile's run, drc clean in 4,605 s; started at 21:43 and ended at 23:00 UTC (77 minutes). ``--record`` added the ECO's 32 figures to ``runs/signoff.csv`` and rewrote the tile's and the released top's unchanged. Then, in the same clone, ``scripts/vt_share.py`` (13.2% SLVT), ``make eco-flat-timing eco-scan-shift eco-bench-monitors``: all pass, and the flat timing reports are byte-identical to the work tree's of ``oei_top_perf_7``
   * - ``signoff run signoff/oei_tile.toml --release -j 5``
     - SIGNOFF PASS, 28 checks passed, the record check among them; 1,438 s
   * - ``signoff run signoff/oei_top.toml --release -j 5``
     - SIGNOFF PASS, 31 checks passed, the record check among them; drc 584 windows clean; 7,355 s. A first start at 20:36 UTC ended after 707 s on the full disk and was started again
   * - ``signoff run signoff/oei_top_eco.toml --release -j 8``
     - SIGNOFF PASS, 32 checks passed, the record check against the figures of ``oei_top_eco_signoff_3`` among them; 5,007 s. It started at 22:53 UTC, beside the end of the ECO's whole run, whose ``--record`` had written the figures by 23:00, before this run's record check
   * - ``.ci/run``, ``THREADS=4``, at ``nice 19`` beside the release runs
     - 11 of 11 targets passed in 2,461 s (41 minutes). The machine was loaded by two sign-off runs, so the run shows that CI passes, not its time; the function groups of the ECO's top took 694 s of it
   * - ``make eco-handoff HANDOFF_RUN=oei_top_perf_7``, ``make -k eco-handoff-check``, ``make eco-handoff-test``
     - ``make eco-handoff`` wrote the package and its manifest (27 views, run ``oei_top_perf_7``, commit ``c1093ff-dirty``: the clone's ``runs/signoff.csv`` held the figures that ``--record`` had written) in 23 s. ``make -k eco-handoff-check`` exits 2: the abstract check, the files check and the model checks of shift mode pass, and the model checks of func mode fail on ``apb_prdata[0]`` alone, 4 faults at SS and 3 at FF (below). ``make eco-handoff-test`` passes: each check fails on its spoiled input

The layouts, netlists and flat timing reports of the tile and the released top are byte-identical to the work tree's builds of ``oei_tile_final_8`` and ``oei_top_final_9``, and the tile's GDS and the top's GDS equal the checksums of ``runs/records_gds.rst``. The ECO's DEF equals that of ``oei_top_perf_7`` in the work tree (``b9f03f0e...``), and the clean build's hand-off views equal the committed ``views/oei_top_eco/`` file by file.

Targets of the ECO's top
------------------------

Sign-off figures are from ``oei_top_eco_signoff_3``, flat timing of both levels and the insertion delays from ``make eco-flat-timing`` in the same build (``oei_top_perf_7``). The tile is release 1.1's (``oei_tile_signoff_5`` here).

.. list-table::
   :header-rows: 1
   :widths: 30 16 34 20

   * - Target (the specification's)
     - Limit
     - Measured on the ECO's top
     - Run
   * - core clock at SS
     - 1.111 ns
     - +18.0 ps (sign-off), +22.6 ps (flat, both levels); tile +40.3 ps
     - ``oei_top_eco_signoff_3``, ``oei_top_perf_7``
   * - hold at SS and FF
     - 0 ps
     - +17.9 ps at FF and +43.2 ps at SS (sign-off); +10.2 ps at FF and +33.6 ps at SS (flat)
     - as above
   * - insertion delay to every flop through the hierarchy
     - 595 ps
     - 515.8 to 590.1 ps at SS, 374.0 to 452.9 ps at FF (flat); the new flops 515.8 to 585.5 ps; 522.2 ps (sign-off's figure, the mean at the top's flops)
     - ``oei_top_perf_7``, ``oei_top_eco_signoff_3``
   * - skew
     - 100 ps
     - 74.3 ps at SS, 78.9 ps at FF (flat, every flop of both levels); 82.1 ps (sign-off, the top's flops)
     - as above
   * - accumulator loop in each tile instance
     - positive
     - +31.0 ps at SS in all fourteen
     - ``oei_top_perf_7``
   * - SLVT share
     - 28%
     - 13.2%
     - ``scripts/vt_share.py``
   * - top outline
     - 290,000 um2
     - 286,953 um2
     - ``oei_top_eco_signoff_3``
   * - throughput, (d|d) over 256 charges, scaled to 16 tiles
     - 15 micro-ops a cycle
     - 15.157 (13.262 on 14 tiles, 709,758 micro-ops over 53,520 cycles), summed from ``PERF_UOPS`` and ``PERF_CYCLES`` by sign-off's bench, equal to the model and the monitors
     - ``oei_top_eco_signoff_3`` (goal ``uops_per_cycle_at_16_tiles``), ``make eco-bench-monitors``
   * - Boys lookup without contention
     - 10 cycles
     - 9, from ``PERF_BOYS_LATENCY[7:0]``, equal to the model and the monitors
     - ``oei_top_eco_signoff_3`` (goal ``bench_boys_latency_max``)
   * - static drop per rail
     - 2% top
     - 1.29%
     - ``oei_top_eco_signoff_3``
   * - coverage of lines and branches
     - 90%
     - 99.86% and 99.79%
     - ``oei_top_eco_signoff_3``
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 27 of 30 and 14 of 20 (90% and 70%)
     - ``oei_top_eco_signoff_3``

Power at TT on the workload: 193.2 mW by sign-off, against 192.7 mW for the released top.

ECO's frozen figures
--------------------

From the frozen check of ``oei_top_eco_signoff_3``, against the released top's DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (goal: at most 5,226, twice the 2,613 that synthesis of the patch predicts)
     - 3,360
   * - cells removed (the released read mux and error response ahead of the output buffers, 212 names under ``except``)
     - 212
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 7,117
   * - ports, pins, pin order, outline, placement
     - 0 changes each

Views
-----

The ECO's small views are committed in ``views/oei_top_eco/`` and equal the clean build's (sign-off's rebuilt check, 8 of 8). The abstract is the same file as release 1.1's, since the ECO keeps ports, pins and obstructions. Checksums from the manifest of the clean build (``build/handoff_eco/manifest.json``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - sha256
   * - ``oei_top.def``
     - b9f03f0eccc4d401b3ca812d47202e38457cb1ca1fe2d6ba3c44f9c2ed19b517
   * - ``oei_top.gds``
     - 62240433a38ed97b56a49d5173014e2a1ecf7c9352a29ca92119e243baa4b658
   * - ``views/oei_top_eco/oei_top.lef``
     - c729b686226733d2dfe86d9c7c3575177fb213bc25b03a91411c9095c508aebf
   * - ``oei_top.v``
     - 2362bcecd6b213603c42f64ec7bf0a9c841c2e4dd1d51d7898fea89bb429d3f8
   * - ``oei_top_slow.spef``, ``_typical``, ``_fast`` (the three are equal)
     - 67e8220df7431d4762b848b1bddf6547a43737174afb6c4b68c907e5364b016b
   * - ``views/oei_top_eco/oei_top_func_fast.lib``
     - 87e7cfe80456d45546b82cd8542b06fa63813e2de33472c4c270d06ea702fae9
   * - ``oei_top_func_fast.sdc``
     - b672cc01041ee0918f0c3ba47f2aa12ab3afec2a8644294d3f37a03f39e1f8ec
   * - ``oei_top_func_fast_model.sdc``
     - 29023f91a0412c22268a569508e3a66c5e84862c0a53633f7d7e40926132c989
   * - ``views/oei_top_eco/oei_top_func_slow.lib``
     - be1f836e3876efa5cbecf18038d8eae80aba84b6f6e929510d09f479d73ea4e0
   * - ``oei_top_func_slow.sdc``
     - 2a3d3f41ff6a7b8c572d69acf53827dc88155231d9ccf8275671c75b9118e19c
   * - ``oei_top_func_slow_model.sdc``
     - 94e08681dbffb539d2ebe4357c4637a44c3d836783f47eef7114f320f6142369
   * - ``views/oei_top_eco/oei_top_func_typical.lib``
     - 2bcacd4ffe44e2c81662774c05adf6dd5d8b05459f305d389b49f56f29a4f0fe
   * - ``oei_top_func_typical.sdc``
     - 94ceaaf1be601f839b0d122809056dd42f19d535ee49c59336f2c3c843d591db
   * - ``oei_top_func_typical_model.sdc``
     - a83fd2696d9246bbff19bffc5a6ed3f676504d20b630504ce4037d3ea2bf6e84
   * - ``views/oei_top_eco/oei_top_scan.json``
     - 414a3cb6db9076627feebd897a637bbca1ff797c5986dedcdfc1bed3b9067c0f
   * - ``oei_top_scan_cells.txt``
     - 180a66c40c5c2001697e14dce1bdcc61f8e31d8618bcca6de1b97276b5f2a499
   * - ``views/oei_top_eco/oei_top_shift_fast.lib``
     - 1fb2af262fe1ca7b530ce7382c7423960f59198418ac14566893bd4a9d2ac6b7
   * - ``oei_top_shift_fast.sdc``
     - 52a463374be85ec2c5080dac0be59aab920a41dced027428757ad7e89be15300
   * - ``oei_top_shift_fast_model.sdc``
     - 777e5bbd737e0aa10f09a24c3cc30bdf4b6ca482c7b8317625b7ad9be8492a01
   * - ``views/oei_top_eco/oei_top_shift_slow.lib``
     - c80110d515703fec99e82c0327bf25320665d0307fa86b2623217541aa730620
   * - ``oei_top_shift_slow.sdc``
     - 547816662aa0f9f4a03e6e856387ff48cf3d23594f1711e099ed23dd5fdc1c38
   * - ``oei_top_shift_slow_model.sdc``
     - ce05a5c53dbe98d446c72642646ffb17cc0521fa2f3317d3592f94f8cec8456a
   * - ``views/oei_top_eco/oei_top_shift_typical.lib``
     - 92fc8053b517afd0715068d26f4db14dafbdd9fed32d3e2d31e289e5e80b1f4f
   * - ``oei_top_shift_typical.sdc``
     - 897257eb057110ca7f73eabfb48867433079ba195ac731259b97f162dcb3f021
   * - ``oei_top_shift_typical_model.sdc``
     - c51ccea444429e6f0fa39352d431d54fbfcbd2d81b55c8db5d4dac8057d8e2cc

Open
----

- The hand-off model check fails on ``apb_prdata[0]``. In func mode the model's earliest clock-to-output from ``apb_clk`` and its earliest arcs from ``apb_paddr[2]``, ``[3]`` and ``[4]`` lie 8.0 to 15.2 ps below flat timing (SS: -14.0, -15.2, -8.9, -14.8 ps; FF: -8.0, -8.0, -7.7 ps), outside the 5 ps tolerance. The model is the earlier, so a receiver's hold check on it is pessimistic there; its setup arcs agree. The bit's last new gate, an ``INVx1``, drives 48 um to the released output buffer. Keeping the released output buffers took the faults from 394 to these; the cause of the last ones was not found, and one repair tried broke setup (``runs/oei_top_perf_7.rst``).
- ``make signoff`` did not run to its end in one call: the disk filled in the top's scan shift and the kernel ended the ECO's first whole run for memory. Every line of the recipe after the failure was run in the same clean clone at the same commit, and each passed.
- ``.ci/run`` passed at c1093ff, but only under load (41 minutes); its time on an idle machine against the 20-minute aim was not measured.
- The new clock gates of the ages and the counters wait behind pad buffers counted by hand from a measured run (E-7).
- The top's mutant draws 2 and 3 and the other open items of release 1.1 stand as the README lists them.

The 1 GHz grade
===============

The grade builds release 1.2's engine again for a 1.000 ns core clock, in the released outlines, so that either grade fits the same slot. ``make GRADE=1g`` builds both levels into ``build/synth_1g``, ``build/oei_tile_1g`` and ``build/oei_top_1g`` with the released flow scripts and constraints, and the one settings file ``flow/grade_1g.tcl`` gives what differs: the period, the cell flavours, the cells that hold repair may take, flavour before size in setup repair, and the released tile's pins. Sign-off reads ``signoff/oei_tile_1g.toml`` and ``signoff/oei_top_1g.toml``, whose modes give the SDCs ``OEI_CORE_PERIOD = 1000``. The top of the grade is the ECO's design (the frozen tree with ``eco/perf_counters.patch``), laid out in full. The layouts are ``oei_tile_1g_6`` (``runs/oei_tile_1g_6.rst``) and ``oei_top_1g_6`` (``runs/oei_top_1g_6.rst``).

Constraints from the period
---------------------------

The constraints set ``core_period`` to 1111 ps unless ``OEI_CORE_PERIOD`` gives another, and derive from it the clock, the crossings' one-cycle bounds in both modes, the ``rst_n`` bound (mean clock arrival plus one cycle), the 40% budgets of the top's reset, test and core scan ports (``ceil``, 445 ps at 900 MHz, 400 ps at 1 GHz) and the tile's 60% port budgets (667 and 600 ps). The hand-off writer replaces the period's lines with the value its session read, so a packaged SDC does not depend on the environment.

The released builds after the change
------------------------------------

Each was built again in the work tree's build from the changed constraints and flow (the stage scripts' new ``repair_setup`` and ``repair_hold`` are plain calls of the repair at the released grade), and compared with release 1.2's recorded checksums:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release 1.2 and rebuilt
     - Built at
   * - tile synthesis netlist
     - ``fbacc00d0958cd77...``
     - the work tree before 6c43d9c, with its constraints
   * - tile ``final.def``
     - ``a52dfe117db8e154...``
     - the work tree before 6c43d9c, and again at e269c77
   * - tile ``final.gds``
     - ``cac2f3f1a4294fc2...``
     - the work tree before 6c43d9c, and again at e269c77
   * - released top ``final.def``
     - ``34202c4dbc6b6216...``
     - e269c77 (5 threads)
   * - released top ``final.gds``
     - ``f952ebc120ffd813...``
     - e269c77
   * - ECO's top ``final.def`` and ``final.gds``
     - ``b9f03f0eccc4d401...``, ``62240433a38ed97b...``
     - a scratch clone at 4b2ae88's constraints and grade files, before R6-3 changed the ECO's clock and repair stages

The released top's eight committed views (``views/oei_top/``) were built again by ``make handoff-built`` with the changed constraints and hand-off writer, and each equals the committed file (``cmp``). The ECO's layout of this commit is ``oei_top_perf_9`` (``runs/oei_top_perf_9.rst``), which R6-3 changes on purpose.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Verdict
   * - ``oei_tile_1g``
     - ``oei_tile_1g_signoff_2`` (a011ec1, ``--record -j 4``)
     - SIGNOFF PASS, 28 checks
   * - ``oei_top_1g``
     - ``oei_top_1g_signoff_1`` (52c1166, ``--record -j 8``, 3,912 s)
     - SIGNOFF FAIL: 29 checks pass, the slack check fails on setup at SS (-26.7 ps, load stream inputs, 42 ends); the row now stands in ``signoff/pending``, and no run has been made with it
   * - ``oei_top_eco`` on ``oei_top_perf_9``
     - ``oei_top_eco_signoff_4`` (23d4014, ``--record -j 6``, 5,281 s, beside the grade's top)
     - SIGNOFF PASS, 31 checks: setup +18.0 ps, hold +17.8 ps, clock skew 66.9 ps (82.1 ps on ``oei_top_perf_7``); frozen: 3,395 cells added, 212 removed, none resized or moved, 7,041 nets rerouted; 15.157 micro-ops a cycle scaled, Boys latency 9, 0 mismatches

After the ECO's whole run, ``make eco-handoff-test`` passed (each of the ECO's hand-off checks fails on its spoiled input) and the files check passed on the rebuilt package; the model checks still fail on ``apb_prdata[0]`` (R6-1). ``make GRADE=1g handoff-check`` on the grade's top passes the abstract, files and SDC checks and the FF model checks, and fails one arc at SS in each mode (``apb_pwdata[1]``, +6.11 ps).

``make signoff`` was not run in one call for the five configurations, and ``signoff run --release`` was not run for any of them. Release 1.3 is not made.

CI
--

``.ci/run`` takes three new targets: ``grade-1g-tile-early`` (the 1 GHz tile through global placement, its floorplan and scan check, and ``signoff run --early`` with its lock), ``grade-1g-top-early`` (early sign-off of the grade's top on its synthesis netlist) and ``check-resources-test``. At 0edde2b, ``.ci/run`` in a clean clone with an empty ``HOME`` and ``THREADS=4`` passed 14 of 14 targets in 22.1 minutes (``ci_16``), beside the ECO's whole sign-off run at 6 threads, so the machine was not idle. The run before it (``ci_15``, 77f3882) failed ``signoff-function-eco``: sign-off refused a pending row whose key named the ECO's configuration with a check it does not have, and the project's own rows now take keys of their own. In the work tree, with the grade's tile views present, early sign-off of a top's synthesis netlist fails the exceptions check (the shift mode's two ``scan_en`` bounds match no path before scan insertion), for the released top as for the grade's; in CI, where synthesis runs without the tile's views, both pass.

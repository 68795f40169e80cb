ECO's top with the APB gate on the port's net (run oei_top_perf_9)
==================================================================

``make eco-gds eco-flat-timing`` at 5 threads, with the ECO's stages as changed for R6-3 (``flow/oei_top_eco/clock.tcl`` and ``repair.tcl``), on the released top rebuilt at this commit (its DEF and GDS equal release 1.2's, ``34202c4d...`` and ``f952ebc1...``). The same stages were first built in a scratch clone at 4 threads, where the starting state gave all four checksums of release 1.2 (released top and ECO's top, DEF and GDS) before any change.

Cause and fix of the late APB registers
---------------------------------------

``apb_clk`` has no released clock gate. Its registers hang on a two-level buffer tree, and the ECO's clock stage hung the new APB gate (``u_apb_regs.u_perf_gate``) on one of that tree's leaves (``clknet_leaf_0_apb_clk``), since its rule was to take the nearest released register's net. The gate and its own two-level tree then came on top of both released levels. Arrival at SS in flat timing of ``oei_top_perf_7``:

.. list-table::
   :header-rows: 1

   * - Stage
     - New register (``perf_cycles[0]``)
     - Released register (``job[12]``)
   * - port
     - 17.2 ps
     - 17.2 ps
   * - ``clkbuf_0_apb_clk``
     - 69.2 ps
     - 69.2 ps
   * - leaf buffer
     - 103.0 ps
     - 108.6 ps
   * - clock gate, then its tree
     - 137.0, 166.9, 192.0 ps
     - none
   * - register
     - 194.4 ps
     - 111.6 ps

A new gate on a clock without released gates now takes the clock port's net, ahead of the released tree's first buffer, so that its own tree ends level with the released one. Routed once with that change alone, the Boys server's ``age[16]`` missed setup by 18.7 ps, where the estimate before routing gave +15.4 ps. The repair stage therefore repeats its setup and hold repairs once on the extracted wires, with the released cells held, and routes the changed nets again.

.. list-table::
   :header-rows: 1

   * - Figure (flat timing, SS unless named)
     - ``oei_top_perf_7``
     - this run
   * - setup, func
     - +22.6 ps
     - +21.2 ps
   * - hold at FF, func
     - +10.2 ps
     - +10.2 ps
   * - ``clk`` insertion at every flop / skew at SS / skew at FF
     - 515.8 to 590.1 / 74.3 / 78.9 ps
     - 516.9 to 590.1 / 73.1 / 78.9 ps
   * - ``apb_clk`` insertion / skew at SS
     - 105.6 to 194.7 / 89.1 ps
     - 111.6 to 122.9 / 11.4 ps
   * - ``apb_clk`` skew at FF
     - 55.7 ps
     - 6.8 ps

In the scratch build, ``signoff run signoff/oei_top_eco.toml --only electrical,frozen,slack,clocks -j 4`` passed all four checks: cells added 3,409 (goal 5,226), removed 212, resized 0, moved 0, 7,180 nets rerouted; setup +17.7 ps, hold +17.8 ps, sign-off's clock skew 68.5 ps (82.1 ps on ``oei_top_perf_7``). The swept set is the same 212 gates, so the ``[frozen]`` except list is unchanged. This run's own sign-off, the whole run ``oei_top_eco_signoff_4`` at 23d4014, gives SIGNOFF PASS with 31 checks: setup +18.0 ps, hold +17.8 ps, sign-off's clock skew 66.9 ps and port skew 28.0 ps; frozen: 3,395 cells added, 212 removed, none resized or moved, 7,041 nets rerouted.

The model gap at apb_prdata[0]
------------------------------

The scratch build timed the path from ``u_apb_regs.job_tag[0]`` to ``apb_prdata[0]`` (SS, func, earliest) in the check's flat session and in the model writer's session, stage by stage. Every stage times the same in both: the last new gate (``INVx1``, 53.4 ps, slew 94.6 ps), the 48 um wire to the released output buffer (3.4 ps), the buffer (78.8 ps into the 10.3 fF port load; 45.1 ps without the load, as the writer times it), and the port load, whose share of the gap is about 1 ps. Only the rising arcs differ. The gap then followed none of these when each was changed in a session, the model written and compared with flat timing in that session:

.. list-table::
   :header-rows: 1

   * - Change, in one session
     - Model
     - Flat
     - Gap
   * - none
     - 431.20 ps
     - 445.40 ps
     - -14.20 ps
   * - last gate ``INVx1`` to ``INVx3``
     - 399.58 ps
     - 413.71 ps
     - -14.13 ps
   * - 48 um wire at a thousandth of its resistance
     - 428.44 ps
     - 442.65 ps
     - -14.21 ps
   * - output buffer to ``BUFx4`` (a released cell, tried only)
     - 429.79 ps
     - 443.47 ps
     - -13.68 ps
   * - ``AO331x1`` to ``AO331x2``
     - 413.40 ps
     - 427.62 ps
     - -14.22 ps
   * - the timer's joint timing of inputs that carry one net turned off in both sessions
     - 445.40 ps
     - 446.48 ps
     - -1.08 ps

The gap lies on the paths that enter the new ``AO331x1`` through its B pins (``apb_paddr[2]`` -15.2 ps, ``apb_paddr[4]`` -14.8 ps), a gate that takes one net on A1 and B1 and another on A2 and A3; inputs through its other pins are within 1.4 ps. The router's timer times such inputs as switching together in flat timing, and the model writer times each arc alone. A remap of that cone into two ``AO21`` and an ``OA221`` with an ``OR2`` passed the check, but only because the falling arc then came earliest, with the rising arcs still about 10 ps early, so it was not kept. No sizing or placing of an added cell closes the gap. It stays open.

Not checked here
----------------

Scan shift and equivalence of this layout were not run before its whole sign-off run. ``make eco-handoff-check`` on this layout's package fails the func model checks on ``apb_prdata[0]`` alone, 3 faults at SS (-8.9, -11.3, -16.0 ps) and 3 at FF (-8.1, -8.1, -7.8 ps); the abstract, files, SDC and shift model checks pass, and ``make eco-handoff-test`` passes.

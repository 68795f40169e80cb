1 GHz top: hold delay off the stream inputs' long branches (runs oei_top_1g_14 to oei_top_1g_19)
================================================================================================

``make GRADE=1g top-final top-gds top-flat-timing`` at 6 threads, from the netlist and the tile of ``oei_top_1g_13`` (``oei_tile_1g_7``, rebuilt equal: DEF ``98b9d3ce``), each run in a build folder of its own with one change to the top's hold repair. Runs ``_14`` to ``_19`` set the change in the top's settings file of the run's folder; the kept one went into ``flow/grade_1g.tcl`` at 96f0b16, and ``make GRADE=1g`` there gave ``_19``'s DEF again (``69e14056``).

Where the delay stood
---------------------

On ``oei_top_1g_13`` the worst path ran from ``res_ready`` through its port buffer, eleven hold buffers (215 ps at SS), an ``OA21x2`` and the result register's enable tree (three buffer levels) into the ``AO32`` before ``u_result.res_data[73]``. The same ``OA21x2`` output also reaches that ``AO32``'s ``B2`` pin directly, which is the hold-critical branch, and ``u_result.out_valid`` through one inverter. At FF the capture registers on the west taps come some 100 ps after the reference register, without common-path credit since the launch is a port, so the short branches need about 100 ps of hold delay. Hold repair walks back from the failing end and puts the delay on the first net where it may, which was the port buffer's output, shared by every branch. The load stream's paths into ``u_jobctl.state`` had the same shape.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS, flat
     - Hold at FF, flat
     - ``clk`` at SS, flat
     - Setup at SS, the top's own extracted timing
   * - ``oei_top_1g_13``
     - before
     - -92.3 ps
     - -0.5 ps
     - 534.8 to 589.6 ps
     - -106.0 ps
   * - ``oei_top_1g_14``
     - hold repair keeps 60 ps of setup slack
     - -109.3 ps
     - -2.6 ps
     - 540.1 to 597.7 ps
     - 
   * - ``oei_top_1g_15``
     - hold repair keeps 120 ps of setup slack
     - -163.5 ps
     - +7.0 ps
     - 536.2 to 591.9 ps
     - 
   * - ``oei_top_1g_16``
     - every net of the stream inputs' cones that drives logic held, capture ends split off
     - -40.1 ps
     - -3.2 ps
     - 534.2 to 590.8 ps
     - -49.6 ps
   * - ``oei_top_1g_17``
     - only nets with a load below 200 ps of setup slack held, their other loads split off
     - -46.2 ps
     - -2.5 ps
     - 538.8 to 596.1 ps
     - 
   * - ``oei_top_1g_18``
     - the same at 120 ps
     - -7.7 ps
     - -2.9 ps
     - 533.7 to 593.2 ps
     - -21.9 ps
   * - ``oei_top_1g_19``
     - the same at 60 ps (kept)
     - -10.2 ps
     - -2.7 ps
     - 532.1 to 592.3 ps
     - -18.3 ps

A setup margin on hold repair (``_14``, ``_15``) left the buffers where they were: the estimates at the tree stage gave the long branch enough slack, and the route stage's chains only grew. Holding every logic net (``_16``) moved the delay after the result register's ``AO32``, where it delays both branches again. Holding only the nets that carry a long branch and splitting their other loads onto a ``BUFx2`` of their own (``guard_port_cones`` in ``flow/oei_top/stage.tcl``) lets the delay stand where the short branch leaves: on ``_19`` the result register's paths carry no hold buffer before the enable tree, and the worst ends are the job admission registers (``u_jobctl.state[1]``, ``result_buf``, ``next_buf``), whose paths from ``load_data`` are eleven gates of logic and one hold buffer. At 200 ps the route stage counted 3,185 of 3,653 cone nets as long branches and held them, so that most hold delay again fell on the nets into the capture ends.

``oei_top_1g_19``
-----------------

- flat timing (``make GRADE=1g top-flat-timing``): setup at SS -10.2 ps (``load_data`` to ``u_jobctl.state[1]``), hold at FF -2.7 ps (``u_jobctl.job_start``); ``clk`` at 532.1 to 592.3 ps at SS (skew 60.1 ps) and 380.6 to 448.3 ps at FF (67.7 ps); ``apb_clk`` skew 86.7 ps; the accumulator loop +69.4 ps in all fourteen tiles; no loaded net without parasitics. The check fails on the setup and hold figures alone
- the top's own extracted timing at the final stage (``10_final``): setup -26.8 ps, hold +36.5 ps
- sign-off, whole run ``oei_top_1g_signoff_4`` (``signoff run signoff/oei_top_1g.toml --record -j 12``, 43 minutes): SIGNOFF OPEN, 29 checks passed and slack open. Setup at SS -14.9 ps from ``load_data[4]`` to ``u_jobctl.state[1]`` (10 of 19,417 ends, 50.96 ps in all), hold +7.5 ps at FF, clock latency 521.7 ps and skew 77.3 ps over the top's flops, drop 1.35%, 220.2 mW at TT, 15.157 micro-ops a cycle scaled to 16 tiles and a Boys latency of 9; DRC, routing, drop, clocks, gate simulation, mutants and goals all pass. The run before it (``oei_top_1g_signoff_3``, ``-j 10``, during the CI run ``ci_19``) gave the same figures and failed one more check, levels, because this build folder held no run of the grade's tile: the tile's whole run ``oei_tile_1g_signoff_3`` of the same GDS (``99c21ebc``) was then copied in from the earlier build, ``signoff run --only levels`` passed, and the whole run was made again
- 9,790 hold buffers (9,514 on ``oei_top_1g_13``) and 513 split buffers; cell area 7,781.5 um2 by sign-off (7,518.1 um2 on ``oei_top_1g_6``); SLVT 19.7% of the top's cells
- every scan chain shifts (``make GRADE=1g top-scan-shift``, 24 of 24); the hand-off model checks of both modes at SS and FF pass (every arc within 5 ps of flat timing), and so do the abstract, SDC and files checks (``make GRADE=1g handoff-check`` passes, its files check reading ``oei_top_1g_signoff_4``); the abstract and the scan description are the committed ones, the timing models were committed again (98dcf5a)

The ends that still miss
------------------------

The ten ends that miss setup in sign-off are job admission's registers (``u_jobctl.state``, ``result_buf``, ``next_buf``, ``reads_done``) and the load unit's ``address`` and ``expected`` registers. Their paths from ``load_data`` are eleven gates of logic after the port buffer, and each ends in one ``BUFx2`` that the routed ECO stage put before the register for its hold at FF. Sign-off reads their hold at +8 to +11 ps and flat timing at -1.2 to -2.7 ps, so the window is closed at both ends: neither the buffer nor a faster gate on the shared path can go without a hold miss.

``oei_top_1g_20`` let the routed ECO stage guard the cones at 15 ps instead of 60, so that hold delay could stand on more branches with extracted wires. Its ECO stage held 960 of 5,026 cone nets (4,539 on ``_19``) and the hold repair then slowed branches with less slack: setup -55.0 ps after the stage and -46.4 ps flat. It was not kept, and the stage's change was not committed.

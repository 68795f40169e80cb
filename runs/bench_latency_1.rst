Top bench, measured Boys latency and throughput
===============================================

The top bench can now measure the Boys lookup latency and the micro-op count itself, where it printed the model's figures before. A monitor (``oei_tile_monitor`` in ``tb/oei_tile_monitor.sv``) is bound into every ``oei_tile``. It reads the tile's request pins (``boys_valid``, ``boys_buf``), the landing-buffer write of the third beat (a Boys beat 2 taken by the tile's pin registers) and the decoded micro-op with the lane enable of its buffer. The monitors share their counts with the bench through the package ``oei_top_tb_pkg``. The runs are uncommitted changes on 8b02589 (``tb/oei_top_tb.sv``, ``tb/oei_tile_monitor.sv``).

The monitor file is not among the bench files of ``design.json``, because sign-off takes no bench that reaches inside the design. With it listed, sign-off's design check failed ``bench/inside`` on the ``bind oei_tile`` line, and its mutants check stopped with an error, because its mutant runs flatten the tiles into ``oei_top`` and the bind then finds no tile (``the tiles took 0 micro-ops``). Its bench and gatesim checks passed with the monitors bound (16 of 16 and 24 of 24 items), since the netlist runs keep the tile as RTL. The measured figures therefore come from the project's own runs, which add the monitor file to the bench's files and pass ``+monitors``. Sign-off's runs print the model's figures as before.

Definitions
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Definition
   * - lookup latency
     - cycles from the edge that launches a request at the tile's ``boys_valid`` to the edge that writes its third beat into the landing buffer
   * - uncontended lookup
     - no other tile's lookup was in flight (requested and not landed) when the request reached the server, and no tile of lower index requested at the same edge
   * - micro-ops
     - micro-ops other than ``NOP`` decoded by a tile whose lane enable for the micro-op's buffer is set, summed over the tiles (as defined in Micro-op schedules, Throughput)
   * - cycles
     - from the ``START`` write to the last result beat, as before

Every tile executes every ``SPLIT``, whatever its lane enable, so all tiles request in the same cycle and a single request cannot be made from the ports. The uncontended lookup of each batch is therefore tile 0's, which the server grants in the cycle the request reaches it.

The Spine pipeline section (Boys lookup) counts a lookup to the last beat in the tile's input register, 8 cycles, and gives the batch of 14 a last beat 47 cycles after the request. The landing buffer is written one cycle later, so the expected figures here are 9 and 48, with the g-th grant of a batch landing at 9 + 3g.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Figure (run, with the monitors)
     - Measured
     - Expected
   * - ``boys_latency_max``, uncontended, 171 of 2,394 lookups (``test=workload``)
     - 9
     - 9, limit 10
   * - ``boys_latency_worst``, all lookups (``test=workload``)
     - 48
     - 48
   * - ``boys_latency_first``, ``boys_latency_all_tiles`` (``test=boys_all``)
     - 9, 48
     - 9, 48, tiles three cycles apart
   * - ``uops`` (``test=workload``)
     - 709,758
     - 709,758 (model, 14 tiles)
   * - ``uops_per_cycle`` (``test=workload``)
     - 13.235 over 53,626 cycles
     - 13.235

``test=boys_all`` runs the (s|s) nuclear job and checks that tile ``t`` lands exactly ``3t`` cycles after tile 0. It needs the monitors and fails without them, so it is not among sign-off's runs. The other eleven runs pass with and without the monitors in both simulators. Without them the workload prints ``boys_latency_max 8`` and ``uops_per_cycle 13.235`` from the model, and ``boys_latency_model`` and ``uops_model`` in both cases.

Failing checks
--------------

Each new check was run once on a bad input. The first lines are from the bench built as sign-off builds it (Verilator 5.046) with the monitor file added, which stops at the first ``$error``:

::

   bench +test=workload +monitors +boys_limit=8              exit 1
   %Error: ... Assertion failed in oei_top_tb.dut.g_tile[0].u_tile.u_monitor.error:
       tile 0, monitor cycle 1539: uncontended Boys lookup took 9 cycles, limit 8

   bench +test=workload +monitors +uops_expected=709757      exit 1
   %Error: ... Assertion failed in oei_top_tb.run_workload: the tiles took 709758 micro-ops, expected 709757

   bench +test=boys_all +monitors +boys_limit=8              exit 1
   %Error: ... tile 0, monitor cycle 1286: uncontended Boys lookup took 9 cycles, limit 8

The project's own simulator does not stop at an ``$error``. With ``+boys_limit=8`` it reported all 171 uncontended lookups and ended with ``BENCH FAIL workload: 171 errors in the tile monitors``. Without the monitor file, ``+monitors`` ends the run with ``BENCH FAIL workload: +monitors given, and 0 tile monitors are bound``.

The monitors' other checks and the spacing check were each seen to fail in the project's simulator on copies of ``oei_boys_server`` with one fault each, kept in the build folder:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Fault in the copy
     - First failing line of ``test=boys_all``
   * - a grant every four cycles (``spacing <= 2'd3``)
     - ``BENCH FAIL boys_all: tile 1's lookup took 13 cycles, tile 0's 9``
   * - beats sent to the other landing buffer (``beat_buf <= ~read_buf``)
     - ``tile 0, monitor cycle 1289: a Boys row for buffer 0 landed in buffer 1``
   * - beats sent to the next tile (``beat_tile <= read_tile + 1'b1``)
     - ``tile 0, monitor cycle 1518: a Boys request while the tile's previous lookup is in flight``
   * - every row read a second time three cycles later
     - ``tile 13, monitor cycle 1331: a Boys row landed with no lookup in flight``

Bench time
----------

The time goes to the design's own evaluation. A profile of the workload run gives 58% to the tiles' logic, 13% to wide-word copies, 11% to the trigger evaluation that the simulator repeats at every time step, and 16% to the top's other logic and the bench together. Two changes cut time steps and cycles without dropping a case or a check:

- ``res_ready`` was redriven 0.05 ns after every rising edge, which added a time step to every cycle. It is now driven only when it changes.
- An APB access that follows another at once starts in the cycle that ends the previous one, so back-to-back accesses take two ``apb_clk`` cycles instead of three. The first access after any wait still starts with an idle cycle.

CPU times moved by a third with the machine's load, so the runs were compared by their instruction counts under callgrind, on the bench binaries that sign-off's bench check had built (its models and probe included):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Before (10\ :sup:`9` instr.)
     - After
   * - ``test=workload``
     - 40.02
     - 36.34
   * - ``test=operators``
     - 20.36
     - 17.48
   * - ``test=resets,seed=7,verilator+rand+reset+2``
     - 17.00
     - 13.54
   * - ``test=sparse``
     - 11.96
     - 10.54
   * - ``test=overflow``
     - 8.63
     - 7.36
   * - ``test=flow,backpressure=40,gaps=30,seed=3``
     - 7.56
     - 7.08
   * - ``test=apb_reset,seed=6``
     - 5.78
     - 5.04
   * - ``test=core_reset,seed=5``
     - 5.29
     - 4.48
   * - ``test=boys``
     - 5.15
     - 4.66
   * - ``test=apb``
     - 5.03
     - 3.18
   * - ``test=load,gaps=20,seed=4``
     - 5.02
     - 4.26
   * - all eleven runs
     - 131.80
     - 113.96 (-13.5%)

The same two binaries were then run one after the other, four times each, on a machine with a load average of about 1. The sums of CPU time still ranged from 47.3 to 51.8 s before and from 34.0 to 52.7 s after, so they are not steady enough to judge 40 s by. The best time of each run adds up to 41.6 s before and 33.5 s after. The last whole sign-off run before the change reported 39.9 s for the eleven runs, and earlier ones 37.6 to 56.4 s. After the change its bench check reported ``the runs took 42 s in all`` at a load average of 10 and ``41 s`` beside a mutants check, so the 40 s guidance is met only when the machine runs at its best. The rest is the design's own evaluation of the jobs, which no bench change removes without dropping cases. With the monitors the project's own runs cost a few percent more.

Checks run
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Sign-off check (``--only``)
     - Outcome
   * - ``design,bench``, final files
     - design 14 of 14, bench 15 of 15 items passed
   * - ``mutants``, final files
     - 2 of 2 items, 26 of 30 and 14 of 20 mutants caught, as before
   * - ``coverage``, with the monitors listed
     - 10 of 10 items, lines and branches 99.85% as before
   * - ``gatesim``, with the monitors listed
     - 24 of 24 items passed
   * - ``design,bench``, with the monitors listed
     - design failed ``bench/inside``, bench 16 of 16 items passed
   * - ``mutants``, with the monitors listed
     - error: the run with no mutant on failed, as the mutant runs have no tiles to bind into

Coverage and gatesim were not repeated on the final files, which differ from those runs only in leaving the monitors out.

Design review
=============

The plan was checked against concrete cases before design work started. Each row below is a fault found in it, with its failing case, the fix made to the plan, and the test or run that covers it. A second set of cases, found later by reading the plan against the requirements, follows as R2-1 to R2-6, a third, from the layouts and sign-off runs, as R3-1 to R3-8, a fourth, from a reading of release 1.0, as R4-1 to R4-3, the review of the performance-counter ECO as E-1 to E-6 with two findings of its layout runs as E-7 and E-8, a fifth set, from a reading of release 1.1, as R5-1 and R5-2, the review of the 1 GHz grade's plan as G-1 to G-4, and a sixth set, from a reading of release 1.2, as R6-1 to R6-3. Runs of the top-level testbench are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All 16 tiles request their Boys rows in the same cycle. With one landing buffer no tile can start the Taylor sum until the last of the 16 rows has landed, about 52 cycles later, and the array falls to about 90% of issue slots against 93.75%. The register allocation also needed about 40 live values.
     - high
     - Two landing buffers used alternately, the next charge's rows requested during the current evaluation, a constant table as a source, and 48 work registers.
     - ``test=workload`` (throughput figure), and the reference model's check that no landing buffer is overwritten while a micro-op may still read it, run on every generated case.
   * - DR-2
     - An overlap job with nine primitive pairs leaves tiles 9 to 15 holding the previous job's pair, and they add its terms to every element.
     - medium
     - A lane enable per tile, set by the feeds, that suppresses accumulation in a tile with no pair or charge for the step.
     - ``test=sparse``
   * - DR-3
     - One round holds a tile with T = 0 and one with T = 200. The sequencer cannot branch per tile, a blend of the two Boys forms gives Inf x 0 at T = 0, and T = 200 overflows an 8-bit grid index.
     - medium
     - Both forms are always evaluated and a per-tile select flag set by ``SPLIT`` picks one. The index is clamped to the last grid point, and the asymptotic form is taken from the larger of T and the grid's end.
     - ``test=boys``
   * - DR-4
     - Contributions of +0.75, +0.5 and -0.5 times 2\ :sup:`127` to one element wrap a tile's accumulator when two of them meet in one tile and not otherwise, so the result depends on the tile count and the charge order.
     - medium
     - A wrap count beside each accumulator, carried to the reduction, which sums exactly. Overflow is flagged for a contribution outside the window, a saturated count or a final sum outside 128 bits.
     - ``test=overflow`` (two charge orders against the model)
   * - DR-5
     - ASAP7's scan flops have no reset. When ``rst_n`` falls mid-cycle, ``load_ready`` stays high to the next edge and the router retires a beat that the load unit drops. Gated registers may see no clock edge during reset.
     - high
     - Synchronous reset behind a synchronizer, reset forcing clock-gate enables on, ports gated with the domain's registered reset, a minimum reset length, and a discard of load beats up to the next ``load_first`` (R2-4, R2-5).
     - ``test=core_reset``, ``test=apb_reset``, ``test=resets``, and the four-state check after reset (``tb/oei_xprop_tb.sv``), all passing
   * - DR-6
     - A tile of 32,000 or 33,000 cells makes 15 the nearest tile count, which breaks the two rows, the per-row scan chains and the spine taps.
     - medium
     - Only 12, 14 or 16 tiles, half in each row.
     - the sizing record (specification, Sizing) and the floorplan check in CI
   * - DR-7
     - With every tile input registered and every register in a chain, the register holding ``scan_en`` shifts on the first edge and can drop the tile out of shift.
     - medium
     - ``clk``, ``scan_en`` and ``test_mode`` drive the tile's logic unregistered and are timed in ``shift`` only.
     - the scan shift simulation through every chain at the top level (``scripts/scan_shift``): all 24 chains shift on the routed netlists of both levels (run ``oei_top_eco_1``)
   * - DR-8
     - From the southeast clock entry to the west end is about 920 um of trunk. At about 0.39 ps/um the west sinks see 510 to 535 ps, not the 420 ps first given to the top, and a tree built with the platform's clock-wire estimate exceeds 595 ps on the trunk alone.
     - high
     - One target latency of about 520 ps for every flop, the tile's own insertion at most 170 ps, a trunk on M6 and M7 with strong buffers about every 150 um, built with that layer's RC.
     - the flat-timing report of insertion delay and skew at every tile and at the top's flops (``scripts/flat_timing.tcl``): 449.0 to 539.5 ps and 90.6 ps of skew at SS over every flop of both levels (run ``oei_top_eco_1``)
   * - DR-9
     - With the spine taking what the 4:1 ratio leaves, 14 tiles give a 24 um spine and 12 tiles about 2 um, against about 1,000 wires that cross it.
     - medium
     - The spine height is set from its wire count, at least 45 um, the die follows from the ratio, and the tile's aspect is chosen so that the west region holds the SRAMs and control.
     - the floorplan derivation (Floorplan) and global routing of the top, which routes the real netlist with no overflow once the control logic is no longer fenced into the west region (runs/oei_top_place_4.rst)
   * - DR-10
     - Area grows 8 to 24% from the scan netlist to routing, so 498,000 synthesized cells would be 550,000 or more placed, and a core sized from synthesis ends above 58%.
     - medium
     - ``NUM_TILES`` and the tile's core are set from the tile's first placement, with the measured synthesis-to-placed factor.
     - the sizing record, and the utilization of the tile's routed database (58.5%)
   * - DR-11
     - The uncontended lookup lands at cycles 6 to 8, not 5 to 7, and a seven-term expansion from order 4 reaches order 10.
     - low
     - Corrected in the plan.
     - ``test=workload`` with the tile monitors (``+monitors``) measures the uncontended lookup at 9 cycles to the landing buffer's write, one more than the 8 cycles to the tile's input register that the plan counts (record "Top bench, measured Boys latency and throughput")

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With 250 charges, tiles 10 to 15 have a charge in step 14 and none in step 15. One lane enable cannot serve the charge being evaluated and the one being fetched, and an enable that suppresses every write would also stop the clears between passes.
     - high
     - One lane enable and one select flag for each landing buffer, switched with it, and each micro-op uses those of its own charge. Only ``ACC`` obeys the enable.
     - ``test=sparse`` (250 charges on 14 tiles)
   * - R2-2
     - Nothing ties a job to the buffers loaded for it: a start over APB can overtake a pair table still in the NoC, and the job returns plausible wrong results.
     - high
     - Each load packet carries a buffer number and a tag. The descriptor names both, a job waits until they match a complete load, and a load into a buffer of the running job waits.
     - ``test=flow`` and ``test=load``
   * - R2-3
     - After ``apb_rst_n`` alone the core goes on with its job while the status reads idle, so a later completion is reported for the wrong job. After ``rst_n`` alone in mid-job the APB side waits forever.
     - high
     - After an APB reset, ``BUSY`` reads 1 until the core confirms that it is idle, and the old job's completion is not reported. After a core reset, the job ends with ``ABORTED`` and an interrupt.
     - ``test=core_reset``, ``test=apb_reset``, and the sweep of ``test=resets``
   * - R2-4
     - A ready or valid gated by an asynchronously asserted reset changes inside the neighbour's setup window.
     - medium
     - The reset is registered in its own domain, so that it also asserts synchronously, and that register gates ``load_ready``, ``res_valid`` and ``apb_pready``.
     - ``test=core_reset``, ``test=apb_reset`` (ports low from the first edge after the reset falls)
   * - R2-5
     - After a core reset in mid-packet, the next data beat is taken as a header and can overwrite any table.
     - high
     - A ``load_first`` port marks headers, and after a reset the load unit drops beats until one arrives.
     - ``test=core_reset``
   * - R2-6
     - With alternating-sign charges, even tiles sum only positive and odd tiles only negative terms, so a 4-bit wrap count saturates although the total is near zero. The reduction bus had no field for the count.
     - medium
     - A 14-bit wrap count, carried on the reduction bus. A tile takes at most 14,592 contributions below 2\ :sup:`127` to one element in a permitted job, at most 7,296 wraps, so no permitted job can saturate it.
     - ``test=overflow``; ``test=wrap_count`` (``make bench-wrap-count``), 41 pairs and 256 charges of alternating sign at one point, where tile 0 takes some 2,069 wraps of one element and every element sums to +0; the tile testbench's ``part=saturate``, 4,100 contributions of just under 2\ :sup:`127` into one accumulator and both bounds of the count

Third set of cases
------------------

The third set came from reading the layouts and the sign-off runs against the plan. The runs named are those of ``runs/runs.csv`` and ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The Boys latency figure printed by the bench was the model's number from the cases file, so sign-off's goal on it judged the model, not the design, and the micro-op rate counted the model's micro-ops.
     - medium
     - A monitor bound into every tile (``tb/oei_tile_monitor.sv``, with ``+monitors``) times each lookup from the request at ``boys_valid`` to the landing buffer's write of its third beat, and counts the micro-ops that the tiles take. ``test=workload`` measures 9 cycles for the 171 uncontended lookups and 709,758 micro-ops (13.235 a cycle), equal to the model. Every tile executes each ``SPLIT``, so no lone request can be made from the ports: ``test=boys_all`` has all tiles request at once and checks that tile ``t`` lands ``3t`` cycles after tile 0 (9 and 48 cycles). The assertions fail with ``+boys_limit=8`` and with a wrong ``+uops_expected``. Sign-off's design check refuses a bench that binds into the design, and its mutant runs flatten the tiles, so the monitors stay out of sign-off's bench, whose goal is still judged on the model's figure.
     - the record "Top bench, measured Boys latency and throughput"; ``make bench-monitors`` and ``make bench-monitors-test``
   * - R3-2
     - Both modes held ``scan_en`` by case analysis at both levels, so its tree to the scan flops, clock gates and tiles was timed in neither. On the layout of ``oei_top_eco_1`` the enable's hold failed at 398 SE pins in shift mode (-78 ps at FF), and in the tile at one pin (-12.7 ps).
     - high
     - Shift mode leaves ``scan_en`` free at both levels, with its port budget against each clock and a one-shift-cycle bound into either domain. ``test_mode`` stays held, since it is static for a whole test session. The route stage and the ECO repair the enable's hold ends, and the ECO checks its slews with the constant lifted.
     - sign-off's slack and electrical checks in shift mode (``oei_tile_signoff_2``, ``oei_top_signoff_4``); runs ``oei_tile_final_8``, ``oei_top_final_5`` (25 slew misses that the first fix left) and ``oei_top_final_7``
   * - R3-3
     - Sign-off's lvs check counts 2,562 n-wells of the top with no tap, every row pair of the fourteen tiles. The merged GDS held 228 of the tile's 237 cells under a ``$1`` name, because the merge read the kit's cells a second time with the tile.
     - medium
     - The merge folds each second copy into its first where both are drawn alike, so every cell below the tile keeps its name. That did not change sign-off's count, nor did the tile's macro entry given ``report`` = the tile's passing run. The cause lay on the project's side (R4-1): the top's rows used another tap master than the tile's, and the wells item knows a tap by the masters that the top instantiates. With one master at both levels the item passes.
     - ``oei_top_lvs_1`` (lvs on ``oei_top_final_9``, 0 n-wells without a tap); R4-1
   * - R3-4
     - The flow's extraction gave the 0.16 um clock trunk a fifth of the resistance per micron that sign-off's gave it, because sign-off prices every wire at its layer's one rule width. The ECO made up for it with fixed guesses (a 25 ps port lead and a 12 ps margin), and the flow balanced the tree on figures that sign-off did not see.
     - high
     - The trunk routes at the default width with double spacing. Both extractions then agree within 3.9 ps on the ports' hold ends near failing and 5.4 ps on registers, and the ECO's lead and margin (5 and 8 ps) and the route stage's lead (10 ps) come from that table. The worst setup path moved to ``res_ready`` into ``u_result``, and the ECO's hold repair now keeps setup ends above 15 ps.
     - the correlation record and ``scripts/rc_correlation.tcl`` on ``oei_top_final_6``; ``oei_top_signoff_4``
   * - R3-5
     - The Sizing section still gave the top's estimate of 18,000 cells.
     - low
     - Sizing now gives the measured cells by kind at both levels and the design's total of 607,024 placed cells with taps (577,760 without) on the release layouts, 21.9% and 16.0% above the specification's 498,000. ``NUM_TILES`` stays 14.
     - ``make records`` (records of placed cells by kind, on ``oei_tile_final_8`` and ``oei_top_final_8``)
   * - R3-6
     - The mutant checks sat exactly at their bars at the top (26 of 30, 14 of 20). Two more draws caught 22 and 25 of 30 at the tile and 21 and 23 of 30 at the top.
     - medium
     - The tile's bench gained the runs ``sources``, ``arith`` and ``modes``, which catch 29 and 30 of 30 on those draws. The top's bench gained ``mp_cancel`` and ``mp_dp_xx`` (``test=operators``), ``boys_tiles`` (``test=boys``), ``wrap_c`` (``test=overflow``), a table-in-use check in ``test=flow`` and the APB reset's release timing in ``test=apb_reset``, one for each survivor that an input was found to reach. The top then catches 28 of 30 and 15 of 20 on the third draw and 27 of 30 and 14 of 20 on sign-off's own. The second draw stays at 21 of 30, below the bar of 26: its nine survivors were each argued unreachable, unobservable or equivalent, and no test catches them. The proposed ``ov_pp`` test did not reach the ``acc_wait[2]`` mutant, and a search of 408 jobs in the model found none that does; that is a search, not a proof.
     - sign-off's mutant check with ``--seed 2`` and ``--seed 3`` at both levels (mutant record)
   * - R3-7
     - Sign-off's drc had seen only its first draw of windows (584 of the top's 2,916).
     - medium
     - Two more draws at the tile (``--seed 2`` and ``--seed 3``, 36 of 132 windows each) and one more at the top (``--seed 2``, 584 of 2,916 windows, on the layout of ``oei_top_final_7``) pass, with no marker outside the rules that stock blocks break too. The top's third draw (``--seed 3``, 584 windows) passes on the layout of ``oei_top_final_8``, the layout of the release, whose own draw the whole run ``oei_top_signoff_5`` checks as well.
     - ``signoff run ... --only drc --seed N``
   * - R3-8
     - The top bench took 45 to 56 s against sign-off's 40 s guidance.
     - low
     - The bench does 13.5% less work, counted in instructions, without dropping a case or a check: ``res_ready`` is driven only when it changes, and back-to-back APB accesses take two ``apb_clk`` cycles. The directed tests of R3-6 then added 1.6%. Sign-off's RTL simulation figure for the eleven runs was 27.6 s in the whole run ``oei_top_signoff_5`` and 27.4 s in ``make ci``, under the 40 s guidance. Earlier sign-off runs had reported 41 to 56 s for the runs under load in a note of the bench check, which these runs did not print; whether the two are the same measure was not checked.
     - sign-off's bench check times each run; callgrind counts in the record "Top bench, measured Boys latency and throughput"

Fourth set of cases
-------------------

The fourth set came from reading release 1.0 (commit f483d50): the README, ``signoff/pending``, the constraints, the packaged views' sources, the mutant record and the layout picture.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Sign-off's wells item counted 2,562 n-wells of the top with no tap, every row pair of the fourteen tiles, and the pending row blamed the tool. The item knows a tap by the LEF class of the masters that the top's database instantiates. The top's rows used ``TAPCELL_ASAP7_75t_L``, the tile's ``TAPCELL_ASAP7_75t_R``, and no instance of the top used the tile's master, so the tile's taps were not taken as taps.
     - high
     - The top's rows take the tile's master (same class and size), and the top is rebuilt from its floorplan stage (run ``oei_top_final_9``: nets and timing unchanged, fill beside the taps now RVT). The pending row is removed, and ``scripts/well_taps.py`` and ``scripts/gds_cell_names.py``, which stood in for the item, are removed with their make targets.
     - ``oei_top_lvs_1``: lvs passes 7 of 7 items, wells 0 (was 2,562); ``oei_top_signoff_6`` and the top's release run of 1.1, both SIGNOFF PASS
   * - R4-2
     - Sign-off's drop analysis gave each tile the 5.11 mW of the tile's own bench, while the power record measures 9.2 mW a tile on the top's workload. Its drop figure stayed at 1.29% with and without the tiles' power, so it was not shown that it draws their current, and the project's own drop check stood beside it.
     - medium
     - The top's sign-off configuration gives each tile 9.23 mW, the largest of the fourteen in the power record of ``oei_top_final_8`` (``power.macro_mw``). ``scripts/records_ir.py`` reads sign-off's per-pin voltage and per-segment current files: each tile's current flows through the vias from the top's M7 straps into its M6 supply pins, and the worst drop lies at the SRAM macros, away from the tiles, which is why the figure did not move. ``make top-ir-final`` and its test are removed, since sign-off's analysis draws the tiles' current; the grid stage's own check keeps a test (``make top-ir-test``).
     - ``oei_top_ir_1`` and ``make records-ir`` on it; ``make records-ir-test`` (fails on a voltage file without a tile's terminal and on current files in which the tiles draw nothing); ``oei_top_signoff_6`` and the release run of the top (drop 1.287%, power 192.7 mW)
   * - R4-3
     - The packaged ``oei_top_func.sdc`` and ``oei_top_shift.sdc`` and the model SDCs sourced sign-off's SDC helper by its install path, so a chip team's timer stops at that line.
     - medium
     - The package holds plain SDC, one file for each mode and corner, written by ``flow/oei_top/handoff_sdc.tcl`` from the committed constraints: each budget names its reference register, and the reset bounds hold the mean arrival of that corner as a figure. The committed constraints, which the flow and sign-off read, are unchanged.
     - ``make handoff-check-sdc`` on the clean build of release 1.1 (each file read alone, every port's setup and hold slack within 0.1 ps of the committed SDC's) and ``make handoff-check-sdc-test`` (fails with the ``source`` line kept and with one budget changed)

Performance-counter ECO
-----------------------

These cases came from a review of the ECO's plan against the released specification and RTL, before the patch was written. The ECO's files are ``eco/perf_counters.patch``, ``flow/oei_top_eco/`` and ``signoff/oei_top_eco.toml``, its first layout run is ``oei_top_perf_1``, and the run that release 1.2 builds is ``oei_top_perf_7``. E-7 and E-8 were found later, in the layout runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The APB side's registers, written at the done event and cleared by ``apb_rst_n``, would be clocked or scanned as ``clk`` flops. In a ``clk`` chain an ``apb_clk`` flop launches about 320 ps before its capture at FF, and the shift constraints repair no hold between the clocks.
     - high
     - The five registers are ``apb_clk`` flops behind their own clock gate, and the ECO's clock stage hangs that gate on the ``apb_clk`` tree and stitches the 144 flops into chain 23. The ``clk`` counters, the held copy and the server's ages join a ``clk`` chain (``flow/oei_top_eco/clock.tcl``).
     - ``make eco-scan-shift`` (every chain of the ECO's netlist shifts its pattern); the ECO's sign-off run, crossings check
   * - E-2
     - The tiles execute a job's opening (``SETW``, ``CLR``, two ``LANEOFF``) under the previous job's lane enables, while the model starts every job with clear lanes, so after a job that leaves lanes set the next job counts three micro-ops more in the tiles than in the model.
     - medium
     - The count leaves the opening out, in the specification (Performance counters), the RTL (``oei_perf``), the model (``model/perf.py``, which raises an error if its opening counts anything) and the tile monitors.
     - ``test=operators``: ``ov_ss`` is followed by ``ov_pd`` with other lane enables, and both are compared with the model and the monitors (245 opening micro-ops under set lanes in that run, ``PERF_UOPS`` equal to the model)
   * - E-3
     - The specification's constants and the model counted a lookup to the last beat in the tile's input register (8 cycles), the monitors to the landing buffer's write (9).
     - medium
     - One end point, the landing buffer's write: the specification (Spine pipeline, Boys lookup), the model and the generator give 9. The server measures each lookup's wait and adds the fixed 9, and the monitors compare every lookup at the tile with the server's figure.
     - every job's ``PERF_BOYS_LATENCY`` against the model and the monitors; ``make eco-bench-monitors-test`` (``+latency_offset=1`` fails)
   * - E-4
     - The model's cycle figure (last read-out plus 11) ended before the reduction's six registered stages, so a counter of the real span would differ from it on every job.
     - medium
     - One throughput span, from the job's ``SETW`` in the sequencer's output register to the write of its last element, both counted. The model's figure is last read-out plus 14, which equals the RTL's span on every job compared (53,520 cycles on the workload).
     - every job's ``PERF_CYCLES`` against the model; ``make eco-bench-monitors-test`` (``+model_offset=0`` fails)
   * - E-5
     - Committing the ECO's views over ``views/oei_top/`` would break the released top's ``[[rebuilt]]`` check.
     - medium
     - The ECO's views are built into ``build/handoff_eco`` and committed in ``views/oei_top_eco/``, compared by the ECO's own configuration. ``views/oei_top/`` stays release 1.1's.
     - the ECO's sign-off run (``[[rebuilt]]`` entries)
   * - E-6
     - About 340 to 450 new flops were expected, 16-bit lookup fields would saturate on 28 pairs of the (d|d) workload, and the crossings entry did not name the new held bits.
     - low
     - Synthesis of the patch gives 605 new flops (14 ages of 8 bits and the 28 lane copies come on top of the plan's count) and 5 clock gates, 2,613 cells in all, and the ECO's goal on cells added is twice that. Lookups and waits have 32 bits each. The crossings entry names ``u_cdc_core.done_perf``.
     - ``build/eco/cones.rpt``; the ECO's sign-off run (goal ``cells_added``, crossings)
   * - E-7
     - Found in the ECO's layout runs: new clock gates hung on the taps of the released gates, which the trunk reaches last, so the trees under the gates of the 112 Boys ages and of the 197 counters ended at up to 650 and 594 ps at SS, against the specification's 595 ps, and the skew over every flop reached 130 ps against 100 (``oei_top_perf_1`` to ``_6``).
     - high
     - Those two gates move to the middle of their registers and take the nearest tile-column tap, about 130 ps earlier, behind three and two pad buffers of the released trunk's kind (``flow/oei_top_eco/clock.tcl``, ``eco_early_gates``).
     - ``make eco-flat-timing`` on ``oei_top_perf_7``: 515.8 to 590.1 ps, skew 74.3 ps at SS and 78.9 ps at FF (``runs/oei_top_perf_7.rst``); the ECO's sign-off run (clocks)
   * - E-8
     - Found by ``make eco-handoff-check``: ports driven straight from the new cones ran about 25 um of wire from gates that the repair could not move, and the hand-off model, which counts the pin's load alone, read 14 APB outputs 7 to 11 ps early against flat timing (394 faults on ``oei_top_perf_5``).
     - medium
     - A changed output port keeps its released output buffer, whose input the new cone drives (``flow/oei_top_eco/patch.tcl``). 4 faults are left at SS and 3 at FF, on ``apb_prdata[0]`` alone, 8 to 15 ps on the safe side for hold; their cause was not found, and they stay open.
     - ``make eco-handoff-check`` (``runs/oei_top_perf_7.rst``, Hand-off views)

Fifth set of cases
------------------

The fifth set came from reading release 1.1 (commit a8c5eca).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The tile's timing views are compared only with each other (``runs/records_views.rst``), so an arc that is optimistic at FF against the routed tile's own timing would hide a hold miss at the top.
     - medium
     - ``make records-tile-views`` times the routed tile's netlist with its extracted parasitics in a session of its own for SS and for FF, which reads no view, and compares every arc of the views with it within the hand-off tolerance of 5 ps.
     - ``runs/records_tile_views.rst`` (992 arcs a corner, 0.62 ps at most); ``make records-tile-views-test`` (fails on a fast view with one clock-to-output 8 ps too fast)
   * - R5-2
     - The GDS carried the time it was written, so two builds of one layout had different checksums and the hand-off manifest could not identify a layout.
     - low
     - Both GDS writers leave out the time stamps (the writer's option), so a rebuild gives the same checksum. The router writes no GDS in this flow, and the hand-off copies the file as it is.
     - ``runs/records_gds.rst`` (two builds each of the tile's and the top's GDS, equal checksums)

Review of the 1 GHz grade
-------------------------

These cases came from a review of the grade's plan (a 1.000 ns core clock in the released outlines), before its layouts were made. Its files are ``flow/grade_1g.tcl``, ``signoff/oei_tile_1g.toml`` and ``signoff/oei_top_1g.toml``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The limits fixed neither outline nor fill: a tile of 120.71 x 103.14 um passed the tile window and would have taken the west region's spare width, a tile filled to 62% passed too, and the top's bound passed a top 1% larger than the released one.
     - high
     - The grade's locked limits hold both die areas to the released 12,236.3 and 286,953 um2. The tile's fill stays with the project's own check of 57 to 59% on the routed tile, and the tile's pins are taken from the released floorplan, so its abstract is the released one.
     - sign-off's die-area goals (``oei_tile_1g_signoff_2``: 12,236.3 um2; the top's run); ``make GRADE=1g check-utilization`` (58.88% on ``oei_tile_1g_6``, failed at 59.02% to 59.49% on ``_1`` to ``_5``); ``cmp`` of the grade's tile LEF with the released one (``runs/oei_tile_1g_6.rst``)
   * - G-2
     - An LVT base makes every scan flop LVT and costs each scan hop about 8 ps of hold at FF, and the hold buffers then fill the 73 um2 left below 59% before any upsizing.
     - high
     - Flops keep the flavour synthesis gives them (216 of 8,907 not RVT, mostly the output registers), combinational cells are LVT, setup repair changes flavour before size, and hold repair may take RVT buffers and the kit's hold cells in the tile. Each stage reports the cell area against 59%.
     - ``runs/oei_tile_1g_6.rst`` (hold at FF +9.2 ps by sign-off, 58.88%, the per-stage area lines and the five runs before it)
   * - G-3
     - The recovery budget came from release 1.1's layout, not the counters' top, and understated the port paths, which lose the whole 111 ps.
     - medium
     - The budget table rests on the counters' top; synthesis may take SLVT anywhere from the first pass, no useful skew is used.
     - the worst path of each class at SS on the grade's top (``runs/oei_top_1g_6.rst``); the load-stream input class stays open, at -14.9 ps in sign-off on ``oei_top_1g_19`` (``runs/oei_top_1g_19.rst``)
   * - G-4
     - The released constraints carried the period in the crossings' bounds, the ``rst_n`` bound and the tile's 667 ps port budgets, whose written reasons would turn false at 1 GHz, and ``make signoff`` planned neither disk nor memory.
     - low
     - Every period-bound value derives from ``core_period`` (1111 ps unless a grade gives ``OEI_CORE_PERIOD``), and the released values come out exactly: the tile's netlist, DEF and GDS and the released top's DEF and GDS rebuild byte-identical, and so does the ECO's DEF at the flow of 4b2ae88, before R6-3 changed its clock stage. ``make signoff`` checks disk and memory first and runs the configurations one after the other.
     - checksums in ``runs/grade_1g.rst``; ``make check-resources-test`` (fails on a need of 100 TB)


Sixth set of cases
------------------

The sixth set came from reading release 1.2 (commit c1093ff).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The ECO's hand-off model check fails on ``apb_prdata[0]``: the func-mode models' earliest rising arcs lie 8 to 15 ps below flat timing, and the cause was not found.
     - medium
     - Cause found, not fixed. Each stage of the path (the last new gate, an ``INVx1`` at 53.4 ps, the 48 um wire at 3.4 ps, the released output buffer at 78.8 ps into 10.3 fF, the port load) times the same in the model writer's session and in flat timing. The gap lies on the paths into the new ``AO331x1`` of that bit through its B pins, a gate that takes one net on two of its inputs twice. The router's timer times such inputs as switching together in flat timing, and the model writer times each arc alone: with that timing turned off in both sessions the gap fell from 14.2 to 1.1 ps. Sizing the gate, the inverter or the buffer, or cutting the wires' resistance, left the gap within 0.6 ps, and a remap of the cone into simpler gates passed the check only because the falling arc then came earliest. The fault stays open.
     - ``make eco-handoff-check`` on ``oei_top_perf_9`` (fails: 3 faults at SS, 3 at FF, all ``apb_prdata[0]``); the session-by-session comparison in ``runs/oei_top_perf_9.rst``. On ``oei_top_perf_14`` ``apb_prdata[0]`` is within the tolerance, and the check fails on ``apb_pwdata[1]`` instead (``signoff/pending``); its fault on ``load_ready`` was the check's own, mended at a84ef29
   * - R6-2
     - ``make signoff`` did not run to its end in one call at release 1.2 (a full disk, then a memory kill beside other runs).
     - medium
     - The recipe checks the free disk under ``build`` and the available memory before it builds anything (``scripts/check_resources.py``: 40 GB and 20 GB) and fails at once with both figures, and it signs off the five configurations one after the other.
     - ``make check-resources-test`` (fails on a need of 100 TB), in CI; a whole run of the recipe has not been made yet
   * - R6-3
     - The ECO's new APB registers got ``apb_clk`` at 192.8 to 194.7 ps against 103.6 to 110.4 ps for the released ones, so that clock's skew rose to 89 ps.
     - medium
     - Cause: ``apb_clk`` has no released clock gate, so the ECO's clock stage hung the new gate on a leaf of the released two-level buffer tree, and the gate and its own two-level tree came on top of both levels (five cells against two). A new gate on a clock without released gates now takes the clock port's net (``flow/oei_top_eco/clock.tcl``). Its tree then ends level with the released one. A second repair on the extracted wires follows in the repair stage, because once the tap had moved the Boys server's ``age[16]`` missed setup by 10 ps routed where the estimate gave +15 ps.
     - ``make eco-flat-timing`` on ``oei_top_perf_9``: ``apb_clk`` at 111.6 to 122.9 ps, skew 11.4 ps at SS and 6.8 ps at FF (``runs/oei_top_perf_9.rst``)
